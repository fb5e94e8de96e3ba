Layout of derivative L4
=======================

1. Flow
-------

L4 is laid out from its netlist ``build/l4/synth/rscp.v`` into
``build/l4/flow`` by ``make l4-final l4-gds`` (``flow/l4.mk``). The stages
are A0's and B0's scripts, with L4's settings (``flow/l4/settings.tcl``)
read after B0's, which are read after A0's. The stages that differ are
listed in the following table.

==================  ============================================================
Stage               L4 script and its steps
==================  ============================================================
``1_floorplan``     ``flow/l4/floorplan.tcl``: the outline and rows of
                    ``runs/l4_floorplan.rst``, west gaps of the capture rows
                    without rows, slits between capture macros closed on
                    Metal2 and Metal4, keep-out, monitor window, pins by A0's
                    groups clear of the TopMetal1 straps
``5_1_cts``         ``flow/l4/cts.tcl``: B0's tree step, then the early branch
                    of the flops that launch ``res_*`` and ``irq``
==================  ============================================================

The whole chain from the netlist to the GDS takes about 12 minutes, 2 of
them in the spare-cell step. The project's clock figures come from
``make l4-clock`` (``flow/l4/clock_report.tcl``), which reads the routed
layout at both corners.

2. Clock tree
-------------

The tree is built of buf_8 and buf_16 with a buf_16 at the root
(``clock_tree_cells``, ``clock_root_cell``), with B0's skew limit of
0.25 ns and B0's SRAM taps and fanout split. The tree builder's own
estimate after the SRAM taps, from one placement (commit ``0e56777``,
234 steps), is given for the runs of the following table. Each run built
the tree in a scratch folder with the named change; the copies and the
moved pin were made by scratch scripts that are not part of the project.

=====================================================  =========  ==========
Run                                                    Mean (ns)  Range (ns)
=====================================================  =========  ==========
B0's cells, buf_1 to buf_16                            2.505      2.388 to
                                                                  2.640
buf_8 and buf_16, buf_16 root (taken)                  2.285      2.177 to
                                                                  2.433
buf_4 to buf_16, buf_16 root and inner levels          2.373      2.247 to
                                                                  2.545
buf_8 and buf_16, buf_16 root and inner levels         2.318      2.191 to
                                                                  2.443
taken, with non-default rules on all levels or a       2.285      unchanged
skew limit of 0.40 ns
taken, lane's inner gates on the free clock beside     2.315      2.195 to
the lane gate                                                     2.480
taken, sink clusters of at most 100 um                 2.419      2.313 to
                                                                  2.549
taken, each gate copied for groups of at most 128      2.025      1.937 to
registers within 600 um (202 copies)                              2.164
taken, capture write gate split by macro and lane      2.210      2.103 to
gates by bank, multiplier and rest (11 copies)                    2.382
taken, ``clk_core`` pin moved to the middle of the     2.073      1.965 to
north edge                                                        2.235
=====================================================  =========  ==========

With B0's cells the SRAM taps hang on nets of buf_4 and smaller, and one
tap 400 um away delayed a branch of about 1,000 registers by 0.25 ns in
the routed layout (routed skew 0.459 ns). With buf_8 and buf_16 every tap
hangs on a strong net. The deepest branches are gated: each lane's gate
reaches 525 registers spread over 1,000 to 1,700 um, because lane logic
is drawn towards the capture rows' corridor, and the capture write gate
reaches the write registers of all four capture macros, over 1,471 x
1,081 um. Copying the gates by place took 0.26 ns off, but the project's
equivalence check then ended inconclusive after 10 minutes (2,157
registers without a partner), so copies were not taken. The clock enters
on the north edge west of the first macro of N1 (x 10 to 201.6 um, A0's
rule for the host pins), and the pin's place alone costs about 0.21 ns.

The flops that launch ``res_*`` and ``irq`` (34) are hung on an early
branch of buf_8 buffers, in groups of at most 8 within 200 um, at the
registers' mean less 0.10 ns and never more than 0.15 ns earlier. The
first sign-off (section 5) failed the clock slew at typical (173 ps, at
most 150) on the interrupt flop, whose buf_4 branch was shared with
result flops 2 mm away, and read 0.49 ns of port skew with a lead of
0.25 ns, against sign-off's 0.5 ns.

3. Timing repair
----------------

Repair after the detailed route keeps +0.65 ns of setup slack
(``route_setup_margin``), because the layout of commit ``0e56777``, repaired
to +0.55 ns, came to +0.577 ns in the flow and +0.485 ns at sign-off,
whose slow corner takes 1.12 times the wire capacitance. Its worst path
at sign-off ran in the correlator array (``u_corr.read_pick`` to
``u_corr.energy_in_values``).

4. Own checks
-------------

