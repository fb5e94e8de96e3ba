Layout of revision B0
=====================

1. Flow
-------

Revision B0 is laid out from its gated netlist ``build/b0/synth/rscp.v``
into ``build/b0/flow`` by ``make b0-final b0-gds`` (``flow/b0.mk``). The
netlist of these runs is the synthesis of the B0 RTL at commit
``afbc859``: 54,991 cells, 864,411 um2 and 88 clock gates, against A1's
55,885 cells and 54 gates. The whole chain from the netlist to the GDS
takes about 2 minutes.

B0 reuses A0's stage scripts as they are. ``setup.tcl`` reads
``flow/b0/settings.tcl`` after A0's settings, so B0's values replace A0's
in every stage. Three stages have a B0 script that sources A0's script and
saves the stage again after its own steps, as listed in the following
table.

=====================  ==================================================
Stage                  B0 step after A0's script
=====================  ==================================================
``1_floorplan``        every signal pin put back where release 1.0's
                       abstract has it; Metal4, Metal5 and TopMetal1
                       obstructed over the monitor window
``3_2_spares``         spare flops that took the raw core reset moved to
                       a synchronized one
``5_1_cts``            clock nets over the fanout limit split
=====================  ==================================================

The tree is built of buffers only (``-buf_list``), because behind the
gates the tree builder chose inverters, and A0's SRAM tap step times every
tree net on the rising edge. With inverters it stopped on a ``---``
arrival. The tree builder's skew limit is 0.25 ns instead of A0's 0.10 ns
(section 3).

2. Pins, outline and window
---------------------------

A0's pin placer follows the netlist, so the floorplan places every signal
pin again from ``flow/b0/pins_a0.tsv``, which ``flow/b0/pin_table.py``
generated from release 1.0's abstract (``build/views/a0/rscp.lef``,
SHA-256 ``91a587e5...``). The first try fixed the pins, and the grid then
cut two VSS straps at x 558 and 648 um 0.63 um short at the north edge.
With the pins left movable, as in A0, the pins and the whole grid of
``2_2_pdn.def`` equal A0's.

The monitor window lies at x 705.6 to 734.4 um and y 756.0 to 784.8 um
(28.8 x 28.8 um, four gcells each way), inside the keep-out and between
the VDD strap ending at x 697 um and the VSS strap starting at x 738 um.
Routing obstructions on Metal4, Metal5 and TopMetal1 cover it from the
floorplan on.

The checks and how each was seen to fail are listed in the following
table.

===========================  ===========================================  ====================================================
Check                        Holds                                        Seen to fail on
===========================  ===========================================  ====================================================
``make b0-check``            A0's floorplan check with B0's settings;     a DEF with ``clk_core`` one track east and the
                             pins against the table; window size,         Metal5 obstruction halved (2 failures)
                             obstructions and grid
``make b0-check-routed``     keep-out, cell count, no Metal4, Metal5,     B0's GDS with a 1 x 1 um Metal4 shape added in the
                             TopMetal1, Via3, Via4 or TopVia1 shape in    window; A0's GDS (22 Metal4, 5 Metal5, 1 Via4 shapes
                             the window, straps on both sides             there)
``check_dropin.py``          outline, every pin's name, direction, use,   A0's abstract with ``clk_core`` one track east;
                             layer and shape, supply shapes, against      A1's abstract passes
                             A0's abstract
===========================  ===========================================  ====================================================

3. Clock tree
-------------

The tree builder moves every clock gate beside its registers. In the
final layout the gates lie a median 190 um from the centre of their
registers after placement and 8 um after the tree (69 of 88 within
50 um). The registers of one gate span a median 434 um and up to
1,467 um (the capture write registers beside four SRAMs).

The runs that decided the tree are listed in the following table, on the
netlist of ``afbc859``. Each was built in a scratch folder from the work
tree with the named change. The clock figures are the flow's own report
at the slow corner (``clock_report.txt``, mean and spread of the
``clk_core`` register arrivals), setup is the flow's final slack at the
slow corner, and power comes from ``signoff run --only power`` on a
scratch copy of ``signoff/rscp_b0.toml`` that names the layout.

