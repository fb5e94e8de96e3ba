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

Sections 4 to 8 describe the tree of release 1.4, signed off at
e9e4663. Its successor, the tree from the pin, follows from section 9
on. The tree of the layout signed off at ce8c37b reached its registers at a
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

The figures of each level after the tree stage and its repair
(estimated wires) and on the routed layout (extracted wires) were read
at the slow corner by ``make l4-clock-levels``, a target of release
1.4's script. It went with ``flow/l4/clock_levels.tcl`` at 4d500f0,
since the tree from the pin has no levels of its own, and ``make
l4-clock-sinks`` reads that tree instead (section 11). The figures are
listed in the following table.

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

Every attempt below was built by ``make l4-final`` (about two minutes)
and read with ``make l4-clock``, and setup is the flow's own slack of the
final stage at the slow corner. The rows do not share one netlist. The
first is release 1.3's layout (109 gates, its own placement), the second
the netlist without the gate split (109 gates, 33861c7), and the others
the netlist with ``l4/15_clock_gate_split.patch`` (287 gates). The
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
from ``make l4-clock-levels`` of release 1.4's script, slack, power, cells and utilization from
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

9. Clock tree from the pin
--------------------------

The tree of release 1.4 spent 0.13 to 0.2 ns of mean on its designed top
level and put delay cells on all 34 result and interrupt paths, because
its port registers led the register mean. Its successor lets the tree
builder run over the whole die from ``clk_core``'s pin and closes the
remaining spread at its causes. It is built by ``flow/l4/cts.tcl``,
``flow/l4/route.tcl`` and ``flow/l4/settings.tcl`` at 4d500f0 in the
following steps.

1. Port buffers. A buffer on each switching port, as in A0, kept from
   timing repair.
2. Gates. Every clock gate is moved to the centre of its registers, and
   detailed placement legalizes the move.
3. Reset and scan enable. Both trees are rebuilt after the gates have
   moved, so each test-enable pin is reached where its gate now stands.
4. SRAM clock pins. They leave ``clk_core`` while the tree is built, so
   that the tree builder does not balance them with the registers.
5. Tree. The tree builder builds ``clk_core`` over the whole die from
   its pin in row N1's east gap, with buf_8 and buf_16
   (``clock_tree_cells``), a buf_16 root (``clock_root_cell``), clusters
   of 8 (``clock_leaf_fanout``), B0's skew limit of 0.25 ns and no wider
   rule on its upper levels (``-apply_ndr none``).
6. SRAM branches. For each of the 16 macros a buf_4 (``sram_tap_cell``)
   is placed on the tree net whose arrival comes nearest the registers'
   mean less 0.80 ns, at the net's pin nearest the macro, within 1,000 um
   (``sram_tap_reach``) and on nets of at most 7 loads. It drives a
   buf_4, buf_8 or buf_16 placed a fifth of the way towards the macro
   (``clock_hang_share``). The taps are chosen again in four rounds, the
   buffers are sized, and a branch still early takes up to four buf_2
   delay buffers (``sram_delay_cell``, ``sram_delay_limit``). Two are
   used, on lane 3's ``bank_a`` (``bank6``).
7. Port registers. The 34 result and interrupt registers stay where the
   tree builder put them when their earliest and latest lie within
   0.05 ns of the registers' mean (``port_flop_tolerance``). Otherwise a
   branch of 8 groups below one branch buffer is hung on the net nearest
   the target, with delay buffers and root sizing, and it can move them
   later as well as earlier. In the released layout the branch is not
   built, since the tree stage puts them at 1.86 to 1.89 ns against a
   mean of 1.878 ns.
8. Output paths. The 70 nets from each port register's output through
   its port buffer to the pin are kept from hold repair. The outputs'
   minimum delay of 0.0 ns is counted from the register mean, so
   registers at the mean meet it with their own cells, whereas the
   flow's hold margin of 0.10 ns at the tree and global-route stages
   added delay cells to these paths otherwise.
