# ------------------------------------------------------------------
# rscp_ports.sdc : port drivers, loads and the asynchronous reset
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------
# Reference for the port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which is the
# clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ------------------------------------------------------------------
# Core reset (asynchronous)
# ------------------------------------------------------------------

# rst_core_n has no timing relation to clk_core. In functional mode it only
# clears the two flops of the reset synchronizer, which stand beside its
# pin, so its delay is bounded to 3 ns instead of being timed to the clock.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_core_n]
# Removal is left to the synchronizer, which releases the reset on a clock edge.
set_false_path -hold -from [get_ports rst_core_n]
