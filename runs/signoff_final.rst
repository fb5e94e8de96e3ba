Sign-off run on the refined floorplan
=====================================

1. Run
------

The run ``signoff run signoff/rscp.toml --record`` read the routed layout
of commit ``94381b3`` (die 2,056.32 x 1,542.24 um, spare flops kept off the
raw core reset, setup repaired at placement, global route 2 tracks over its
adjusted capacity) and took 16 min 55 s. It ended with SIGNOFF PASS: 29
checks passed, and frozen, rebuilt, levels and faults had nothing to judge.
It wrote the figures to ``runs/signoff.csv``, which later runs compare
with. Two runs came before it on this floorplan. The first failed only
crossings, on eight spare flops whose reset was the raw ``rst_core_n``. The
second, on commit ``c5ce33f`` after the spare fix, passed all 29 checks
with setup +0.528 ns and hold +0.098 ns, but its placement missed by
0.76 ns before the clock tree, so setup is now repaired at placement, at
the cost of routed setup margin (+0.528 to +0.208 ns).

::

    PASS  ir           2 of 2 items passed, 711 s
    PASS  routing      6 of 6 items passed, 721 s
    PASS  rtl          7 of 7 items passed, 880 s
    PASS  lvs          11 of 11 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1006 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rscp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Timing
---------

The following table gives the worst setup and hold slack in ns for each
mode and corner, with extracted parasitics and 5% OCV. TNS is 0 in every
case.

=====  ===============  =======  =====
Mode   Corner           Setup    Hold
=====  ===============  =======  =====
func   slow_1p08V_125C  +0.208   +0.234
func   typ_1p20V_25C    +1.475   +0.151
func   fast_1p32V_m40C  +2.024   +0.096
shift  slow_1p08V_125C  +27.262  +0.234
shift  typ_1p20V_25C    +28.241  +0.151
shift  fast_1p32V_m40C  +28.790  +0.096
=====  ===============  =======  =====

The clk_core tree reaches the registers at 1.759 ns (slow), 1.127 ns
(typical) and 0.767 ns (fast) on average, with 0.156 ns of skew; clk_fabric
at 0.401, 0.257 and 0.177 ns. Port registers lie within 0.067 ns of the mean
arrival, and the clock slew is at most 56.4 ps. The project's clock report
(``flow/clock_report.tcl``) gives the spread at the registers as 0.140 ns
(slow) and 0.060 ns (fast) for clk_core and under 0.005 ns for clk_fabric.

3. Layout and power
-------------------

The following table gives the remaining figures of the run.

===========================  ==================================
Figure                       Value
===========================  ==================================
DRC (main rules)             0 markers, 590 rules run
LVS                          165,100 instances, 70,931 nets, 249 ports, no fault
Router markers, antennas     0 and 0
Wire length, vias            3.96 m, 532,266
Power (workload)             45.1 mW, clock tree 13.3 mW
Static IR drop, VDD          0.200% (2.40 mV)
Static IR drop, VSS          0.208% (2.49 mV)
Cell area                    1.156 mm2
Placed cells                 70,121
===========================  ==================================

4. Not checked
--------------

The rtl check rests 373 of 28,427 compare points, all in the energy unit's
cross products, on 20,000 random cycles rather than a proof. DRC ran the
kit's main rules only, as a release does over 10,000 cells, and density was
not checked. The static drop is taken with ideal supplies on every
TopMetal1 pin shape, so the drop above the block is left to the chip. The
project's own check of the placed cell count fails (``signoff/pending``),
so the block as a whole is not yet declared signed off.