9. Fanout, legal placement and reports, as in B0. Slew and capacitance
   on the test-enable nets are read after the tree stage.
10. Early leaves. On the extracted wires of the routed layout, each leaf
    buffer whose registers lead the latest by more than 0.16 ns
    (``clock_leaf_window``) takes the smaller cell of
    ``clock_leaf_cells`` (buf_4, buf_8, buf_16) that brings its earliest
    register nearest that window without passing the latest, and the
    changed nets are routed again (``flow/l4/route.tcl``).

The logs of ``make l4-final`` at 4d500f0 give the following lines for
steps 9 and 10::

    test enables: 287 gate pins on 248 scan-enable nets, slew at most 0.129 ns, net capacitance at most 0.0362 pF
    early leaves: latest register 1.847 ns, window from 1.687 ns, 6 of 1642 leaves resized

The leaf step routed 6 cells and 8 nets again with 0 router markers, and
took the skew from 0.205 to 0.192 ns. ``make l4-clock-sinks`` reads the
routed tree register by register, with each register's gate, leaf
buffer and level, and its routed arrival beside the tree stage's
estimate. ``make l4-port-paths`` lists the cells on each result and
interrupt path, the hold cells among them and the clock-to-output into
20 fF at the slow and fast corners.

10. Attempts of the tree from the pin
-------------------------------------

Every attempt was built by ``make l4-final`` and read with ``make
l4-clock``, and from s2 on with ``make l4-port-paths``, at the slow
corner on the routed layout. Netlist 287 is L4's RTL with
``l4/15_clock_gate_split.patch`` (release 1.4), and 109 the RTL without
it (release 1.3). Each netlist was laid out from its own placement,
made by ``make l4-place`` in its own build folder. Setup and hold are
the flow's own figures of its final stage, setup at the slow corner and
hold at the fast one. The attempts are listed in the following table,
in which hold cells are the delay cells that hold repair put on the 34
output paths and the paths that carry them, and C2O is the latest
clock-to-output.

====  ===  =====  ======  =====  ===========  ===========  =====  ======  ======  ==========  =====  ==============================================
Run   Net  Mean   Latest  Skew   Port         SRAM leads   Util.  Setup   Hold    Hold cells  C2O    Change
====  ===  =====  ======  =====  ===========  ===========  =====  ======  ======  ==========  =====  ==============================================
s1    287  1.815  1.988   0.348  1.512-1.536  0.382-1.039  53.2%  +0.801  +0.086  --          --     tree builder from the pin, gates moved first,
                                                                                                     SRAM taps midway as in A0, port branch in
                                                                                                     rounds
n1    109  1.863  2.163   0.421  1.800-1.848  0.722-0.958  52.4%  +0.647  +0.092  --          --     as s1
s2    287  1.785  1.921   0.276  1.751-1.802  0.414-1.005  53.0%  +0.655  +0.097  32/28       2.869  hung buffers a fifth of the way, port stage
                                                                                                     both ways
n2    109  1.830  2.000   0.295  1.747-1.771  0.789-1.033  52.5%  +0.686  +0.093  --          --     as s2
s3    287  1.813  1.937   0.268  1.798-1.848  0.579-1.127  53.1%  +0.821  +0.094  37/34       3.058  no wider rule (``-apply_ndr none``), taps at
                                                                                                     the net's nearest pin, port buffer to pin
                                                                                                     nets kept from repair
n3    109  1.832  1.947   0.232  1.773-1.778  0.765-0.890  52.6%  +0.798  +0.093  56/33       3.091  as s3
s4    287  1.744  1.842   0.201  1.704-1.755  0.392-0.426  52.9%  +0.676  +0.099  52-56/33    2.932  SRAM pins on a tree of their own, hung where
                                                                                                     the registers' tree first branches
s5    287  1.762  1.855   0.185  1.725-1.776  0.456-1.042  53.0%  +0.651  +0.061  0/0         2.938  SRAM branch of a buf_2 at the tap and a sized
                                                                                                     buffer midway, whole output paths kept
