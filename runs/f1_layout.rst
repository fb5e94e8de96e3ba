Layout of speed grade F1
========================

1. Flow
-------

F1 is laid out from its netlist ``build/f1/synth/rscp.v`` into
``build/f1/flow`` by ``make f1-final f1-gds`` (``flow/f1.mk``). The stages
are A0's and B0's scripts with F1's settings (``flow/f1/settings.tcl``)
read after B0's and F1's constraints, and L4's legalization stage, which
gives the spare cells back their group's cell after repair. The stages of
F1's own are listed in the following table.

==================  ============================================================
Stage               F1 script and its steps
==================  ============================================================
``1_floorplan``     ``flow/f1/floorplan.tcl``: B0's floorplan, then a
                    placement blockage one row deep under each run of north
                    and south pins (49 blockages, 353 um2)
``3_1_global``      ``flow/f1/place.tcl``: A0's global placement, the output
                    registers and the buffers behind them moved beside their
                    pins, ``res_ready``'s logic beside its registers, the
                    placement saved for the path classes, then design and
                    setup repair before the spare step
``3_classes``       ``flow/f1/classes.tcl`` (``make f1-classes``): the path
                    classes and SRAM lead bands of ``runs/f1_timing.rst``
``3_place``         ``flow/l4/legalize.tcl``: A0's repair and legalization,
                    spare cells restored to their group's cell
``5_1_cts``         ``flow/f1/cts.tcl``: B0's tree step, with the tree built
                    under the cell library's slew limit, then the 70 nets
                    from the output registers to their pins kept from
                    repair
==================  ============================================================

The whole chain from the netlist to the GDS takes about two minutes on
this machine. The routed figures below come from ``make f1-final`` at
``a7b23b1``; the sign-off figures from the recorded run at the same
commit.

2. Floorplan
------------

Outline, macro places, pins, supply straps, keep-out and monitor window
are B0's (``make f1-check``: pins equal to release 1.0's 247, window and
keep-out clean). The core reaches the die's edge, and on F1's layout of
the first tree change an ``a21o_1`` in the top row under ``ahb_hwdata[0]``
had no access to its pin A2, which stopped the router (DRT-0073). The
pin blockages of the floorplan stage keep cells out from under the north
and south pins.

3. Placement
------------

The result port registers and ``u_regs.irq`` are placed beside their pins
(34 registers, moved up to 1,553 um), so that no output path has logic
after its register. The layout of ``e52ba06`` still had a hold cell on 33
of the 34 paths, which the clean ``make signoff`` of ``1de8ed5`` showed
(``make f1-port-paths``); the tree stage now keeps those nets from repair,
and the layout of ``a7b23b1`` has 0 added hold cells on the 34 paths,
with a latest clock-to-output of 2.946 ns at the slow corner by the flow's
own timing. The buffer on ``irq``'s path was still resized to a delay cell
by the global-route stage's hold repair (open item ``f1_irq_delay_cell``). Placement and design repair run before the spare step, since
the input buffers of ``rst_core_n`` that a later repair adds move to their
pin at the north edge; the spare groups cover the logic within 91 um
instead of A0's 95 um, so that the farthest cell lies 89.4 um from a group
(at most 100), with the spares at 3.48% of the cell area.

4. Clock tree
-------------

F1 starts from B0's gated tree. The attempts on insertion and skew are
listed in the following table, with the flow's clock report at the slow
corner (``make f1-final``), mean register latency and spread over the
register clock pins.

========================================================  ========  ========
Run                                                       Mean      Skew
                                                          (ns)      (ns)
========================================================  ========  ========
B0's tree as it stands (``60c4412``)                      1.965     0.257
Tree under the library's slew limit (``0d93a76``)         1.688     0.248
L4's routed-layout step on early leaves, window 0.14 ns   1.620     0.318
(tried, dropped)
Same without the step                                     1.616     0.304
Same, leaves of every size (tried, dropped)               1.623     0.303
SRAM branch buffers of buf_4 and smaller (trial, kept)    1.649     0.265
SRAM lead 0.80 ns, taps within 1,200 um (``ef0c244``)     1.651     0.258
Spare radius 91 um (``e52ba06``)                          1.716     0.201
Output paths kept from repair, final (``a7b23b1``)        1.704     0.198
========================================================  ========  ========

F1's design slew limit of 1.0 ns is set on the design, as sign-off
requires, and the tree builder took it as its own target: one level more
(path depth 9 to 12 against 8 to 11) and a tree-stage mean of 2.048 ns
against 1.876 ns without the limit, on the same netlist. The tree is
therefore built under the cell library's limit, and the constraints are
read again right after it.

