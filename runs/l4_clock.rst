Clock tree depth of derivative L4
=================================

1. Cause
--------

Each lane clocks its tap squares and sums through a gate that hangs on the
lane gate's output, so those registers sit two gates deep, one more than
any other gated register of the block. At four lanes they are the deepest
branch of ``clk_core``, and the tree builder pads the other branches
towards it. B0's layout record names the same branch as the cause of its
insertion delay over A0's.

2. Fix
------

``l4/14_clock_lane_gates.patch`` clocks ``u_square_gate`` and
``u_sum_gate`` of each lane from the free clock, with the lane enable
ANDed into their enables. The gated clocks have the same edges as before:
the nested form passes an edge when both latched enables are high, the
flat one when their latched AND is high. The held-open check still holds
``square_clock_en`` and ``sum_clock_en`` open on their own.

3. Results
----------

Both layouts were built by ``make l4-final`` in clean clones of commit
83b958c, one with the patch added. The clock figures are those of the
flow's own clock report (``clock_report.txt``), at the slow corner over
register clock pins, before the sign-off extraction.

=============================  ==============  ==============
Figure                         83b958c         with the patch
=============================  ==============  ==============
``clk_core`` mean insertion    2.275 ns        2.090 ns
``clk_core`` latest            2.414 ns        2.237 ns
``clk_core`` skew              0.240 ns        0.332 ns
Result and interrupt flops     2.115 ns        2.001 ns
Setup, slow, final stage       +0.680 ns       +0.886 ns
Hold, fast, final stage        +0.090 ns       +0.095 ns
=============================  ==============  ==============

The patch takes 0.185 ns off the mean insertion delay. The skew rose,
since the tap registers are now among the earliest sinks and the tree is
balanced by its own settings, which the layout record gives. With the
patch, ``make l4-compare`` passes all 13 runs with A1's lines and the
derived cycle counts, ``make l4-xcheck`` finds no unknown control or
macro pin, and ``make l4-gate-open`` catches every enable net held open.

4. Clock structure of release 1.4
---------------------------------

The tree of the layout signed off at ce8c37b reached its registers at a
mean of 2.338 ns with 0.412 ns of skew, because ``clk_core`` entered in
the north-west corner and each lane gate and the capture write gate drove
registers spread over 1.0 to 1.7 mm, towards which the tree builder padded
every other branch. The tree is now built in levels by
``flow/l4/cts.tcl``.

1. Entry. ``clk_core`` stands in row N1's east gap (x 1,632.0 um, Metal2),
   found by query between ``spec3`` and ``bank6``. A trunk at twice the
   default width and spacing on Metal4 and Metal5 runs from the pin to the
   root buffer at the registers' centre (1,200.5, 907.9 um), about
   1,310 um, with no repeater.
2. Top level. Two levels of halves of equal register count give four
   taps of 2,641 to 2,705 registers. The arms are matched by lifting a
   late tap one level, then by tap sizes and delay buffers, before and
   after the SRAM lead buffers are hung on them.
3. Below the taps. Each gated net is built first and then each tap net,
   so that the tree builder counts the time behind each gate. The gates
   come from the RTL (``l4/15_clock_gate_split.patch``, 109 to 287 gates,
   ``runs/l4_gate_spans.rst``) and are placed at the centre of their
   registers before the scan-enable tree is built.
4. Port registers. The 34 result and interrupt registers hang in eight
   groups below one branch buffer, built last, at a lead of 0.15 ns on
   the registers' mean.
5. Cells. Buffers below the taps on nets of at most 100 um take buf_8,
   so that the routed utilization stays in its window.

``make l4-clock-levels`` gives the figures of each level after the tree
stage and its repair (estimated wires) and on the routed layout
(extracted wires), at the slow corner:

==============================  ==================  ==================
Level                           After the tree      Routed
==============================  ==================  ==================
Root output                     0.421 ns            0.365 ns
Top level 0 (2 buffers)         0.610 to 0.621 ns   0.520 to 0.537 ns
Taps (4)                        0.666 to 0.903 ns   0.587 to 0.815 ns
Tap means of their registers    2.046 to 2.100 ns   1.914 to 1.960 ns
Arm spread                      0.054 ns            0.045 ns
Registers, mean                 2.068 ns            1.940 ns
SRAM leads                      0.610 to 0.941 ns   0.623 to 0.942 ns
Hold buffers on SRAM inputs     587                 678
==============================  ==================  ==================

The tree stage's own log (``cts.log`` of the build of e9e4663) gives the
arm spread as 0.238 ns below the taps before matching, 0.028 ns once
matched, 0.054 ns with the SRAM taps hung and 0.030 ns with the arms
matched again. Release 1.3's layout has 570 hold buffers on SRAM inputs.

5. Attempts on insertion and skew
---------------------------------

