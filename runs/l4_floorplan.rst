Floorplan of derivative L4
==========================

1. Design
---------

L4 is revision B0 at ``LANES`` = 4 on an outline of its own. Its 16
macros stand in six rows around two streets and a centre band, as in A0,
and the flow (``flow/l4.mk``) runs A0's and B0's stage scripts with L4's
settings (``flow/l4/settings.tcl``) read over theirs. The floorplan has a
script of its own (``flow/l4/floorplan.tcl``), because the rows hold three
macros at set places instead of A0's two; the later stages that differ
are given in the run record *Layout of derivative L4*.

Sections 2 to 5 were written before the first placement, from ``make
l4-floorplan-figures`` (``flow/l4/floorplan_figures.py``) at commit
``97e72f0`` on the first arrangement, with the settings, L4's synthesis
(``make l4-synth`` at commit ``44715d5``: 76,538 cells, 1,143,565 um2 of
cells, 16 macros of 1,336,932 um2) and L4's RTL. The script writes
``runs/l4_floorplan_figures.rst``, which now holds the figures of the
arrangement taken (section 7). Sections 6 and 7 record the arrangements
tried at global route and the one taken.

2. Outline
----------

B0's routed layout holds 1.322 um2 of counted cells per um2 of its
synthesized cells, which puts L4's routed cells at about 1,511,800 um2.
At 53% they need 2,852,400 um2 of free area, and with the macros and the
keep-out (22,500 um2) the die needs 4,211,900 um2. That is 235.1 steps of
10.08 x 7.56 um, so the first outline is 235 steps, 2,368.80 x 1,776.60 um
(4,208,410 um2), which projects 53.1%. 233 steps, the plan's outline,
would project 54.4%, and 236 steps 52.4%. The outline is fixed from the
measured layout in section 7.

3. First arrangement
--------------------

Rows are listed from the south edge in the following table. The outer
rows S1 and N1 lie along the die edge and hold one bank of each lane of
their street and one spectra macro. The inner rows S2 and N2 hold the two
other banks. Each bank of an inner row stands straight over (or under)
the bank of the same lane in the outer row, so each lane has its own
pair of banks with both pin edges facing it. The capture rows A and B
hold ``cap_dw``, ``cap_mid`` and one spectra macro.

=====  ====================  ========================  ===============  ======
Row    y (um)                Macros, west to east      x of west edges  Pins
=====  ====================  ========================  ===============  ======
S1     0 to 137.0            ``bank0``, ``spec0``,     326.77,          north
                             ``bank2``                 1,048.16,
                                                       1,663.20
S      137.0 to 367.0        lane 0 west, lane 1 east
S2     367.0 to 503.9        ``bank1``, ``bank3``      326.77,          south
                                                       1,663.20
slot   503.9 to 513.9        blocked
A      513.9 to 632.7        ``cap_dw0``,              101.92, 713.92,  north
                             ``cap_mid0``, ``spec1``   1,771.20
band   632.7 to 1,143.9      capture, correlators,
                             energy, order, result,
                             estimator control,
                             spectra select, keep-out
B      1,143.9 to 1,262.7    ``cap_dw1``,              as A             south
                             ``cap_mid1``, ``spec2``
slot   1,262.7 to 1,272.7    blocked
N2     1,272.7 to 1,409.6    ``bank5``, ``bank7``      as S2            north
N      1,409.6 to 1,639.6    lane 2 west, lane 3 east
N1     1,639.6 to 1,776.6    ``bank4``, ``spec3``,     as S1            south
                             ``bank6``
=====  ====================  ========================  ===============  ======

The data flow sets the places. Lanes 0 and 1 copy their windows from
``cap_mid0`` and lanes 2 and 3 from ``cap_mid1``, and all four take the
control of the estimator and the spectra word from the band, so every
street's traffic to the band passes its inner row and its capture row.
The inner rows leave a corridor of 633.6 um between their banks (x 1,029.6
to 1,663.2), above the outer row's spectra macro, and the capture rows a
corridor of 460.8 um between ``cap_mid`` and the spectra macro (x 1,310.4
to 1,771.2). Both corridors overlap over 352.8 um, so the crossing wires
run straight, and none has to jog through the 10 um slot, which carried
A0's first crossings badly (run record *Floorplan refinement*). ``cap_mid``
stands beside the corridor, so its read register and its 48 bits to the
lanes lie at the corridor's mouth. ``cap_dw`` stands at the west, under
the correlators and next to the sample pins. The west gap of 101.9 um in
the capture rows and 326.8 um in the bank rows carries the register and
bus traffic between the north-west corner and the band, as in A0.