The remaining skew has two parts. At the tree stage the estimate already
spreads about 0.21 ns, after the SRAM branches and fanout splits, against
the builder's own 0.10 ns. Routing then brings registers far from
``clk_core`` (north edge, x 706 um) in up to 0.17 ns earlier than their
estimate, the result port registers at the east edge by about 0.1 ns.
The SRAM branch buffers load the tree nets they hang on, as in L4's tree,
and smaller cells took 0.047 ns off. The skew keeps its open item
(``f1_clock_skew``); sign-off's port-register check passes with 0.095 ns
over 151 port registers.

5. Utilization and cells
------------------------

The utilization by stage is listed in the following table for B0 and F1,
both built in this workspace by their own flows.

=======================================  ========  ========
Stage                                    B0        F1
=======================================  ========  ========
Placed, with repair                      49.2%     50.3%
After the tree and its repair            51.6%     53.8%
After global-route repair                51.9%     54.4%
Routed                                   52.0%     54.6%
=======================================  ========  ========

Against B0's routed layout F1 holds 2,994 more repair buffers, 256 more
hold buffers, 1,155 more synthesized cells and 228 more spare cells. The
repair of setup at 6.1035 ns is the cause; the plan prices it at 0.5
points of utilization for 0.155 ns. The SRAM branch cells took 0.7 points
off in trial, and the route stage's repair to 0.65 ns costs about 0.7
points over B0's 0.05 ns but gives the flow's final slack +0.416 ns
against +0.326 ns. The utilization and the regions (centre band 60.6%,
east gap 62.0%) keep their open items. The placed cells, 72,739, lie
within the plan of 70,600 +- 4% since the output paths lost their hold
cells (73,915 on the layout of ``e52ba06``).

6. Route
--------

Global route leaves no overflow beyond the flow's limit and the detailed
route ends with 0 markers and 0 antenna nets. The route stage repairs on
the extracted wires to 0.65 ns of setup and 0.05 ns of hold.

7. Figures
----------

The routed layout's own figures are listed in the following table.

=====================================  ===================================
Figure                                 F1 (``a7b23b1``)
=====================================  ===================================
Setup, func, slow (flow / sign-off)    +0.483 ns / +0.550 ns
Hold, fast (flow / sign-off)           +0.057 ns / +0.053 ns
Mean register latency, slow            1.704 ns (own report)
Skew, slow                             0.198 ns (own), 0.219 ns (sign-off)
SRAM leads, slow                       0.852 to 1.079 ns
Hold buffers on SRAM inputs            202 by pin (B0 367)
Hold cells on the 34 output paths      0 added, 1 resized (irq)
Utilization, routed                    54.6%
Placed cells                           72,739
Power on the workload                  34.67 mW
IR drop, VDD and VSS                   0.210%, 0.191%
DRC, LVS, antennas                     clean (sign-off)
=====================================  ===================================

The picture of the routed layout is ``runs/rscp_f1.png`` (``make
f1-picture``).

8. Not met or not checked
-------------------------

- Skew, sign-off's insertion delay, utilization and regions stand as
  open items with the attempts above, and the delay cell on ``irq``'s
  path as ``f1_irq_delay_cell``.
- The kit's extra DRC rules and density were not run, as for every
  revision.
- The trial runs named in sections 4 and 5 were built in scratch folders
  with a settings file that sourced F1's and changed one value; those
  files are not part of the project.

9. Where the first layout spent
-------------------------------

The repair, tree and hold cells of the first layout (release 1.6, commit
``a7b23b1``) are read stage by stage from its kept databases by ``make
f1-spend F1_SPEND_FLOW=build/f1/spend_first_a7b23b1``, a folder of links
to ``build/f1/first_a7b23b1``, so that the kept folder is read but never
written. The report (``flow/f1/spend.tcl`` on each database,
``flow/f1/spend.py`` for the tables, as committed with this section)
took 96 s and reads any F1 flow
folder, the second layout's included. Each stage is timed on the wires
that its repair saw: the slow corner with ideal clocks and placement
wires before the tree, then both corners with the tree, on placement
wires, on global routes (``5_cts`` routed afresh as the stage does), on
the extracted wires before the route stage's repair
(``6_route_repair.spef``) and on ``final.spef``. Its setup slack agrees
with the flow's own tables within 0.002 ns and its utilization with the
stage logs. The report fails on a missing database, log or dump and on a
line it cannot parse. It was seen to fail on a folder without
``3_1_placed.odb`` (``Error: build/f1/spend_missing/3_1_placed.odb is
missing``, make stopped with status 2), and ``flow/f1/spend.py`` failed
on a folder whose ``repair.log`` had its ``legal`` row changed
(``spend: repair.log: cannot parse ...``).