The project's own checks of L4 and how each was seen to fail are listed
in the following table. On the layout of 4d500f0, with the sources of
344b27e, ``make l4-check`` passes all 15 verdicts (pin sides ``247 pins
... misplaced: none``) and ``make l4-clock`` 4 of 4. ``make l4-signoff-own`` runs all but the
floorplan figures and the spectra timing.

===========================  ==========================================  ==========================================
Check                        Holds                                       Seen to fail on
===========================  ==========================================  ==========================================
``make l4-check``            L4's own floorplan check in one pass: 15    ``clk_core`` at release 1.3's place, and
                             verdicts on macros, keep-out, pin sides     ``res_data[0]`` or ``smp_data[0]`` off
                             by L4's rule, layers, utilization,          their edges, among a trial layout for
                             regions, scan chains, spares, pin           every verdict (``runs/l4_pin_check.rst``,
                             stretches and the window (a779c22)          a779c22); a spare flop sized up by repair
                                                                         (the group check, on the real layout)
``make l4-check-final``      routed utilization, regions, spare share    the routed layout of ``0e56777`` at
                                                                         54.3%
``make l4-check-routed``     keep-out and window in the GDS, placed      the GDS with a Metal2 shape in the
                             cells against the plan                      keep-out and a Metal4 shape in the
                                                                         window (2 failures, exit 1)
``make l4-clock``            mean insertion, skew, port flops and        every routed layout before 4d500f0, that
                             SRAM leads at the slow corner               of e9e4663 on skew (0.277 ns) and port
                                                                         flops (1.823 ns)
``make l4-groute``           overflow by row (``overflow_rows.txt``)     a report, not a verdict
``make l4-signoff-command``  a recorded run only from a clean tree       ``L4_SIGNOFF_OPTIONS=--record`` on the
                                                                         work tree with others' edits (refused
                                                                         before any stage was built)
===========================  ==========================================  ==========================================

The spectra paths of the final placement (``make l4-spectra-timing``)
keep at least 4.06 ns of slack (broadcast register to lane 2) and 4.32 ns
(``spec3`` to the broadcast register).

``make l4-test`` (L4's part of the test command: flow to the placed
layout, ``l4-check``, equivalence of the placed netlist and the early
sign-off run) took 4 minutes 1 second from an empty flow folder with the
synthesis built, while a full sign-off ran beside it.

5. Layouts and sign-off runs
----------------------------

The layouts were built by ``make l4-final l4-gds`` and signed off by
``signoff run signoff/rscp_l4.toml --out build/l4/signoff/try_N`` under
the sign-off lock. The layout of try_3 was then signed off again with
``make l4-signoff-command L4_SIGNOFF_OPTIONS=--record`` on the clean work
tree of commit ``42dccc4``: ``SIGNOFF PASS rscp_l4``, 29 checks passed,
with try_3's figures, which are now L4's rows of ``runs/signoff.csv``. Each layout is listed in the following
table with the flow's commit and the netlist it was built from.

=====  ========================  ==================================  ========================================
Run    Flow                      Netlist                             Layout
=====  ========================  ==================================  ========================================
try_1  ``0e56777``, 234 steps    ``44715d5`` (76,538 cells)           54.3% routed, 0 markers
try_2  ``83b958c``, 236 steps    with the power patches of           53.0% routed, 0 markers
                                 ``307104c`` (76,112 cells)
try_3  ``2d8ad94``, 236 steps    with the lane gates patch of        52.7% routed, 0 markers, 3 tracks of
                                 ``7b3f6db`` (76,648 cells)           overflow after the tree
=====  ========================  ==================================  ========================================

The figures of the three runs are listed in the following table. Slack is
sign-off's worst per mode and corner, insertion and skew are sign-off's
``clock_latency_ns`` (mean arrival of ``clk_core`` at the slow corner)
and ``clock_skew_ns``, and the flow's figures come from ``make l4-clock``.

====================================  ==========  ==========  ==========
Figure                                try_1       try_2       try_3
====================================  ==========  ==========  ==========
Verdict, checks failed                clocks,     record      record
                                      record
Setup, func, slow                     +0.485 ns   +0.499 ns   +0.712 ns
Setup, func, typical                  +1.738 ns               +1.578 ns
Setup, func, fast                     +2.159 ns               +2.069 ns
Hold, func, slow                      +0.312 ns               +0.303 ns
Hold, func, typical                   +0.187 ns               +0.190 ns
Hold, func, fast                      +0.082 ns   +0.097 ns   +0.111 ns
Setup, shift, slow                    +27.104 ns              +27.215 ns
Hold, shift, fast                     +0.082 ns               +0.111 ns
``clk_core`` insertion, sign-off      2.362 ns    2.453 ns    2.390 ns
``clk_core`` skew, sign-off           0.753 ns    0.324 ns    0.449 ns
Port skew, sign-off (at most 0.5)     0.491 ns    0.167 ns    0.289 ns
``clk_core`` mean, flow               2.165 ns    2.275 ns    2.217 ns
``clk_core`` skew, flow               0.306 ns    0.240 ns    0.300 ns
Result and interrupt flops, flow      1.830 ns    2.115 ns    2.315 ns
SRAM leads, flow                      0.78 to     0.77 to     0.77 to
                                      1.00 ns     0.98 ns     1.08 ns