The spectra select and broadcast register takes the read word of all
four spectra macros and drives all four lanes. The two outer spectra
macros stand in the middle of their rows, right below and above the
corridors, and the two in the capture rows at the east end of A and B,
with their pins in the band. Their read registers then lie within about
700 um of the band's middle, where the estimator control and the
broadcast register are expected, and each lane's coefficient register is
reached through one corridor.

The walls of the corridors stand on the global router's 7.2 um gcell
edges, the corners on the open side of each inner and capture row hold
no cells for 30 um, and the slots are blocked, as in A0. The streets are
230 um tall and the band 511.2 um.

4. Openings, crossing signals and tracks
----------------------------------------

The macros block Metal1 to Metal4, and Metal5 runs east to west, so a
vertical wire crosses a row only in its openings, on Metal2 and Metal4.
With the global router's adjustments (Metal2 0.65, Metal4 0.15) an opening
gives 2.50 vertical tracks a micron. Each row's openings are given in the
following table, from ``runs/l4_floorplan_figures.rst``.

===  ========================  ===========  =========  ==============
Row  Macros                    Macros (um)  Open (um)  Tracks
===  ========================  ===========  =========  ==============
S1   bank0, spec0, bank2       2,002.1      366.7      917
S2   bank1, bank3              1,405.7      963.1      2,408
A    cap_dw0, cap_mid0, spec1  1,789.4      579.4      1,448
B    as A                      1,789.4      579.4      1,448
N2   as S2                     1,405.7      963.1      2,408
N1   as S1                     2,002.1      366.7      917
===  ========================  ===========  =========  ==============

No signal needs to cross S1 or N1, since their pins face the street and
their back edge is the die edge; the test pins reach the chains through
the 326.8 um west gap. Every signal between a street and the band crosses
its inner row and its capture row. The groups, counted from the port
widths of L4's RTL, are listed in the following table.

==================================  ====  ========================================
Signal group                        Nets  Source
==================================  ====  ========================================
Estimator control to both lanes     111   inputs of ``rscp_lane`` other than the
                                          clock, reset, scan and data words
Spectra word to both lanes          48    ``spec_data``
Midamble copy, 24 bits a lane       48    ``mid_rd_data`` of ``cap_mid``
RSCP values to the result unit      56    ``rscp_value`` of both lanes
Outer spectra macro, requests       36    address, enable, write, the host's
                                          24-bit word and the two mask halves
Outer spectra macro, read word      48    to the broadcast and host selects
Total                               347
==================================  ====  ========================================

The clock, reset and scan-enable trees and repair buffers come on top.
Even if repair splits each net in two before it crosses, about 700 wires
cross a capture row, within half of its 1,448 tracks, and the 352.8 um
that both corridors share alone give 882 tracks.

5. Regions
----------

The regions of A0's checks (streets, band, west and east gaps) are sized
from the units' areas. A0's unit table at two lanes (``runs/cell_units.txt``)
gives every unit but the lanes, and the lanes share what L4's synthesis
adds to the rest, about 134,200 um2 of synthesized cells each. With the
ratio of 1.322, the routed cells of each region against its row area
(from the floorplan stage) are listed in the following table.

==========  ===============  ==========  =====
Region      Routed estimate  Rows (um2)  Share
            (um2)
==========  ===============  ==========  =====
Street S    354,827          607,459     58.4%
Street N    354,827          607,459     58.4%
Band        718,311          1,249,193   57.5%
West gap    83,828           193,241     43.4%
==========  ===============  ==========  =====

The streets and the band come close to the 60% limit of a region, and the
west gap takes what they leave. The rows cover 2,657,352 um2 of the
2,848,978 um2 of free area, because halos, slots, corners and the
keep-out hold none.

6. Arrangements at global route
-------------------------------

Each arrangement was placed (``make l4-place``) and routed globally on
the placed layout (``make l4-groute``, which writes the overflow by row
with ``flow/l4/overflow_rows.py``), and its picture was drawn with the
overflowed gcells (``make l4-picture-place``, ``runs/l4_floorplan_N.png``
for arrangement N). Overflow counts tracks over the adjusted capacity.
Arrangements 3 to 6 were also taken through the clock tree and the
repair to the global route after the tree (``6_1_groute``), whose gate
stops the flow above 20 tracks. The runs are listed in the following
table, all on the netlist of commit ``44715d5`` with the flow of the
working tree between commits ``97e72f0`` and ``696660e``.

===  ================================  =========  ==========  ===========  =============================
No.  Change against the one before     Placed     Overflow    After the    Where
                                       (proj.)    placed      tree
===  ================================  =========  ==========  ===========  =============================
1    section 3, 235 steps              49.4%      200         not run      row A openings 153, band 23,
                                       (52.2%)                             row B openings 23
2    234 steps; S1 and S2 banks of     50.4%      58          not run      band 30, row B openings 28
     lane 0 at x 103.57, ``spec0`` at  (53.2%)
     932.90