=============================================  =========  =========  =======  ==========
Run                                            Mean (ns)  Skew (ns)  Setup    Power (mW)
=============================================  =========  =========  =======  ==========
buffer tree, gates where the placer put them   1.993      0.223      +0.919   30.22
gates moved to their registers at placement    1.991      0.277      +0.887   30.51
gates copied for each cluster of at most 64    1.788      0.345      +0.592   31.79
registers within 350 um (240 copies)
gates at the centre of their clock's           1.807      0.243      +0.716   29.70
registers at placement
the same with the leaves sized again           1.827      0.243      +0.643   28.68
the same with a buffer before each leaf        1.849      0.226      +0.965   29.13
earlier than the latest by 0.06 ns
lane gates copied for each inner gate,         1.707      0.267      +0.782   28.53
leaves sized again
the same with a buffer before each leaf        1.776      0.193      +0.630   28.86
earlier than the latest by 0.08 ns
=============================================  =========  =========  =======  ==========

Copying the gates for clusters gave the earliest tree, but the free-running
tree then reaches 328 gates, which cost 1.6 mW and the widest spread.
Gates moved at placement only change where the tree starts, since the tree
builder moves them again. The same change on the final netlist gave a mean
of 1.938 ns against 1.996 ns, but setup fell to +0.495 ns, under the
0.5 ns that a metal-only change needs, so it was not taken. Runs that
differ in two reset pins (commits ``24ba1a6`` and ``668aca7``) differ by
0.06 ns in mean and 0.02 ns in skew, which is the scatter of one tree
against another.

The tree builder keeps about 0.2 ns of its skew limit back for what
routing may add, and its own message asks for a limit of about 0.25 ns.
A0's limit of 0.10 ns leaves it no room, and on B0's gated
tree it then balanced every branch late. From the placement of commit
``912f1a4``, the two limits gave the figures in the following table
(``make b0-final`` from ``3_place`` in scratch folders, power as above).

=========  =========  =========  =======  ==========
Limit      Mean (ns)  Skew (ns)  Setup    Power (mW)
=========  =========  =========  =======  ==========
0.10 ns    2.041      0.245      +0.913   29.69
0.25 ns    1.747      0.212      +0.913   28.41
=========  =========  =========  =======  ==========

At 0.25 ns the tree builder drove the 14 leaves of ``clk_fabric`` from the
port, and A0's SRAM tap step, which checks a net's loads only while it
searches, hung six taps on a ``clk_core`` net of three loads, so sign-off
failed on fanout (section 5). The clock tree step therefore gives every
clock net over 8 loads a buffer for each group of its loads, split by
place, or for its SRAM taps alone where that suffices (3 buffers in the
final layout).

Leaf sizing was tried for its power while the limit was 0.10 ns. The tree
builder then sized every leaf for a slew of 92.5 ps at the registers, and
left most of those on few close registers larger than their arrival
needed. The leaf step sized each leaf that drives registers alone to the
smallest buffer that reaches the latest arrival of any leaf, within
0.15 ns of slew at the slow corner. Sizing
every leaf saved 1.0 mW (0.44 mW on free leaves, 0.35 mW on gated ones)
and took about 7,600 um2 of buffers out, which left the layout of commit
``668aca7`` under the utilization window (section 4). From commit
``912f1a4`` only the leaves of the free-running clock are sized, and
the gated leaves, which switch only while their gate is open, keep the
builder's sizes. The leaves of the three layouts are given in the
following table, free and gated, counting every buffer that drives
registers or gates.

===========  =====================  =====================  =====================
Leaf cell    Builder (first run)    All sized (668aca7)    Free sized (912f1a4)
===========  =====================  =====================  =====================
buf_1        3, 7                   8, 17                  8, 5
buf_2        10, 102                68, 724                68, 98
buf_4        96, 312                75, 297                75, 313
buf_8        29, 643                6, 38                  6, 647
buf_16       16, 12                 5, 0                   5, 13
===========  =====================  =====================  =====================

