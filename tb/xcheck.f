+define+FUNCTIONAL
tb/rscp_tb.sv
tb/rscp_ahb_master.sv
tb/rscp_result_sink.sv
tb/rscp_sample_source.sv
tb/rscp_probes.sv
rtl/rscp.v
rtl/rscp_ahb_slave.v
rtl/rscp_bridge.v
rtl/rscp_capture.v
rtl/rscp_clock_gate.v
rtl/rscp_cmul.v
rtl/rscp_corr.v
rtl/rscp_energy.v
rtl/rscp_est_ctrl.v
rtl/rscp_est_power.v
rtl/rscp_estimator.v
rtl/rscp_lane.v
rtl/rscp_order.v
rtl/rscp_regs.v
rtl/rscp_reset_sync.v
rtl/rscp_result.v
rtl/rscp_round_carry.v
rtl/rscp_seq.v
rtl/rscp_spectra.v
rtl/rscp_sram_1p_256x48.v
rtl/rscp_sram_2p_256x32.v
rtl/rscp_sync.v
rtl/rscp_twiddle.v
