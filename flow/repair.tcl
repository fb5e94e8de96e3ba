# ------------------------------------------------------------------
# repair.tcl : timing repair behind the clock tree, both corners
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 5_1_cts

estimate_parasitics -placement
report_corners tree

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_corners setup

# Hold repair pads the SRAM inputs at the fast corner and the crossings
# of the tree behind clock gates; its buffers are capped at a share of
# the design so that a wrong constraint cannot flood the rows.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
report_corners hold

detailed_placement
check_placement
global_connect

save_design 5_cts

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_corners legal
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

region_geometry
lassign [utilization] cells free share
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $share}] $cells $free]
report_regions
report_cell_usage