s6    287  1.755  1.841   0.180  1.725-1.778  0.506-0.897  53.0%  +0.709  +0.066  0/0         2.956  sized buffer a fifth of the way
s7    287  1.756  1.850   0.194  1.724-1.775  0.493-0.915  53.0%  +0.687  +0.064  0/0         2.955  buf_4 at the tap
n7    109  1.817  1.933   0.216  1.749-1.777  0.770-0.911  52.5%  +0.820  +0.023  0/0         2.971  as s7
s8    287  1.760  1.852   0.204  1.729-1.781  0.746-1.111  53.0%  +0.664  +0.053  0/0         2.934  tap reach 1,000 um (``bank6``)
s9    287  1.760  1.852   0.204  1.729-1.781  0.746-1.111  53.0%  +0.664  +0.053  0/0         2.934  clock wires estimated on Metal5 and Metal4,
                                                                                                     identical to s8
s10   287  1.830  1.963   0.222  1.784-1.861  0.635-0.852  53.0%  +0.642  +0.094  0/0         2.852  tree estimated from the extraction rules,
                                                                                                     dropped
s11   287  1.755  1.847   0.205  1.717-1.767  0.741-0.920  53.1%  +0.691  +0.054  0/0         3.001  delay buffers on SRAM branches still early
s12   287  1.755  1.847   0.192  1.717-1.767  0.741-0.920  53.1%  +0.691  +0.054  0/0         3.001  early leaves resized on the routed layout
                                                                                                     (released, 4d500f0)
n12   109  1.824  1.989   0.250  1.773-1.794  0.782-0.923  52.3%  +0.533  +0.046  0/0         2.936  the script of s12
====  ===  =====  ======  =====  ===========  ===========  =====  ======  ======  ==========  =====  ==============================================

Figures are in ns. Mean, latest and skew are over register clock pins,
port is the earliest and latest result or interrupt register, and a dash
stands where a figure was not read. The targets are a skew of at most
0.20 ns, a mean of at most 2.0 ns, port registers at most 1.788 ns and
SRAM leads of 0.55 to 1.05 ns. s12 is the only attempt that meets all
four. At the fast corner s12 reads registers at 0.733 to 0.817 ns, mean
0.767 ns and skew 0.083 ns (0.085 ns before the leaf step), and port
registers at 0.737 to 0.760 ns.

11. Sink-by-sink reading
------------------------

The first attempt read the registers at 1.512 to 1.988 ns routed. The
earliest were the 34 port registers on the port branch (1.51 to
1.53 ns), whose rounds oscillated between a net 0.3 ns early and one
0.3 ns late. The latest were the capture write gates' registers
(``mid1_low``, address), the bridge's answer gate and ``cap_mid1``'s
read gate (1.97 to 1.99 ns). The tree builder's own skew was 0.114 ns
(1,808 to 1,922 ps by its own report), but the register spread at the tree
stage rose from 0.114 ns after the tree to 0.456 ns once the SRAM taps
and the port branch were hung. Routed arrivals came 0.090 to 0.227 ns
earlier than the tree stage's estimate. Three causes were found.

1. SRAM taps load the upper nets. On the tree stage of s3, with the 16
   SRAM buffers and the port branch disconnected, the registers read
   1.808 to 1.931 ns, mean 1.854 ns, and the region means lay within
   1.848 to 1.870 ns. With them connected the registers read 1.847 to
   2.047 ns, mean 1.935 ns, and the region means 1.884 to 1.979 ns, the
   north later. The taps added 0.08 ns of mean and about 0.1 ns from
   region to region.