Power, workload, typical              34.70 mW    31.59 mW    30.62 mW
Clock power                           11.48 mW    10.72 mW    9.84 mW
Static IR drop                        0.28%       0.15%       0.14%
Placed cells (sign-off)               96,628      95,450      94,721
Utilization, routed                   54.3%       53.0%       52.7%
====================================  ==========  ==========  ==========

L4's netlist was synthesized again with the lane gates patch while
try_2 ran, so its later checks read a netlist newer than its layout; its
figures stand for the layout only. The clocks check of try_1 failed on the clock slew at typical (173 ps,
at most 150) at the interrupt flop's early branch, which was then rebuilt
of buf_8 in compact groups. The three tries fail ``record`` only
because L4 had no recorded run in ``runs/signoff.csv`` then. The power of try_1 was over 34 mW, and
the savings of section 14 of the plan were taken by the power patches,
which the run record *Power of derivative L4* gives.

The layout of try_3 left 103 pins on the other layer of their edge than
in A0's abstract, because the pin placer picks either layer of an edge.
The floorplan of commit 8c52db6 keeps the placer's order along each edge,
puts every pin on its A0 layer and spreads the pins of an edge over the
free tracks of their stretch, at least two tracks apart, and ``make
l4-check`` now holds every pin's layer to A0's table (seen to fail on the
layout of 42dccc4, 103 pins). The recorded sign-off of that layout
failed ``electrical`` on the fanout of one clock leaf,
``clkbuf_leaf_43_clk_core`` with 10 pins against 8 in every mode and
corner: a port buffer had been hung on that leaf and port flops had gone
back on it. The tree stage of commit ce8c37b moves the excess of such a
leaf behind one more buffer, and that layout gave ``SIGNOFF PASS`` in
``make l4-signoff-command L4_SIGNOFF_OPTIONS=--record`` on the clean work
tree of ce8c37b. Its figures are listed in the following table beside
those of try_3.

====================================  ==========  ==========
Figure                                try_3       ce8c37b
====================================  ==========  ==========
Verdict                               record      PASS
Setup, func, slow / typical / fast    +0.712 /    +0.565 /
                                      +1.578 /    +1.673 /
                                      +2.069 ns   +2.146 ns
Hold, func, slow / typical / fast     +0.303 /    +0.257 /
                                      +0.190 /    +0.167 /
                                      +0.111 ns   +0.106 ns
Setup, shift, slow                    +27.215 ns  +27.267 ns
``clk_core`` insertion, sign-off      2.390 ns    2.513 ns
``clk_core`` skew, sign-off           0.449 ns    0.520 ns
Port skew, sign-off (at most 0.5)     0.289 ns    0.301 ns
``clk_core`` mean, flow               2.217 ns    2.338 ns
``clk_core`` skew, flow               0.300 ns    0.412 ns
Result and interrupt flops, flow      2.315 ns    2.377 ns
SRAM leads, flow                      0.77 to     0.78 to
                                      1.08 ns     0.94 ns
Power, workload, typical              30.62 mW    31.27 mW
Clock power                           9.84 mW     10.44 mW
Static IR drop                        0.14%       0.14%
Placed cells (sign-off)               94,721      95,065
Utilization, routed                   52.7%       52.9%
====================================  ==========  ==========

6. Open
-------

The clock targets are not met. In the layout signed off at ce8c37b
``make l4-clock`` reads a mean ``clk_core`` insertion of 2.338 ns (at
most 2.0), a skew of 0.412 ns over register clock pins (at most 0.20),
and 2.377 ns at the latest result or interrupt flop (at most 1.788); the
SRAM leads, 0.782 to 0.937 ns, are within their band. Sign-off reads the
mean at 2.513 ns. The causes are given in section 2: the host pins, and
with them ``clk_core``, enter at the north-west corner, about 0.21 ns
later than from the middle of the north edge; the lane gates and the
capture write gate reach registers spread over 1.0 to 1.7 mm; and
copying gates by place, which took 0.26 ns off, leaves the project's
equivalence check inconclusive. With the mean over 2.0 ns the early
branch cannot bring the port flops under 1.788 ns without breaking
sign-off's port skew limit of 0.5 ns, so groups that would lead by more
than 0.15 ns stay on their leaves. The port budgets themselves hold in
sign-off, which counts them from the mean clock arrival. Putting the
pins on A0's layers moved ``clk_core`` from x 163.7 to x 59.5 um and the
placement with it, and the mean rose by 0.12 ns, which is of the order
by which one placement differs from the next. ``signoff/pending`` lists
the three misses, and ``make l4-clock`` fails on any miss that it does
not list.