9.1 Cells by stage
~~~~~~~~~~~~~~~~~~

The cells of each kind after each stage are listed in the following
table (count). Repair buffers are the cells that ``repair_timing`` names
``rebuffer``, ``split`` or ``clone``, and ``repair_design`` ``fanout`` or
``load_slew``.

==========================  ==========  =======  =======  =======  ==========  =======
Kind                        3_1_global  3_place  5_1_cts  5_cts    6_1_groute  final
==========================  ==========  =======  =======  =======  ==========  =======
Synthesized logic           44,869      44,723   44,723   44,500   44,411      44,411
Flops                       8,489       8,489    8,489    8,489    8,489       8,489
Setup repair                7,665       8,174    5,908    7,739    8,234       8,234
Slew and load repair        593         754      515      497      654         654
Hold buffers                31          44       44       986      1,581       1,827
Clock tree                  0           0        1,827    1,827    1,827       1,827
Reset, scan-enable trees    0           0        1,614    1,614    1,614       1,614
Spare cells                 0           2,268    2,268    2,268    2,268       2,268
Port buffers                0           0        235      235      235         235
Tie cells                   3,093       3,091    3,091    3,091    3,091       3,091
All counted cells           64,828      67,631   68,802   71,334   72,492      72,739
Utilization                 48.6%       50.5%    52.8%    54.1%    54.5%       54.6%
==========================  ==========  =======  =======  =======  ==========  =======

The clock gates (88) and one antenna diode complete the count. Setup
repair, slew repair and port buffers together make the 9,123 repair
buffers of section 5.

9.2 Repair by stage
~~~~~~~~~~~~~~~~~~~

What each stage added, removed and resized is listed in the following
table (area in um2), with the worst and total setup slack before and
after it.

=============  =======  ======  =======  ======  =======  ======  =========  =======  ================  ================
Stage          Added    Area    Removed  Area    Upsized  Area    Hold bufs  Area     Setup before      Setup after
=============  =======  ======  =======  ======  =======  ======  =========  =======  ================  ================
3_1_global     915      7,711   414      3,560   1,004    +3,917  31         450      -0.609 / -5.58    -0.140 / -0.26
3_place        1,672    11,941  1,002    7,669   809      +2,573  14         214      -0.940 / -54.47   -0.140 / -0.26
5_1_cts        0        0       2,505    17,841  0        0       0          0        -0.140 / -0.26    -0.186 / -4.54
5_cts          2,626    19,984  813      6,267   2,375    +9,014  942        9,190    -0.186 / -4.54    +0.363 / 0
6_1_groute     1,298    9,930   646      5,521   1,398    +4,594  595        5,044    +0.326 / 0        +0.282 / 0
6_route        0        0       0        0       18       +91     246        1,785    +0.442 / 0        +0.483 / 0
=============  =======  ======  =======  ======  =======  ======  =========  =======  ================  ================

The repair behind the tree (``5_cts``) spent the most: 2,626 repair
buffers and 2,375 upsized cells, 29,000 um2 gross and 1.3 points of
utilization, to take setup from -0.186 ns to +0.363 ns against its
0.5 ns margin. Global-route repair came second with 14,500 um2 gross on
paths that already met timing (worst +0.326 ns before), because its
margin is 0.5 ns too. The tree stage itself removed 2,505 repair buffers
from the scan-enable and reset nets, which its own trees replaced. The
route stage's repair to 0.65 ns added no buffer and resized 80 cells.
Placement repair at ``3_place`` removed 1,002 buffers of the earlier
repair and added 1,672, of which 397 (3,141 um2) lead to spare cells. The
tree stage removed 1,960 um2 of those with the scan-enable and reset
nets that it rebuilt.

9.3 Where the repair cells sit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair cell belongs to the group of the endpoints that most of its
loads lead to: a register bus with its generate indices folded, lanes
kept apart, or an SRAM. The net repair area of the units that took the
most, summed over the stages, is listed in the following table (um2,
added and resized less removed).

==================================  ==========  =======  =======  ======  ==========  =====  ======
Unit                                3_1_global  3_place  5_1_cts  5_cts   6_1_groute  Route  Total
==================================  ==========  =======  =======  ======  ==========  =====  ======
Lane 0 complex multiplier           483         56       -406     5,982   2,359       0      8,473
Lane 1 complex multiplier           16          -56      -341     2,805   1,823       0      4,248
Lane 0 pipeline, outside u_cmul     657         -305     -581     1,422   240         49     1,482
Correlator components               -377        1,100    -4,434   5,559   -481        9      1,375
All groups                          2,534       3,131    -17,841  20,868  5,617       78     14,387
==================================  ==========  =======  =======  ======  ==========  =====  ======