2. Routing gains grow with distance from the pin. Routed less estimated
   arrival by Manhattan distance from the pin (s2) is -0.109 ns within
   400 um, -0.104, -0.118, -0.127, -0.132 and -0.139 ns in the next
   bands of 400 um, -0.159 ns at 2,400 to 2,800 um and -0.163 ns at
   2,800 to 3,200 um. Without the wider rule (s3) it runs from -0.099 ns
   near to -0.177 ns far, the same trend, so the rule is not the cause.
   Clock nets over 400 um routed 67.5 mm on Metal5, 41.4 mm on Metal4
   and 1.4 mm below (DEF of s8). SRAM branches with long wires came
   0.28 to 0.35 ns earlier than estimated (lane 0's banks, lane 3's
   ``bank_b``), short ones 0.11 to 0.14 ns (s8).
3. Port registers leading the mean draw hold cells. Hold repair against
   the outputs' zero minimum delay put 32 delay cells on 28 of the 34
   paths in s2 (clock-to-output 2.869 ns). Keeping only the nets from
   port buffer to pin moved them onto the register output nets (s3, 37
   cells on 34 paths; s4, 52 to 56 on 33). Keeping the whole path from
   the register's output to the pin left none from s5 on.

The released layout (s12, ``make l4-clock-sinks`` at 4d500f0) reads the
registers at 1.656 to 1.847 ns, mean 1.755 ns, skew 0.192 ns. The tree
stage estimated a mean of 1.878 ns and a skew of 0.117 ns, and routed
arrivals came 0.069 to 0.217 ns earlier, 0.122 ns on average. The
earliest and latest registers are listed in the following table.

=========================  ==========================================  ===============  ===========  ===========
Leaf or gate               Registers                                   Cell, level      Routed (ns)  Tree (ns)
=========================  ==========================================  ===============  ===========  ===========
``clkbuf_leaf_107``        spares 140 and 162 and lane 0's             buf_8, 10        1.656        1.870-1.873
                           ``bank_b.read_done``, south-west, ungated
``clkbuf_leaf_108``        spares 050, 075, 078 and 219, west,         buf_8, 10        1.662-1.663  1.841-1.845
                           ungated
``clkbuf_leaf_103``, 104   spares 130, 152, 154 and 220, south-west,   buf_4 (resized)  1.680-1.681  1.848-1.853
                           ungated                                     10
``u_write_gate_dw1_low``   capture ``dw1_low`` write registers         --               1.809-1.820  1.931
``u_answer_gate``          bridge answer registers                     --               1.813-1.829  1.911
``g_code[2].u_code_gate``  register file code registers                --               1.814-1.817  1.906
``u_write_gate_mid0_low``  24 registers of ``u_capture``'s             buf_8, 10        1.839-1.847  1.928-1.939
                           ``mid0_data_low`` below
                           ``clkbuf_leaf_0__001141_`` to
                           ``clkbuf_leaf_2__001141_``
=========================  ==========================================  ===============  ===========  ===========

The tree figure of a gate's row is its registers' mean estimate. The
early end is the ungated spare flops in the south-west corner, whose
leaves came out of routing about 0.2 ns earlier than estimated. The
leaf step resized ``clkbuf_leaf_103`` and ``104`` to buf_4, which
brought them to 1.680 ns. The late end is the 24 registers of
``u_write_gate_mid0_low``, whose group spans 598 um. The 563 ungated
registers average 1.735 ns (earliest 1.656 ns) against about 1.756 ns
for gated ones. By depth, the 424 registers 8 buffers from the pin
average 1.769 ns, the 9,655 at 9 buffers 1.756 ns and the 568 at 10
buffers 1.740 ns.

12. Fixes
---------

Each cause was fixed in the next attempt, and each fix was kept only if
its routed figures were no worse. The fixes with their figures before
and after are listed in the following table.

========  ====================================  ===================================  ===================================
Runs      Fix                                   Before                               After
========  ====================================  ===================================  ===================================
s1, s2    port stage steered by earliest and    ports 1.512-1.536 ns, skew 0.348 ns  ports 1.751-1.802 ns, skew 0.276 ns
          latest, hung buffers a fifth of the
          way
s2, s3    no wider rule on upper levels         skew 0.276 ns, setup +0.655 ns       skew 0.268 ns, setup +0.821 ns
s4, s5    whole output paths kept from hold     52-56 cells on 33 paths, C2O         0 cells, C2O 2.938 ns
          repair                                2.932 ns