With the skew limit of 0.25 ns the tree builder sizes its leaves
smaller by itself, most gated leaves to buf_4. From the placement of
commit ``3d09a81``, sizing the free leaves again saved 0.43 mW and
666 um2 of buffers, but the routed layout came to 51.9% and 0.201 ns of
skew in the flow, against 52.0% and 0.186 ns without it. From commit
``9c39800`` the leaves keep the builder's sizes: free leaves 6 buf_1,
9 buf_2, 98 buf_4, 29 buf_8 and 13 buf_16, gated leaves 5, 64, 635, 354
and 14.

Buffers before early leaves narrowed the spread but added their delay to
most leaves, so the mean grew by 0.02 to 0.07 ns, and they were not
taken. The deepest branch is each lane's clock gate, which also clocks the
gates of the lane's tap squares and sums: it is reached at 0.89 ns, and
its last register 1.19 ns later. A copy of the lane gate for each inner
gate took 0.35 ns off the mean, and sign-off's ``equiv`` check passed on
that layout, but the project's equivalence step found 1,301 registers
without a partner and gave no verdict within 10 minutes, with copied gates
allowed too. It was not taken. The same gain is open to the RTL, by
giving the inner gates the free-running clock and the lane enable in
their own enables.

4. Placement, congestion and area
---------------------------------

The B0 netlists leave 5 to 13 tracks over the adjusted capacity after the
repair on global routes, one or two at single gcell edges along the ends
of the macro rows, where A0's left 2 to 6. One run with the gate at 27
tracks went on to a detailed route with no marker, so B0's gate is 20
tracks (``route_overflow_limit``). The final layout stops at 7.

The layout of commit ``668aca7``, with every leaf sized, came to 51.9%
routed (1,139,585 um2) and A0's utilization check (53% +- 1) failed on it,
so from commit ``912f1a4`` only the free leaves are sized (52.4%,
1,150,674 um2). The layout of commit ``3d09a81`` came to 51.9% again (1,140,492 um2),
1,508 um2 under the window of 1,142,000 to 1,186,000 um2. The final layout
of commit ``9c39800``, whose leaves keep the builder's sizes, comes to
52.0% (1,142,784 um2), 784 um2 inside the window. B0 synthesizes to
5,488 um2 less than A1, its setup slack leaves repair less to upsize, and
the tree at a skew limit of 0.25 ns holds fewer and smaller buffers.
Layouts of the same scripts that differ in a few cells moved by up to
10,000 um2 between runs, so the margin to the window is within that
scatter. No cell was added to reach the window.

5. Sign-off
-----------

