# ------------------------------------------------------------------
# rscp_clocks.sdc : clocks, derates and the clock crossing
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

set core_setup_uncertainty 0.22

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  0.05                     [get_clocks clk_core]

# ------------------------------------------------------------------
# Fabric clock
# ------------------------------------------------------------------

set fabric_setup_uncertainty 0.30

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05                       [get_clocks clk_fabric]

# The layout flow reads this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Crossing between clk_core and clk_fabric
# ------------------------------------------------------------------

# The clocks are asynchronous. A transfer crosses by a four-phase handshake:
# req and ack pass two-flop synchronizers, and the address, write data and
# read data are held for at least two cycles of the receiving clock before
# they are sampled. Every path from one clock to the other is bounded to
# one period of the receiving clock less its setup uncertainty.
set_max_delay [expr {$core_period - $core_setup_uncertainty}] -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks, since any edge may meet any other.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The acknowledge, the core-ready flag and the held read data and error
# cross the other way under the same handshake.
set_max_delay [expr {$fabric_period - $fabric_setup_uncertainty}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold has no meaning between unrelated clocks, since any edge may meet any other.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