s3, s5    SRAM branch of a small tap buffer     skew 0.268 ns, leads 0.579-1.127 ns  skew 0.185 ns, leads 0.456-1.042 ns
          and a sized buffer
s5, s6    sized buffer a fifth of the way       skew 0.185 ns, leads 0.456-1.042 ns  skew 0.180 ns, leads 0.506-0.897 ns
s6, s7    buf_4 at the tap                      leads 0.506-0.897 ns                 leads 0.493-0.915 ns
s7, s8    tap reach 1,000 um                    leads 0.493-0.915 ns                 leads 0.746-1.111 ns
s8, s11   delay buffers on early SRAM branches  leads 0.746-1.111 ns, skew 0.204 ns  leads 0.741-0.920 ns, skew 0.205 ns
s11, s12  early leaves resized after routing    skew 0.205 ns                        skew 0.192 ns, mean 1.755 ns
========  ====================================  ===================================  ===================================

An SRAM tree of its own (s4) took the SRAM loads off the registers' tree
and gave a skew of 0.201 ns, but it hangs where the registers' tree first
branches, which is too late for the band. The tree stage read the SRAM
pins at 1.321 to 1.341 ns against a mean of 1.872 ns, a lead of 0.53 to
0.55 ns, and routing left 0.392 to 0.426 ns, so it was dropped. The
buf_4 at the tap loads the tree about as much as two registers, and a
buf_2 there drove the sized buffer too slowly for the banks farthest
from early nets. ``bank6`` lies 990 um from the nearest early enough net,
since the tree's early levels run from the die's centre, so the reach
went from 900 to 1,000 um, and the delay buffers then brought the latest
lead back into its band.

13. Gate split
--------------

Both netlists were laid out with the script of every attempt that ran
on both. The split is kept: at the released script it gives 0.058 ns
less skew, 0.069 ns less mean and a latest port register within target,
where the netlist without it misses 1.788 ns, and 0.158 ns more setup
at the flow's final stage. It costs 0.8 points of utilization, which
stay within the window. The
figures at the same script are listed in the following table.

===============================  ===================  ===================
Figure                           287 gates (s12)      109 gates (n12)
===============================  ===================  ===================
Mean, latest, slow               1.755, 1.847 ns      1.824, 1.989 ns
Skew, slow                       0.192 ns             0.250 ns
Port registers, slow             1.717-1.767 ns       1.773-1.794 ns
SRAM leads, slow                 0.741-0.920 ns       0.782-0.923 ns
Leaves resized after routing     6 of 1,642           660 of 1,477
Setup slow, hold fast            +0.691, +0.054 ns    +0.533, +0.046 ns
Hold cells on output paths       0                    0
Clock-to-output, latest, slow    3.001 ns             2.936 ns
Utilization, routed              53.1%                52.3%
===============================  ===================  ===================

Earlier pairs agree: s7 against n7 read 0.194 against 0.216 ns of skew
and 1.756 against 1.817 ns of mean. The split's RTL is release 1.4's,
with ``l4/15_clock_gate_split.patch`` unchanged since f1df901, and its
checks pass on it: ``make l4-compare`` 13 of 13 runs with A1's lines and
the derived cycle counts, ``make l4-gate-open`` 26 of 26 held-open
enables caught, ``make l4-xcheck`` 0 cycles with an unknown control and
0 unknown macro pins in workload and core_reset. On the released layout
``make l4-eq-place`` and ``make l4-eq`` give EQUIVALENT, and ``make
l4-gate-spans`` finds 35 of 287 gates over 600 um. Sign-off at afca03a
passes ``equiv``, with 99.62% of lines and 98.50% of branches covered
and 28 of 30 mutants caught (17 of 20 in control). Its survivors are 10
(``rscp_order.v`` line 167), 21 (``rscp_ahb_slave.v`` line 134), 99
(``rscp_seq.v`` line 119), 102 (``rscp_regs.v`` line 326) and 104
(``rscp_capture.v`` line 160).

