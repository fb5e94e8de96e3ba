# ------------------------------------------------------------------
# legalize.tcl : repair, legal placement and placed timing
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 3_3_scan

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in this mode, and would
# keep all their loads; -case_ports buffers them like any other net.
repair_design -case_ports

# Flops that drive a whole lane's multiplier inputs are left weak by
# synthesis, and their slow edges cost up to 0.8 ns at placement; timing
# repair on placement wires buffers and sizes them before the tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_design 3_place
write_verilog $out_dir/3_place.v

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

region_geometry
lassign [utilization] cells free share
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2), %.1f%% with %.1f%% for tree, hold and repair" \
    [expr {100.0 * $share}] $cells $free [expr {100.0 * $share * (1.0 + $area_growth)}] [expr {100.0 * $area_growth}]]
report_regions

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------

estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3

# One path group per unit, lanes apart, to rank the units by their worst
# slack
set members [dict create]
foreach cell [get_cells *] {
    set levels [name_levels [get_full_name $cell]]
    if {[llength $levels] < 2} {
        continue
    }
    set unit [lindex $levels 0]
    if {[regexp {^g_lane\[} [lindex $levels 1]]} {
        set unit $unit.[lindex $levels 1]
    }
    dict lappend members $unit $cell
}
dict for {unit cells} $members {
    group_path -name $unit -to $cells
}
set ranking {}
foreach unit [dict keys $members] {
    set path [lindex [find_timing_paths -path_delay max -path_group $unit -group_path_count 1] 0]
    if {$path ne ""} {
        lappend ranking [list $unit [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
puts [format "%-24s %9s  %s" group "slack ns" endpoint]
foreach entry [lrange [lsort -real -index 1 $ranking] 0 4] {
    lassign $entry unit slack endpoint
    puts [format "%-24s %9.3f  %s" $unit $slack $endpoint]
}
