# ------------------------------------------------------------------
# rscp_f1_func.sdc : speed grade F1, functional mode, clk_core at
# 163.84 MHz (128 times the chip rate), clk_fabric at 100 MHz
# ------------------------------------------------------------------

# A0's functional constraints with F1's core period. The port budgets keep
# their nanoseconds, since the neighbours' delays are wire and logic and
# not a share of the period. The crossing bounds of rscp_clocks.sdc follow
# the periods set here (clk_fabric to clk_core 6.1035 - 0.22 = 5.8835 ns,
# clk_core to clk_fabric 10.0 - 0.30 = 9.70 ns).
set core_period   6.1035
set fabric_period 10.0

source [file join [file dirname [info script]] .. rscp_clocks.sdc]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable low: every scan flop takes its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode low: the core reset reaches the flops through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. rscp_ports.sdc]

# ------------------------------------------------------------------
# Samples (clk_core, west edge)
# ------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_sof smp_data[*]}]

set_input_delay {*}$core_outside -max 2.9 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# ------------------------------------------------------------------
# Results and interrupt (clk_core, east edge)
# ------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_data[*] irq}]

set_input_delay  {*}$core_outside -max 4.0 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# ------------------------------------------------------------------
# AHB-Lite slave (clk_fabric, north edge)
# ------------------------------------------------------------------

# ahb_hresetn is released in step with clk_fabric and drives the slave's
# flops directly, so it is timed with the other inputs, for recovery and
# removal.
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 4.5 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# ------------------------------------------------------------------
# Scan ports (south edge)
# ------------------------------------------------------------------

# scan_out follows the last flop of each chain in this mode too, although
# only the tester reads it. Scan ports get a quarter of their clock's
# period on each side, as in shift mode.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside   -max [expr {$core_period / 4}]   $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0.0                         $core_scan_inputs
set_output_delay {*}$core_outside   -max [expr {$core_period / 4}]   $core_scan_outputs
set_output_delay {*}$core_outside   -min 0.0                         $core_scan_outputs

set_input_delay  {*}$fabric_outside -max [expr {$fabric_period / 4}] [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min 0.0                         [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max [expr {$fabric_period / 4}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0                         [get_ports {scan_out[8]}]

# ------------------------------------------------------------------
# Design slew limit
# ------------------------------------------------------------------

# Every data edge within 1.0 ns, in the place of the cell library's 2.5 ns.
# The SRAM inputs keep their own Liberty limit of 0.595 ns.
set_max_transition 1.0 [current_design]
