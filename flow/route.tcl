# ------------------------------------------------------------------
# route.tcl : detailed route, repair on extracted wires, antennas
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 6_1_groute

proc route_in_detail {} {
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer    $::route_top_layer \
        -droute_end_iter      $::route_iterations \
        -output_drc           $::out_dir/route_drc.rpt \
        -verbose 1
}

proc count_markers {} {
    set count 0
    set report [open $::out_dir/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

proc minutes {since} {
    return [format "%.1f" [expr {([clock seconds] - $since) / 60.0}]]
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set started [clock seconds]
route_in_detail
puts "detailed route: [count_markers] markers after [minutes $started] min"

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------

# Nets that detour around the macro rows come out longer than their
# global routes. One round of repair on the extracted wires buffers
# them, and the changed nets are routed again.
extract_wires 6_route_repair
report_corners routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement
global_route -end_incremental
route_in_detail
puts "repair route: [count_markers] markers after [minutes $started] min"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Each round places diodes at the gates of the failing nets and routes
# the changed nets again.
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    check_placement
    route_in_detail
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "antenna round $round: $antennas nets left"
}

global_connect
set markers [count_markers]
puts "route: $markers markers, $antennas antenna nets, [minutes $started] min"

# The database is written before extraction, which drops the router's
# patches.
save_design 6_route

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_wires 6_route
report_corners route
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

if {$markers > 0 || $antennas > 0} {
    puts "Warning: the route leaves $markers markers and $antennas antenna nets, listed in route_drc.rpt and antenna.rpt"
}
