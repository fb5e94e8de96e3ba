name,figure,value
rscp,bench_set_cycles,20660
rscp,bench_set_total_cycles,29013
rscp,cell_area_um2,1.15241e+06
rscp,core_area_um2,3.17134e+06
rscp,die_area_um2,3.17134e+06
rscp,excepted_endpoints,348
rscp,exceptions,11
rscp,hold_slack_ns,0.101072
rscp,max_delays_ns,99.1938
rscp,period_ns,7.2338
rscp,power_mw,44.7256
rscp,setup_slack_ns,0.949297
rscp,synth_cells,55978
rscp,timed_endpoints,38819
rscp,wire_length_um,4.0327e+06
rscp_a1,bench_set_cycles,20660
rscp_a1,bench_set_total_cycles,29013
rscp_a1,cell_area_um2,1.15241e+06
rscp_a1,core_area_um2,3.17134e+06
rscp_a1,die_area_um2,3.17134e+06
rscp_a1,excepted_endpoints,348
rscp_a1,exceptions,11
rscp_a1,hold_slack_ns,0.101035
rscp_a1,max_delays_ns,99.1938
rscp_a1,period_ns,7.2338
rscp_a1,power_mw,44.7263
rscp_a1,setup_slack_ns,0.636971
rscp_a1,synth_cells,56050
rscp_a1,timed_endpoints,38823
rscp_a1,wire_length_um,4.03735e+06
rscp_b0,bench_set_cycles,20660
rscp_b0,bench_set_total_cycles,29013
rscp_b0,cell_area_um2,1.1443e+06
rscp_b0,core_area_um2,3.17134e+06
rscp_b0,die_area_um2,3.17134e+06
rscp_b0,excepted_endpoints,348
rscp_b0,exceptions,11
rscp_b0,hold_slack_ns,0.099793
rscp_b0,max_delays_ns,99.1938
rscp_b0,period_ns,7.2338
rscp_b0,power_mw,29.2722
rscp_b0,setup_slack_ns,0.801936
rscp_b0,synth_cells,55131
rscp_b0,timed_endpoints,39035
rscp_b0,wire_length_um,4.14619e+06
rscp_f1,bench_set_cycles,20660
rscp_f1,bench_set_total_cycles,29012
rscp_f1,cell_area_um2,1.18053e+06
rscp_f1,core_area_um2,3.17134e+06
rscp_f1,die_area_um2,3.17134e+06
rscp_f1,excepted_endpoints,348
rscp_f1,exceptions,11
rscp_f1,hold_slack_ns,0.090948
rscp_f1,max_delays_ns,98.0635
rscp_f1,period_ns,6.1035
rscp_f1,power_mw,33.0555
rscp_f1,setup_slack_ns,0.329441
rscp_f1,synth_cells,56055
rscp_f1,timed_endpoints,39051
rscp_f1,wire_length_um,4.30808e+06
rscp_l4,bench_set_cycles,10348
rscp_l4,bench_set_total_cycles,18701
rscp_l4,cell_area_um2,1.52839e+06
rscp_l4,core_area_um2,4.2443e+06
rscp_l4,die_area_um2,4.2443e+06
rscp_l4,excepted_endpoints,348
rscp_l4,exceptions,11
rscp_l4,hold_slack_ns,0.111585
rscp_l4,max_delays_ns,99.1938
rscp_l4,period_ns,7.2338
rscp_l4,power_mw,32.9073
rscp_l4,setup_slack_ns,0.682541
rscp_l4,synth_cells,77229
rscp_l4,timed_endpoints,47435
rscp_l4,wire_length_um,5.61582e+06