14. Before and after
--------------------

The layouts of release 1.3 (ce8c37b), release 1.4 (e9e4663) and the
tree from the pin (4d500f0) compare as listed in the following table.
The clock figures come from ``make l4-clock``, the port paths from
``make l4-port-paths`` (4d500f0) and from the timing models of the views
(ce8c37b, e9e4663, ``doc/integration.rst`` section 11), slack and the
sign-off clock figures from each recorded sign-off (``runs/signoff_l4.txt``
of afca03a, ``git show 9002961:runs/signoff_l4.txt`` for e9e4663),
power and tree area from ``make l4-power-clock`` (344b27e), and cells and
utilization from ``make l4-check-routed`` and ``make l4-check-final``.

=====================================  =======================  =======================  =======================
Figure                                 ce8c37b                  e9e4663                  4d500f0
=====================================  =======================  =======================  =======================
Mean insertion, slow / fast            2.338/1.027              1.941/0.846              1.755/0.767
Latest register, slow                  2.561 ns                 2.088 ns                 1.847 ns
Skew, slow / fast                      0.412/0.177              0.277/0.112              0.192/0.083
Port registers, slow                   2.019-2.377              1.801-1.823              1.717-1.767
Port registers, fast                   0.897-1.049              0.778-0.788              0.737-0.760
SRAM leads, slow                       0.782-0.937              0.623-0.942              0.741-0.920
Hold buffers on SRAM inputs            570                      678                      757
Hold cells on the 34 output paths      2                        1 or 2 on every path     0
Clock-to-output, latest, slow          3.152 ns                 3.525 ns                 3.001 ns
Sign-off mean arrival, slow            2.513 ns                 2.079 ns                 1.867 ns
Sign-off port-register skew, slow      0.301 ns                 0.158 ns                 0.066 ns
Setup func, slow / typ / fast          +0.565/+1.673/+2.146     +0.892/+1.737/+2.175     +0.677/+1.786/+2.203
Setup shift, slow / typ / fast         +27.267/+28.304/+28.820  +26.933/+28.092/+28.726  +27.475/+28.387/+28.896
Hold, slow / typ / fast (both modes)   +0.257/+0.167/+0.106     +0.211/+0.173/+0.093     +0.291/+0.191/+0.107
Power, typical, workload               31.27 mW                 33.46 mW                 32.67 mW
Clock-tree buffers                     9.81 mW                  11.35 mW                 10.38 mW
Clock gates                            0.27 mW                  0.76 mW                  0.77 mW
SRAM clock lead                        0.36 mW                  0.46 mW                  0.67 mW
Hold buffers                           0.11 mW                  0.15 mW                  0.12 mW
Setup repair                           1.29 mW                  1.31 mW                  1.34 mW
Clock-tree buffer area                 54,278 um2               71,756 um2               60,398 um2
Clock gates in the netlist             109                      287                      287
Placed cells                           95,065                   95,596                   95,312
Cell area, sign-off                    1.527 mm2                1.546 mm2                1.531 mm2
Wire length, sign-off                  5.500 m                  5.638 m                  5.539 m
Utilization, routed                    52.9%                    53.6%                    53.1%
=====================================  =======================  =======================  =======================

Clock figures are in ns. The SRAM clock lead of 4d500f0 counts its 34
buffers, the 16 branch buffers and the 18 tap and delay buffers, which
is why it rose by 0.21 mW. The tree-buffer area leaves them out. The
clock-to-output of 4d500f0 is the flow's own into 20 fF, those of the
releases come from their views' timing models, so the rows compare
closely but not exactly. Sign-off reads ``clk_core`` at a mean of 1.867,
1.193 and 0.806 ns at the slow, typical and fast corners, and
``clk_fabric`` at 0.893, 0.582 and 0.400 ns. Its port-register skew is
taken over the 182 ``clk_core`` registers reached from ports, input side
included (earliest ``u_capture.g_input[1].chip[12]`` at 1.801 ns), and
reads 0.044 and 0.036 ns at the typical and fast corners, and 0.059,
0.046 and 0.033 ns on the 96 ``clk_fabric`` registers. Its own skew
figure for ``clk_core`` is 0.176 ns.

