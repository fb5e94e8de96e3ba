# ------------------------------------------------------------------
# finish.tcl : fill, final database, DEF and netlist
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 6_route

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

save_design final
write_verilog -remove_cells $filler_cells $out_dir/final.v

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

drt::check_drc -output_file $out_dir/final_drc.rpt
check_antennas

extract_wires final
report_corners final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

region_geometry
lassign [utilization] cells free share
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $share}] $cells $free]
report_regions
report_cell_usage