Every attempt below was built from the same netlist and placement by
``make l4-final`` (about two minutes) and read with ``make l4-clock``;
setup is the flow's own slack of the final stage at the slow corner. The
first three rows use the tree builder over the whole die as before.

==============================================  =====  ======  =====  =====  ===========  =====  =======
Tree                                            Mean   Latest  Skew   Port   SRAM leads   Util.  Setup
==============================================  =====  ======  =====  =====  ===========  =====  =======
Release 1.3 (ce8c37b), pin in the corner        2.338  2.561   0.412  2.377  0.782-0.937  52.9%  --
Pin in the gap (33861c7), no gate split         1.724  1.834   0.225  1.691  0.723-0.870  52.1%  +0.741
Pin in the gap, gate split                      1.800  1.925   0.220  1.633  0.713-0.899  52.7%  +0.686
Levels, four taps padded to the latest          2.086  2.188   0.195  2.129  0.691-1.185  --     +0.658
Trunk, tree builder from the root               1.875  1.997   0.231  1.843  0.660-1.119  54.3%  +0.643
Levels, late taps lifted first                  1.928  2.012   0.178  1.940  0.736-1.148  --     +0.650
Same, SRAM allowance and port branch (90a54ef)  1.935  2.018   0.178  1.797  0.619-0.925  54.5%  +0.652
Same, buf_8 on short nets (e9e4663)             1.941  2.088   0.277  1.823  0.623-0.942  53.6%  +0.717
==============================================  =====  ======  =====  =====  ===========  =====  =======

Figures are in ns at the slow corner. Mean, latest and skew are over
register clock pins, port is the latest result or interrupt register.
Utilization was not read where a dash stands.

The pin alone took 0.61 ns off the mean. The tree builder over the whole
die then stays near 0.22 ns of skew, because it balances the gated
branches coarsely. A top level of the flow's own brings the arms within
0.03 to 0.06 ns of each other, but costs about 0.2 ns of mean against
the tree builder's top levels: below each tap the tree builder starts its
own tree of five to six levels again. Padding every tap to the latest
made the registers later still; lifting a late tap one level instead
brought the mean under 2.0 ns with 0.178 ns of skew.

Three trials at the tree stage, judged on its estimate, settled the
settings of the top level: eight taps in three levels of two or in levels
of four and two came 0.15 to 0.18 ns later than four taps, a repeater in
the trunk made the root 0.11 ns later, and SRAM buffers placed midway
between their net's driver and the macro loaded the arms enough to add
0.12 to 0.30 ns to the registers' mean (placed at a fifth of the way,
0.02 to 0.04 ns).