15. Worst paths of the tree from the pin
----------------------------------------

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner, from the timing reports of the sign-off at
afca03a, are the following:

::

    func setup, slow: u_corr.g_pick[3].pick[3] -> u_corr.g_energy_in[0].value[16], slack +0.677 ns
        launch clock pin 1.898 ns (u_line_gate), capture clock pin 9.089 - 7.234 = 1.855 ns (u_energy_in_gate)
        1   87.3194    1.1626    0.9489    5.5314 ^ _089535_/Y (sg13g2_a22oi_1)
    shift setup, slow: u_order.cell_peak[152] -> scan_out[2], slack +27.475 ns
    hold, fast: spare_223_sdfrbpq1 -> u_ahb.req_wdata[8] (scan input, clk_fabric), slack +0.107 ns
        launch clock pin 0.348 ns, capture clock pin 0.422 ns
    hold, fast, clk_core: spare_131_sdfrbpq1 -> u_corr.g_offset[14].g_component[0].accumulator[18], slack +0.115 ns

The read of ``cap_mid1``, the worst path of e9e4663, is no longer the
worst. The new worst path runs through eight repair buffers and an
``a22oi_1`` that drives 87 fF at 1.16 ns of slew, and it launches
0.043 ns after it captures. The worst hold paths are scan paths from
spare flops.

16. Not met or not checked
--------------------------

- The leaf step is weak where the late end is an outlier. On the netlist
  without the split (n12) the latest register lies 0.16 ns past the
  mean, so the step resized 660 of 1,477 leaves and the skew rose from
  about 0.216 to 0.250 ns. It serves a few early leaves, not a late
  group.
- The tree estimated from the extraction rules (s10) made the registers
  later and the skew worse at the same script (1.830 ns, 0.222 ns), and
  was dropped. The call of that estimate left ``flow/l4/cts.tcl`` at
  99f17a2, with ``make l4-final`` rebuilding the DEF byte for byte, so
  the released script no longer calls it.
- Estimating clock wires on Metal5 and Metal4 (s9) had no effect, since
  the tool prices clock nets by its own layer forecast.
- Hold buffers on SRAM inputs rose to 757, against 678 in release 1.4
  and 570 in release 1.3. The leads of 0.741 to 0.920 ns are within
  band, and the count was not traced to a cause.
- ``u_write_gate_mid0_low``'s group spans 598 um and holds the latest
  registers. No RTL regrouping was tried, since patch 15 stays as
  released.
- The sign-off of the netlist without the split was not run. Its
  figures are the flow's own.
- The clock-to-output of the released layout was read from the views'
  timing models (``make views-l4``, 20 fF): 2.223 to 2.841 ns over the
  34 outputs at the slow corner, ``irq`` 2.841 ns (integration notes
  section 11.6). ``make l4-port-paths`` times the layout with sign-off's
  clock driver and reads 0.16 to 0.20 ns more (``irq`` 3.001 ns).

17. Open
--------

The skew and port-register targets that release 1.4 left open
(``l4_clock_skew``, ``l4_port_flop_insertion``) are met by 4d500f0 and
were removed from ``signoff/pending`` at afca03a. Release 1.4's levels
and its ``make l4-clock-levels`` are gone. The following items remain
open:

- 35 of the 287 gates still drive registers spread over more than
  600 um on the new placement (``runs/l4_gate_spans.rst``).
- Hold buffers on SRAM inputs, 757 against 570 in release 1.3.
- Setup at sign-off, +0.677 ns, is below release 1.4's +0.892 ns. It
  keeps 0.177 ns over the 0.5 ns that a metal-only change needs.
