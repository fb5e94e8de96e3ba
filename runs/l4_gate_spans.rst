Clock gates of L4 and the span of their registers
=================================================

1. Placement of commit ce8c37b
------------------------------

The layout signed off at commit ce8c37b has 109 clock gates. `make l4-gate-spans`
(flow/l4/gate_spans.tcl, run on that layout's placed stage 3_place) measures the
box of the registers behind each gate. Its span is the box's width plus height,
the wire that the gate's branch must cover. Of the 109 gates, 51 span more than
gate_span_limit (600 um, flow/l4/settings.tcl). These are the deep branches that
the tree builder pads the rest of the tree towards: the four lane gates reach
1,814 to 2,417 um, the capture write gate 2,103 um and the correlator pass gate
2,264 um.

The gates over the limit, by kind:

================================================  =====  ================
Gate                                              Count  Span (um)
================================================  =====  ================
``u_estimator.g_lane[k].u_lane.u_clock_gate``         4  1,814 to 2,417
``u_corr.u_pass_gate``                                1  2,264
``u_capture.u_write_gate``                            1  2,103
``u_corr.g_offset[k].u_offset_gate``                 16  1,339 to 1,929
``u_corr.g_group[k].u_broadcast_gate``                4  1,206 to 1,719
``u_corr.u_read_gate``                                1  1,669
``u_corr.u_energy_in_gate``                           1  1,589
``u_estimator.g_lane[k].u_lane.u_square_gate``        4  932 to 1,450
``u_bridge.u_payload_gate``                           1  1,400
``u_capture.cap_*.u_read_gate``                       4  780 to 1,193
``u_capture.u_input_gate``                            1  1,036
``u_estimator.u_ctrl.u_ctrl_gate``                    1  958
``u_corr.u_energy.u_*_gate``                          3  845 to 892
``u_regs.u_access_gate``                              1  809
``u_estimator.g_lane[k].u_lane.bank_*``               5  623 to 748
``u_estimator.u_spectra.spec*.u_read_gate``           3  632 to 724
``u_estimator.g_lane[3].u_lane.u_sum_gate``           1  621
================================================  =====  ================

The registers behind each of these gates, taken register by register, show
groups that follow the RTL's structure. A lane gate drives the butterfly and
bank-side registers beside the lane's banks, the complex multiplier farther
along the street and the tap registers in the band. A correlator offset gate
drives eight accumulator components, which lie in four clusters, one for each
pair of components. Lines of the report for lane 0 and offset 5:

::

    # clock gates of stage 3_place, span = width + height of their sinks' box (um)
    gate                                                        sinks    x_min    y_min    x_max    y_max   width  height    span   gate_x   gate_y  flag
    u_estimator.g_lane[0].u_lane.u_clock_gate.u_cell              523    189.4     43.5   1771.9    693.6  1582.6   650.2  2232.7   1748.4    678.5  over
    u_corr.g_offset[5].u_offset_gate.u_cell                       152      8.4   1033.8   1381.7   1589.5  1373.3   555.7  1928.9   1351.0    977.1  over

::

    gate u_corr.g_offset[5].u_offset_gate.u_cell
      u_corr.g_offset[5].g_component[0].accumulator                            19  x    68.9   249.9   375.1  y  1498.8  1547.7  1581.9
      u_corr.g_offset[5].g_component[1].accumulator                            19  x   611.3   828.1  1028.4  y  1083.0  1106.2  1124.5
      u_corr.g_offset[5].g_component[2].accumulator                            19  x     8.4    79.8   126.0  y  1313.5  1408.4  1521.5
      u_corr.g_offset[5].g_component[3].accumulator                            19  x  1063.4  1242.1  1360.1  y  1033.8  1061.1  1090.5
      u_corr.g_offset[5].g_component[4].accumulator                            19  x    76.6   254.9   374.6  y  1476.1  1545.5  1589.5
      u_corr.g_offset[5].g_component[5].accumulator                            19  x   608.9   838.2  1041.8  y  1094.3  1108.6  1124.5
      u_corr.g_offset[5].g_component[6].accumulator                            19  x    22.3   101.1   137.5  y  1324.9  1415.6  1529.0
      u_corr.g_offset[5].g_component[7].accumulator                            19  x  1040.9  1247.5  1381.7  y  1037.6  1067.3  1094.3
    gate u_estimator.g_lane[0].u_lane.u_clock_gate.u_cell
      u_estimator.g_lane[0].u_lane.coef_re                                     12  x   917.5  1052.4  1124.9  y   292.9   325.7   349.6
      u_estimator.g_lane[0].u_lane.delay1_a                                    32  x   206.2   304.0   413.5  y   153.1   194.4   258.9
      u_estimator.g_lane[0].u_lane.stage_a                                     32  x   189.4   292.7   401.0  y   153.1   205.7   274.1
      u_estimator.g_lane[0].u_lane.tap_line                                     4  x  1747.9  1749.2  1750.8  y   531.1   539.6   550.0
      u_estimator.g_lane[0].u_lane.tap_pair_q                                   4  x  1739.8  1757.6  1771.9  y   686.1   689.9   693.6
      u_estimator.g_lane[0].u_lane.u_cmul.p_re                                 29  x   586.3   781.3  1002.5  y   156.9   260.6   364.8

2. Gates split in the RTL
-------------------------

``l4/15_clock_gate_split.patch`` (commit f1df901) writes every gate of
section 1 as several ``rscp_clock_gate`` instances. Each copy takes the
enable and the test enable (``scan_en``) of the gate it replaces and
clocks its own group of registers, so no load condition, reset or edge
changes. A register whose bits go to two groups is held as two registers
(``wr_re_a`` and ``wr_im_a`` for ``wr_data_a``, for example), because the
simulator takes one clock per variable. The groups are listed in the
following table.

========================================  ======  ==============================================
Gate before                               Copies  Groups
========================================  ======  ==============================================
``g_lane[k].u_lane.u_clock_gate``         12      address and real half of the write word of
                                                  each bank, imaginary half of each bank's word,
                                                  butterfly stage, twiddle index, coefficient,
                                                  multiplier real and imaginary parts each cut
                                                  at product weight 14, taps
``g_lane[k].u_lane.u_square_gate``        4       squares of each bank, power of each bank (the
                                                  swap delays with bank B's)
``g_lane[k].u_lane.u_sum_gate``           2       pair sum and accumulator, kept flags
``bank_*.u_read_gate``                    2       real and imaginary halves (all 8 banks)
``cap_*``, ``spec*`` ``u_read_gate``      2       word halves (all 8 single-port macros)
``u_capture.u_input_gate``                4       one per stream
``u_capture.u_write_gate``                9       the four write addresses, each macro's two
                                                  stream halves
``u_corr.u_pass_gate``                    8       counters and slot flags, read requests, lines
                                                  and pick of each group of four offsets,
                                                  readout, peak
``u_corr.u_read_gate``                    8       one per 12-bit component
``u_corr.g_group[g].u_broadcast_gate``    4       component pairs c and c + 4
``u_corr.g_offset[j].u_offset_gate``      4       accumulators of component pairs c and c + 4
``u_corr.u_energy_in_gate``               4       one per 19-bit sum
``u_energy.u_magnitude_gate``             4       one per component, offset with the last
``u_energy.u_product_gate``               3       high, cross and low squares, offset with high
``u_energy.u_sum_gate``                   3       high, cross and low sums, offset with high
``u_ctrl.u_ctrl_gate``                    5       sequencer, issue stage, bank commands with the
                                                  control pipelines, write pipeline, rank with
                                                  the cell and the report to the result unit
``u_regs.u_access_gate``                  3       registers and status, set number, spectra host
                                                  and reply flags
``u_bridge.u_payload_gate``               2       address, write data
========================================  ======  ==============================================

Synthesis (``make l4-synth``) keeps every instantiated gate, because its
script already keeps all clock gate cells, so nothing changed in
``tools/``. The netlist holds 287 gates against 109, with the same 10,309
flops.

The first split, placed with ``make l4-place``, left 29 of 274 gates over
600 um, the largest the correlator's first energy input (1,628 um), its
pass control (1,515 um, with ``active_line`` spread over the array) and
its code lines (1,419 um). The groups were refined once from that
placement: the lines and the pick of each group of four offsets and the
read requests left the pass gate, the magnitudes took one gate per
component, rank, cell and report left the sequencer, the host and reply
flags left the access gate, the capture input went from two antenna
groups to four stream groups and the twiddle index left the coefficient.
The refined patch places with 35 of 287 gates over 600 um. That is more
gates than after the first split, because the new placement moved some
groups that had been short, but the excess over the limit stayed at about
6,600 um in sum and the largest span fell from 1,628 to 1,442 um. The
spans of the new placement against those of section 1 are listed in the
following table by the gate they replace.

==========================  =====  ======  ===========  ==========  ======
Gate before                 Gates  Copies  Largest      Largest     Over
                                           before (um)  after (um)  600 um
==========================  =====  ======  ===========  ==========  ======
lane gates                  4      48      2,417        677         7
lane squares                4      16      1,450        1,120       3
lane sums                   4      8       621          745         2
bank reads                  8      16      748          571         0
spectra reads               4      8       724          449         0
capture reads               4      8       1,193        636         1
capture input               1      4       1,036        513         0
capture write               1      9       2,103        968         3
correlator pass             1      8       2,264        879         4
correlator read             1      8       1,669        404         0
correlator broadcast        4      16      1,719        375         0
correlator offsets          16     64      1,929        986         3
correlator energy input     1      4       1,589        1,056       1
energy stages               3      10      892          964         3
estimator control           1      5       958          602         1
register file access        1      3       809          365         0
bridge payload              1      2       1,400        1,442       2
==========================  =====  ======  ===========  ==========  ======

The mean span over all gates fell from 825 um to 390 um. The 35 gates
still over the limit are of three kinds. Most drive one register whose
bits the placer spreads along the path they serve: the payload address
(bits from x 189 to 1,310 um), an energy input sum, a lane's powers and
the capture write halves. The line groups of the correlator feed all
four clusters of their offsets, so each spans about 850 um. Five gates
that section 1 did not list moved in this placement and now read 600 to
826 um (``u_bridge.u_answer_gate``, ``u_capture.u_window_gate``,
``u_regs.u_cycles_gate`` and two order store gates). No group follows
from the RTL's structure that would shorten these, and the plan allows
one refinement, so they stand for the clock tree. Lines of the report:

::

    gate                                                        sinks    x_min    y_min    x_max    y_max   width  height    span   gate_x   gate_y  flag
    u_bridge.u_payload_gate_address.u_cell                         16    188.9   1343.8   1309.7   1665.1  1120.8   321.3  1442.1    189.8   1634.8  over
    u_corr.g_energy_in[1].u_energy_in_gate.u_cell                  19    194.6    773.0   1190.2    833.5   995.5    60.5  1056.0   1183.0    795.7  over
    u_corr.g_lines[2].u_line_gate.u_cell                           20    591.1    996.0   1383.1   1083.0   792.0    86.9   878.9   1370.6    992.2  over
    gates 287, over 600 um: 35

The checks on the patched RTL and its placement are listed in the
following table. Each ran with ``BUILD=build/split`` on the patch of
commit f1df901, and sign-off's checks on a clone at that commit.

==============================================  ==============================================
Check                                           Result
==============================================  ==============================================
``make l4-compare``                             13 of 13 runs equal to A1's lines and the
                                                derived cycles, and every log, simulated times
                                                included, equal to L4's runs without the patch
``make l4-gate-open``                           26 of 26 enable nets held open fail their own
                                                assertion, which every copy's enable comes from
``make l4-xcheck``                              0 unknown controls and 0 unknown macro pins in
                                                workload and core_reset
``make l4-eq-place``                            EQUIVALENT
``make l4-check``                               passes (A0's pin-side rule names ``clk_core``
                                                alone, which L4's own pin check places)
``make l4-model-test``                          35 tests pass
``signoff run signoff/rscp_l4.toml --only``     lock (3 of 3), design (14 of 14) and bench
                                                (16 of 16) pass
``signoff run signoff/rscp_l4.toml --only``     coverage passes with lines 99.62% (1,308 of
``bench,coverage,mutants``                      1,313) and branches 98.50% (524 of 532),
                                                mutants with 28 of 30 and 17 of 20 in control
==============================================  ==============================================

Sign-off's mutant draw leaves the survivors of L4 without the patch, each
under its own row in ``signoff/pending``: whole-design 10 (the rank table
clear of ``rscp_order.v``, whose rank-table assertion still fails in
``make l4-xcheck`` on a copy with the mutant) and 21 (the slave's raise
term), and control 102 (the total timer) and 104 (the DwPTS last-chip
term). Control survivor 99 is the sort match, whose proof runs out of its
minute on a busy machine. None of them lies in a register group that the
patch moved. Every line and branch that no run reaches lies in code that
the patch leaves as it was.

The RTL before and after the patch was not compared by the equivalence
checker. The netlist of the RTL without the patch, checked against the
patched RTL, ended without a verdict after 9 minutes (12,087 registers
without a partner), as the copies of the layout did before. That the
function is unchanged therefore rests on the bench logs above and on the
placed netlist's equivalence with the patched RTL. The clock tree, its
insertion delay and skew were not built or measured here.

3. Split with the tree from the pin
-----------------------------------

The split is kept for the tree from the pin (run record *Clock tree depth
of derivative L4*, section 13). With the script of 4d500f0 on each
netlist's own placement, the 287 gates give 0.192 ns of skew, a mean of
1.755 ns and 1.767 ns at the latest port register, against 0.250 ns,
1.824 ns and 1.794 ns with the 109 gates of release 1.3, and 53.1%
against 52.3% routed. ``make l4-gate-spans`` on the layout of 4d500f0
(sources of 344b27e) still finds 35 of the 287 gates over 600 um on the
new placement, and the latest registers of the tree sit behind
``u_capture.u_write_gate_mid0_low``, whose group spans 598 um. The patch
stays as released.