The SRAM branches hung on nets of the top level came out of routing 0.19
to 0.28 ns earlier than estimated (lane 2's banks, in three layouts),
against a few ps on the tree builder's nets, and lane 2's ``bank_a`` led
by 1.148 to 1.185 ns. The taps now take such a branch as 0.22 ns earlier
than its estimate (``clock_arm_offset``), and every lead lies within the
band.

The trees built tap by tap take buf_16 for nearly every buffer, even
with buf_8 alone in the tree builder's list: 102,000 um2 of tree against
61,000 um2 for one tree over the die, and 54.5% routed utilization
against the 52 to 54% window. Barring buf_16 from the tree builder made
the registers 0.19 ns later at the tree stage. Giving buf_8 to the 1,416
buffers on nets of at most 100 um brought utilization to 53.6% but the
routed skew to 0.277 ns. Utilization is a fixed target, so that layout is
the one signed off, and the skew target stays open
(``l4_clock_skew``), with 0.178 ns as the best figure reached.

6. Port registers
-----------------

Design review C3 puts sign-off's port-register check first: the branch
leads the routed mean by at most 0.15 ns, with the 34 registers within
about 0.05 ns of each other, so 1.788 ns can be reached only with a
routed mean under about 1.94 ns.

===========================================  ===============  ===========
Branch                                       Port registers   Spread
===========================================  ===============  ===========
A buffer per group, each on its own net      1.386-1.725 ns   0.339 ns
Every group's buffer on one net              1.718-1.891 ns   0.173 ns
One branch buffer, groups below it           1.718-1.797 ns   0.079 ns
Same, with the signed-off cells (e9e4663)    1.801-1.823 ns   0.022 ns
===========================================  ===============  ===========

The first held the latest register under 1.788 ns only by leading others
by 0.54 ns, beyond sign-off's port-register limit of 0.5 ns. With a
routed mean of 1.941 ns and a lead of 0.15 ns the branch lands at
1.79 ns, and the target stays open (``l4_port_flop_insertion``).
Sign-off reads a port-register skew of 0.158 ns (0.301 ns at ce8c37b).

7. Before and after
-------------------

The layout of release 1.3 (ce8c37b) and the one signed off at e9e4663
compare as follows. Clock figures come from ``make l4-clock`` and
``make l4-clock-levels``, slack, power, cells and utilization from
sign-off (``runs/signoff_l4.txt``, ``runs/l4_compare.rst``) and from
``make l4-check-final``.

====================================  =======================  =======================
Figure                                ce8c37b                  e9e4663
====================================  =======================  =======================
Clock pin                             x 59.5 um                x 1,632.0 um
Root output, routed                   --                       0.365 ns
Arm spread, routed                    --                       0.045 ns
Mean insertion, slow / fast           2.338/1.027              1.941/0.846
Latest register, slow                 2.561 ns                 2.088 ns
Skew, slow / fast                     0.412/0.177              0.277/0.112
Port registers, slow                  2.019-2.377              1.801-1.823
Port registers, fast                  0.897-1.049              0.778-0.788
SRAM leads, slow                      0.782-0.937              0.623-0.942
Hold buffers on SRAM inputs           570                      678
Sign-off mean arrival, slow           2.513 ns                 2.079 ns
Sign-off spread, slow                 0.520 ns                 0.340 ns
Setup func, slow / typ / fast         +0.565/+1.673/+2.146     +0.892/+1.737/+2.175
Setup shift, slow / typ / fast        +27.267/+28.304/+28.820  +26.933/+28.092/+28.726
Hold, slow / typ / fast (both modes)  +0.257/+0.167/+0.106     +0.211/+0.173/+0.093
TNS, every mode and corner            0                        0
Power, typical, workload              31.27 mW                 33.46 mW
Clock-tree buffers                    9.81 mW                  11.35 mW
Clock gates                           0.27 mW                  0.76 mW
SRAM clock lead                       0.36 mW                  0.46 mW
Clock gates in the netlist            109                      287
Synthesized cells                     76,632                   77,138
Placed cells                          95,065                   95,596
Utilization, routed                   52.9%                    53.6%
====================================  =======================  =======================

Power by class and the tree's buffers by level, side by side, stand in
``runs/power_l4_clock.rst`` (``make l4-power-clock``). The deepest
buffer from the port moved from level 15 to level 12. The clock network
costs 1.54 mW more in buffers and 0.49 mW more in gates, and power stays
within the 36.0 mW goal.

8. Worst paths
--------------

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner, from sign-off's timing reports, a few lines
each. At ce8c37b:

::

    func setup, slow: u_bridge.bus_addr[5] -> u_bridge.ack_rdata[7], slack +0.565 ns
        launch clock pin 2.600 ns, capture clock pin 9.629 - 7.234 = 2.395 ns
        1   76.1094    1.0833    1.1993    8.3296 v _124197_/Y (sg13g2_nand3_1)
    shift setup, slow: scan_in[4] -> u_result.skid_data[15], slack +27.267 ns
    hold, fast: u_capture.dw1_data[14] -> u_capture.cap_dw1.u_macro, slack +0.106 ns
        launch clock pin 1.055 ns, SRAM clock pin 0.727 ns

At e9e4663:

::

    func setup, slow: u_capture.cap_mid1.u_macro -> u_capture.cap_mid1.rdata_low[8], slack +0.892 ns
        SRAM clock pin 1.134 ns, capture clock pin 9.119 - 7.234 = 1.885 ns
        1    6.3797    0.0712    5.5757    6.7091 ^ u_capture.cap_mid1.u_macro/A_DOUT[8]
    shift setup, slow: scan_in[5] -> u_result.g_sum[0].rscp_sum1[17], slack +26.933 ns
    hold, fast: spare_055_sdfrbpq0 -> u_estimator.g_lane[1].u_lane.sum[12] (scan input), slack +0.093 ns
        launch clock pin 0.839 ns, capture clock pin 1.004 ns

The bridge path of ce8c37b is no longer the worst. Its ``nand3_1`` stage,
which drove 76 fF at 1.08 ns of slew, is repaired to 0.195 ns, and the
flow's own timing of the routed layout reads +2.243 ns on it, although
its capture clock (1.736 ns, behind ``u_answer_gate``) now comes 0.345 ns
before its launch clock (2.081 ns, behind ``u_payload_gate_address``).
The worst setup path is the read of ``cap_mid1``, whose macro is clocked
at its planned lead.

9. Open
-------

- Skew: 0.277 ns over register clock pins against 0.20 ns
  (``l4_clock_skew``). The arms agree within 0.045 ns; the spread lies
  inside the taps, where the tree builder balances gated and free
  branches, and grew with the smaller cells that hold utilization.
- Port registers: 1.823 ns against 1.788 ns (``l4_port_flop_insertion``),
  at the lead that sign-off's port-register check allows.
- Hold buffers on SRAM inputs rose from 570 to 678.
- 35 of the 287 gates still drive registers spread over more than 600 um
  (``runs/l4_gate_spans.rst``).
