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

=============================================  =====  ================
Gate                                           Count  Span (um)
=============================================  =====  ================
``u_estimator.g_lane[k].u_lane.u_clock_gate``      4  1,814 to 2,417
``u_corr.u_pass_gate``                             1  2,264
``u_capture.u_write_gate``                         1  2,103
``u_corr.g_offset[k].u_offset_gate``              16  1,339 to 1,929
``u_corr.g_group[k].u_broadcast_gate``             4  1,206 to 1,719
``u_corr.u_read_gate``                             1  1,669
``u_corr.u_energy_in_gate``                        1  1,589
``u_estimator.g_lane[k].u_lane.u_square_gate``     4  932 to 1,450
``u_bridge.u_payload_gate``                        1  1,400
``u_capture.cap_*.u_read_gate``                    4  780 to 1,193
``u_capture.u_input_gate``                         1  1,036
``u_estimator.u_ctrl.u_ctrl_gate``                 1  958
``u_corr.u_energy.u_*_gate``                       3  845 to 892
``u_regs.u_access_gate``                           1  809
``u_estimator.g_lane[k].u_lane.bank_*``            5  623 to 748
``u_estimator.u_spectra.spec*.u_read_gate``        3  632 to 724
``u_estimator.g_lane[3].u_lane.u_sum_gate``        1  621
=============================================  =====  ================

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