The ten groups with the most area at ``5_cts`` are the correlator
accumulators (535 buffers, 6,545 um2 with resizing, worst slack -0.182
to +0.456 ns), then lane 0's product registers ``rr_high``,
``ri_high``, ``rr_low``, ``ri_low`` and ``ii_high`` (about 700 to 1,550
um2 each, from -0.07 to -0.01 ns to +0.36 to +0.47 ns), lane 0's
``wr_data_a`` and lane 1's ``rr_high`` and ``rr_low``, and the result
registers. At ``6_1_groute`` all ten are lane multiplier and write-data
buses, six of them of lane 0, with slack of +0.33 to +0.48 ns before
and +0.38 to +0.54 ns after. Lane 0's multiplier took twice lane 1's
area at ``5_cts``. The correlator accumulators went from +0.116 ns to
-0.182 ns with the tree, and their repair there was mostly upsizing
(889 cells, +2,591 um2).

9.4 Hold buffers
~~~~~~~~~~~~~~~~

Each hold buffer is classed by the pins that its chain of hold buffers
ends on, on the database of the stage that added it, as listed in the
following table (count).

=====================  ==========  =======  =====  ==========  =======  ========
Pins delayed           3_1_global  3_place  5_cts  6_1_groute  6_route  At final
=====================  ==========  =======  =====  ==========  =======  ========
Scan in (SCD)          0           0        696    549         210      1,455
Flop D                 0           0        115    41          8        164
SRAM inputs            28          13       131    3           28       202
Other                  3           1        0      2           0        6
Total                  31          14       942    595         246      1,827
=====================  ==========  =======  =====  ==========  =======  ========

No hold buffer delays a scan-enable pin, a clock-gate enable or an
output port. 1,455 of the 1,827 hold buffers (12,957 of 16,883 um2) sit
before scan-in pins, and 1,454 of those on a scan connection from the
register just before in the same chain. The func constraints hold
``scan_en`` at 0, but the scan-in hold checks of the flops stay timed, so
the flow's hold repair pads scan connections in every stage. They would
be needed in shift mode anyway, because hold does not depend on the
period. The worst of them, below, comes from the clock skew between
neighbours in a chain.
The SRAM inputs take 202, 99 of them at ``cap_dw0`` and 54 at
``cap_dw1``. The worst hold slack of the routed layout by class is
+0.057 ns on a scan-in pin, +0.094 ns at an output port, +0.103 ns at an
SRAM input (``cap_dw0`` ``A_DIN[26]``) and +0.114 ns on a flop D pin.

9.5 Worst hold path
~~~~~~~~~~~~~~~~~~~

The worst hold path of the routed layout at the fast corner, on
``final.spef``, is the same in the func and shift modes, at +0.057 ns
(sign-off read +0.053 ns). Its pins are listed in the following table.

=================================================================  ===========
Pin                                                                Time (ns)
=================================================================  ===========
``u_regs.irq$_DFF_PP0_/CLK`` (launch clock)                        0.673
``u_regs.irq$_DFF_PP0_/Q``                                         0.807
``u_estimator.g_lane[1].u_lane.u_cmul.ir_high[9]$_DFF_P_/SCD``     0.807
``u_estimator.g_lane[1].u_lane.u_cmul.ir_high[9]$_DFF_P_/CLK``     0.808
=================================================================  ===========

The path is a scan connection, as case R2 of the design review
suspected: ``irq`` and ``ir_high[9]`` are positions 840 and 841 of chain
5, and the net from ``irq``'s Q (``net10574``) carries the SCD pin and
the output path's buffer, with no cell between the registers. The
stretched wire is refuted. The two flops stand 5.2 um apart at the east
edge (x 2,031 and 2,033 um), since the scan chains are stitched after
the output registers have moved. The slack is set by the clock: the
port register's leaf reaches it 0.135 ns before the multiplier
register's, and the tree stage keeps the net from repair with the rest
of ``irq``'s output path, so hold repair could not delay it.

9.6 Not checked
~~~~~~~~~~~~~~~

- A repair cell that drives several groups is counted once, for the
  group that most of its loads lead to. Removed cells are grouped on the
  database before the stage.
- The stages before the tree are timed with ideal clocks, so the change
  across ``5_1_cts`` mixes the tree's skew with its cells.
- Endpoint slack is the worst of both corners. Hold by class was read in
  the func mode only, the shift mode only for its worst path.