The sign-off runs (``make b0-signoff-command``, ``signoff run
signoff/rscp_b0.toml`` under the machine's lock) are listed in the
following table. The last two ran with ``--record``.

=======  ==============  ======  ======  ========  ========  =====  =====
Commit   Verdict         Setup   Hold    Latency   Skew      Power  Util.
=======  ==============  ======  ======  ========  ========  =====  =====
24ba1a6  FAIL            +1.047  +0.110  2.143 ns  0.201 ns  29.15  52.1%
668aca7  PASS            +0.880  +0.103  2.206 ns  0.232 ns  29.06  51.9%
912f1a4  PASS            +0.920  +0.096  2.189 ns  0.238 ns  29.69  52.4%
79c3506  FAIL            +1.045  +0.096  n/a       n/a       28.41  52.1%
3d09a81  PASS            +0.770  +0.100  1.856 ns  0.193 ns  28.36  51.9%
9c39800  PASS            +0.854  +0.095  1.856 ns  0.177 ns  28.79  52.0%
=======  ==============  ======  ======  ========  ========  =====  =====

Setup is the slow corner's and hold the fast corner's, in mode ``func``,
in ns, power in mW on the workload at the typical corner, and latency and
skew those of ``clk_core`` at the slow corner. The last four ran with
``--record``. The first run failed crossings and record:

::

    FAIL  crossings    5 of 6 items passed, 94 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to spare_010_sdfrbpq1 (clk_core)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rscp_b0 (not signed off): 28 passed; failed: crossings, record

A0's spare step leaves the raw core reset out by its net name, and the
placer had buffered it, so a spare group beside the reset synchronizer
took the synchronizer's raw reset. ``flow/b0/spares.tcl`` traces each
spare flop's reset through buffers and gives the two flops the reset of
the nearest ungated flop with a synchronized one. Record failed because
``runs/signoff.csv`` had no B0 row. The run of commit ``79c3506`` failed
electrical on two clock nets:

::

    FAIL  electrical   13 of 19 items passed, 147 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_fabric 14 (at most 8), clkbuf_leaf_1_clk_core/X 9 (at most 8)

The clock tree step now splits such nets (section 3). The last run passed
all 29 checks (excerpt in ``runs/signoff_b0.txt``).

6. Results
----------

The results of the final layout (commit ``9c39800``) against A0's are
given in the following table. Sign-off figures come from its sign-off run
and the rest from ``make b0-check b0-check-final b0-check-routed
b0-scan-flush b0-eq b0-eq-place b0-early``.

===============================  ==========================  ==========================
Figure                           A0 (release 1.0)            B0
===============================  ==========================  ==========================
Power on the workload, typical   44.3 mW                     28.79 mW (goal 36.0)
Clock tree power                 13.2 mW                     7.47 mW
Setup, func, slow / typ / fast   +0.662 / +1.732 / +2.193    +0.854 / +1.839 / +2.256
Hold, func, slow / typ / fast    +0.246 / +0.175 / +0.102    +0.326 / +0.198 / +0.095
``clk_core`` insertion, slow /   1.788 / 1.149 / 0.782 ns    1.856 / 1.183 / 0.799 ns
typ / fast                                                   (**missed** at slow)
``clk_core`` skew                0.183 ns                    0.177 ns
``clk_fabric`` insertion, slow   0.400 ns                    0.337 ns
Clock slew at typical            56 ps                       68 ps (limit 150)
Port skew                        0.045 ns                    0.075 ns
Static IR drop, VDD / VSS        0.198% / 0.207%             0.17% / 0.15%
Routed utilization               52.9% (1,163,000 um2)       52.0% (1,142,784 um2)
Standard cells without fill      69,634                      68,398 (68,700 planned)
Global-route overflow            3 tracks                    5 tracks
Clock gates after the tree       54                          88, median 8 um from the
                                                             centre of their registers
Spare flops                      336, none gated             340, none gated, 34 within
                                                             100 um of the register file
Window in the GDS                none                        no shape on Metal4 to
                                                             TopMetal1 or their vias
Signal pins, supplies, outline   (reference)                 equal to A0's
Scan                             9 chains, flushed           8 x 1,089-1,090 and 112
                                                             flops, flushed
Equivalence, placed and routed   3,206 of 3,206 points       3,308 of 3,308 points
DRC, LVS                         clean                       clean
===============================  ==========================  ==========================

7. Open
-------

- The ``clk_core`` insertion delay at the slow corner is 1.856 ns against
  A0's 1.788 ns, and the skew 0.177 ns is within A0's 0.183 ns. Against
  A0's earlier sign-off (1.759 ns and 0.156 ns, run full5 of
  *Closure of the routed layout of revision A0*) both are over. Every
  gated register waits for its gate, whose cell takes 0.15 to 0.27 ns at
  the slow corner, and the registers of one gate lie a median 434 um
  apart. The lanes' nested gates are the deepest branch. The attempts are
  in section 3: gates copied for clusters, gates started at the centre of
  their clock, buffers before early leaves, leaf sizing, copies of the
  lane gates for the inner gates, and the skew limit. The copies of the
  lane gates cut the insertion delay by 0.35 ns in the flow but stopped
  the equivalence step. An RTL that clocks the inner lane gates from the
  free-running clock is the next step.
- Routed utilization is 52.0%, 784 um2 inside the window, which is less
  than the scatter between runs.
- The chip's clock tree must allow for B0's insertion delay, which the
  timing models carry, and not for A0's.
