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
