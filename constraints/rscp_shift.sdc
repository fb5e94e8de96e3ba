# ------------------------------------------------------------------
# rscp_shift.sdc : scan shift mode, both clocks at 25 MHz
# ------------------------------------------------------------------

set core_period   40.0
set fabric_period 40.0

source [file join [file dirname [info script]] rscp_clocks.sdc]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable high: every scan flop takes its scan input and every clock
# gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode high: the reset synchronizer is bypassed and rst_core_n drives
# the core flops directly.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive for the whole shift, so the
# bypassed reset net is static here and is timed in functional mode only.
set_case_analysis 1 [get_ports rst_core_n]

source [file join [file dirname [info script]] rscp_ports.sdc]

# ------------------------------------------------------------------
# Tester timing
# ------------------------------------------------------------------

# The tester drives and strobes every port at the shift rate and takes a
# quarter of the period on each side. Chains 0 to 7 run on clk_core and
# chain 8 on clk_fabric, so no chain crosses a domain.
set core_tester_delay   [expr {$core_period / 4}]
set fabric_tester_delay [expr {$fabric_period / 4}]

set core_inputs    [get_ports {smp_valid smp_sof smp_data[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs   [get_ports {res_valid res_data[*] irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[8]}]

set_input_delay  {*}$core_outside   -max $core_tester_delay   $core_inputs
set_input_delay  {*}$core_outside   -min 0.0                  $core_inputs
set_output_delay {*}$core_outside   -max $core_tester_delay   $core_outputs
set_output_delay {*}$core_outside   -min 0.0                  $core_outputs

set_input_delay  {*}$fabric_outside -max $fabric_tester_delay $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0                  $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_tester_delay $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0                  $fabric_outputs
