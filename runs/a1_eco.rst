Revision A1 by metal-only ECO
=============================

1. Change
---------

Revision A1 is built on A0's routed database (``build/flow/final.odb`` of
the closed A0 flow, commit ``c62a75c``) by ``make a1-final a1-gds``. The
spares are chosen by ``flow/spare_usage.py``, which finds the nets that A1
needs by their simulated function and takes the nearest free spare groups
(``eco/spare_usage.rst``). Each rounding-carry NOR2 loses its output and a
spare NAND2 beside it drives cin from b and l. The saturation flag takes
two spare flops on an ungated ``clk_core`` leaf with the synchronized core
reset, 10 spare gates for the set, clear, mask, read and interrupt terms,
and 5 spare inverters that carry the energy unit's saturation signal
1,237 um around the macros to the status logic.

The following table gives the spare cells used by each change.

==========  =====  =====  =====  =====
Change      Gates  Flops  Cells  Limit
==========  =====  =====  =====  =====
Rounding    4      0      4      30
Saturation  15     2      17     30
==========  =====  =====  =====  =====

The netlist stage changes 64 pins, makes 15 nets and takes the old wires
off 35 of the 50 nets it touches, inside an incremental global route. The
detailed route leaves 0 markers and the antenna check 0 nets, so no repair
was needed. The whole chain from A0's database to the GDS takes about 25 s,
and no stage adds, removes or moves a cell.

2. Sign-off
-----------

``flock /var/cache/rscp-build/.signoff.lock signoff run
signoff/rscp_a1.toml --record --out build/signoff/rscp_a1`` on the layout
of commit ``f9431bf`` ended at 13:34 UTC after 16 min 32 s:

::

    PASS  frozen       7 of 7 items passed, 424 s
    PASS  rtl          7 of 7 items passed, 926 s
    PASS  drc          3 of 3 items passed, 982 s
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table keeps placement, base layers, clock tree, ports, pins, pin
order and outline against ``build/flow/final.def`` and needs no exception.
Three earlier whole runs failed, each for a reason listed below.

===========  ===============================================  ==========================================================
Start (UTC)  Failed checks                                    Cause and fix
===========  ===============================================  ==========================================================
11:54        power, ir, record                                the A1 bench named its runs after the cases folder, so
                                                              ``test=workload`` matched no run (the bench was changed
                                                              to keep A0's names); runs/signoff.csv had no rscp_a1 row
12:24        frozen (18,496 moved cells)                      A0 was rebuilt at 12:02 during the run, so the start DEF
                                                              no longer matched; A1 was rebuilt on the new A0
12:55        electrical (fanout 9 on ``_055350_/Y``)          the first repeater was the ninth load of the saturation
                                                              net; the generator now taps a copy or the complement of
                                                              a full net and checks the fanout of every touched net
13:18        none                                             SIGNOFF PASS
===========  ===============================================  ==========================================================

3. Timing
---------

The following table compares sign-off's worst slack in ns for A0 (the
closed A0 run in ``build/signoff/rscp``) and A1, in func mode. Shift mode
and the other figures of the two runs are equal within 1 ps.

===============  ==========  ==========  =========  =========
Corner           A0 setup    A1 setup    A0 hold    A1 hold
===============  ==========  ==========  =========  =========
slow_1p08V_125C  +0.662      +0.346      +0.246     +0.246
typ_1p20V_25C    +1.732      +1.732      +0.175     +0.175
fast_1p32V_m40C  +2.193      +2.193      +0.102     +0.102
===============  ==========  ==========  =========  =========

A1's worst setup path runs from ``u_cmul.p_im[3]`` of lane 0 through the
I-carry to ``wr_data_a[24]``. In A0 a NOR2 of drive 2 drove that cin net,
which is about 0.12 pF long. The spare NAND2 of drive 1 takes 0.73 ns over
it, where the NOR2 took about 0.4 ns. The next table shows the slack
through each changed net before and after, on the flow's nominal
extraction (``runs/a1_readiness.rst`` and ``build/a1/flow/eco_finish.log``).

==================================  ==========  ==========  =========  =========
Net                                 A0 setup    A1 setup    A0 hold    A1 hold
                                    slow        slow        fast       fast
==================================  ==========  ==========  =========  =========
cin, lane 0, I                      0.663       0.374       0.703      0.831
cin, lane 0, Q                      1.054       0.810       0.664      0.769
cin, lane 1, I                      1.447       1.415       0.540      0.554
cin, lane 1, Q                      1.472       1.408       0.539      0.530
saturation, through the status      5.083       2.848       0.407      0.447
==================================  ==========  ==========  =========  =========

``make a1-timing`` timed every net that A1 touches on the parasitics of the
passing run, with both corners loaded in one session. The worst was the
lane 0 I-carry at +0.168 ns of setup (slow) and the lane 1 b input at
+0.167 ns of hold (fast). That session reads the design 0.18 ns more
pessimistically than sign-off, whose own slack check is the verdict.

4. Own checks
-------------

The following table lists the project's own checks of A1, each run at
commit ``f9431bf`` unless noted.

=====================  ===================================  ===========================================
Check                  Command                              Result
=====================  ===================================  ===========================================
Layers below Metal1    ``make a1-check-layers``             10 layer/datatype pairs XORed, all equal
Equivalence            ``make a1-eq``                       EQUIVALENT, 3,206 of 3,206 points, exit 0
Next-state functions   ``make a1-spares``                   8 follow A1, 8,331 other registers unchanged
Utilization            ``flow/check_final.tcl``, A1 DEF     52.9 %, regions at most 58.7 %, spares 3.16 %
=====================  ===================================  ===========================================

Each check was seen to fail once. The layer check failed on a copy of A1's
GDS with the first Activ box of ``sg13g2_nand2_1`` moved up by 0.1 um
(Activ 1/0 differs, 13,310 shapes in the XOR, exit 1). The equivalence
rule failed on A0's netlist against the patched RTL (exit 2 after 12
minutes). The generator's patch check stopped on its first draft, which
left the rounding change's registers among those that must keep their next
state, and on the fanout of the saturation net.

5. Open items
-------------

The readiness report and the before-and-after table use the flow's nominal
extraction, not sign-off's. The utilization check has no make target for
A1 and was run by hand with ``CHECK_DEF`` and ``FLOW_OUT`` set to A1's
folder. The antenna repair
path of ``flow/eco_antenna.tcl`` (metal bridges only) has not been
exercised, because the route left no antenna violation.