3    N1 and N2 banks of lane 2 at x    50.2%      12          69           after the tree: row A west
     211.57, ``spec3`` at 986.90       (53.0%)                             gap 55, slit of row A 14
4    ``cap_dw0`` flush west, 10 um     50.2%      148         178          slit of row A 81, band 33,
     slit to ``cap_mid0``              (53.0%)                             row B west gap 33
5    as 3 with 10 um slits; no rows    50.4%      76          28           slit of row B 17, mouth of
     in the west gaps of A and B       (53.2%)                             row A's corridor 10
6    as 5, the slits closed on         50.4%      14          15           row A's corridor mouth and
     Metal2 and Metal4                 (53.2%)                             the band, 1 or 2 a gcell
===  ================================  =========  ==========  ===========  =============================

In arrangement 1 the placer filled the 326.8 um corner west of the south
bank rows with correlator and capture cells, whose wires to the band
crossed row A's 101.9 um west gap. Moving lane 0's banks west to x 103.57
emptied that corner, and the same move of lane 2's banks to x 211.57, which
leaves the north-west corner for the register file and the host pins,
emptied the north one. Arrangement 3 then routed with 12 tracks over, but
after the tree the clock, scan-enable and hold buffers in row A's west
gap and the capture input flops beside the sample pins made 55. Closing
the west gap (arrangement 4) drew the same wires into the 10 um slit
between ``cap_dw0`` and ``cap_mid0``, which holds about 25 vertical
tracks. Arrangement 5 keeps the west gaps but holds no cells in them,
and arrangement 6 also closes the slits on the vertical layers, so that
the wires of the lanes west of them take the west gap or the corridor.

The flops of each unit were counted by region in arrangement 6: 57 to
132 flops of each lane lie in the band and 474 correlator flops in
street S or row A, so the placer still spreads units over the macro
rows. Placement regions that hold each unit's flops were tried
(``GPL-0303``): the global placer closes a region to every other cell,
the clock tree's buffers included, so regions over the whole die leave
no rows for them, and none were kept.

7. Arrangement taken and outline
--------------------------------

Arrangement 6 is taken. Its rows, from ``flow/l4/settings.tcl``, are
listed in the following table for the final outline.

=====  ==========================  ==================================  =====
Row    Macros, west to east        x of west edges (um)                Pins
=====  ==========================  ==================================  =====
S1     ``bank0``, ``spec0``,       103.57, 942.98, 1,676.05            north
       ``bank2``
S2     ``bank1``, ``bank3``        103.57, 1,676.05                    south
A      ``cap_dw0``, ``cap_mid0``,  107.44, 713.92, 1,778.40            north
       ``spec1``
B      as A                        as A                                south
N2     ``bank5``, ``bank7``        211.57, 1,676.05                    north
N1     ``bank4``, ``spec3``,       211.57, 996.98, 1,676.05            south
       ``bank6``
=====  ==========================  ==================================  =====

The outline was first set to 234 steps (2,358.72 x 1,769.04 um), because
arrangement 6's placement (1,417,534 um2 of counted cells, 50.4%)
projected 53.2% there with B0's growth of 5.6%. The routed layout of
commit ``0e56777`` on that outline held 1,526,640 um2 of counted cells,
54.3%, outside the window, because its tree of buf_8 and buf_16 and the
repair that keeps +0.5 ns of setup slack after the detailed route
(``runs/l4_layout.rst``) add 8.3% after placement instead of 5.6%. At 53%
that area needs 2,880,500 um2 of free area and a die of 4,239,900 um2,
which is 235.7 steps, so the outline is 236 steps, 2,378.88 x 1,784.16 um
(4,244,303 um2), the last 4:3 outline under the locked ceiling of
4,250,000 um2. The streets stay 230 um tall and the band takes the added
height (518.7 um). The monitor window moves to y 878.4 to 907.2 um, so
that it stays centred on the keep-out's height on gcell edges.

The spectra paths were timed at the first placement
(``flow/l4/spectra_timing.tcl`` on ``3_place`` of arrangement 1): the
broadcast register reaches the lanes' coefficient registers with at least
3.99 ns of slack (lane 2), and the read registers of the four macros reach
it with at least 4.38 ns, at the slow corner on placement wires. No
register stage is added, and L4's cycle counts stay as derived. On the
final layout (``make l4-spectra-timing`` with the flow of commit
``2d8ad94``) the paths keep at least 4.06 ns and 4.32 ns.

The final layout (section 5 of *Layout of derivative L4*) leaves no gcell
over its adjusted capacity in the global route of the placed layout
(``make l4-groute``) and 3 tracks in the global route after the tree,
whose gate allows 20. Its picture is ``runs/rscp_l4.png`` (``make
l4-picture``).
