Sign-off run on the refined floorplan
=====================================

1. Run
------

The run ``signoff run signoff/rscp.toml --record`` read the routed layout
of commit ``c5ce33f`` (die 2,056.32 x 1,542.24 um, spare flops kept off the
raw core reset, global route 3 tracks over its adjusted capacity) and took
14 min 53 s. It ended with SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels and faults had nothing to judge. It wrote the project's
first figures to ``runs/signoff.csv``, which later runs compare with. The
previous run on the same floorplan, before the spare fix, failed only
crossings, on eight spare flops whose reset was the raw ``rst_core_n``.

::

    PASS  crossings    6 of 6 items passed, 147 s
    PASS  slack        42 of 42 items passed, 226 s
    PASS  ir           2 of 2 items passed, 579 s
    PASS  rtl          7 of 7 items passed, 735 s
    PASS  lvs          11 of 11 items passed, 833 s
    PASS  drc          3 of 3 items passed, 887 s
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
func   slow_1p08V_125C  +0.528   +0.265
func   typ_1p20V_25C    +1.631   +0.169
func   fast_1p32V_m40C  +2.116   +0.098
shift  slow_1p08V_125C  +26.988  +0.265
shift  typ_1p20V_25C    +28.178  +0.169
shift  fast_1p32V_m40C  +28.824  +0.098
=====  ===============  =======  =====

The clk_core tree reaches the registers at 1.763 ns (slow), 1.129 ns
(typical) and 0.769 ns (fast) on average, with 0.265 ns of skew; clk_fabric
at 0.404, 0.259 and 0.179 ns. Port registers lie within 0.069 ns of the mean
arrival, and the clock slew is at most 58.7 ps. The project's clock report
(``flow/clock_report.tcl``) gives the spread at the registers as 0.276 ns
(slow) and 0.100 ns (fast) for clk_core and under 0.005 ns for clk_fabric.

3. Layout and power
-------------------

The following table gives the remaining figures of the run.

===========================  ==================================
Figure                       Value
===========================  ==================================
DRC (main rules)             0 markers, 590 rules run
LVS                          164,977 instances, 70,771 nets, 249 ports, no fault
Router markers, antennas     0 and 0
Wire length, vias            3.98 m, 531,510
Power (workload)             44.8 mW, clock tree 12.9 mW
Static IR drop, VDD          0.213% (2.56 mV)
Static IR drop, VSS          0.195% (2.34 mV)
Cell area                    1.159 mm2
Placed cells                 69,963 (sign-off's count)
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
