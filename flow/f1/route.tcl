# ------------------------------------------------------------------
# route.tcl : F1 detailed route, then one repair round on the routed
#             layout against the port budgets of its own wires
# ------------------------------------------------------------------

# A0's route stage runs first: detailed route, one repair on extracted
# wires, antennas. Every stage reads the constraints before its wires, so
# the register whose clock arrival stands nearest the mean, which the port
# budgets count from, is chosen without wires; on F1's trial so1 the stage
# then read +0.429 ns of setup on res_ready's paths where the same layout
# read +0.478 ns with the constraints read after its wires, and +0.020 ns
# of hold on an output where it read +0.054 ns. Sign-off reads the wires
# first.
#
# This stage then reads the constraints again over the extracted wires and
# repairs setup to f1_eco_setup_margin, where the repair stops short by
# sizing cells up on the late paths (flow/f1/size_eco.tcl), and hold to the
# route stage's margin on the routed layout, as an ECO: changed cells are legalized, the changed
# nets routed again, and antennas checked as before.

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] .. route.tcl]

proc f1_read_constraints {} {
    read_sdc $::env(RSCP_SDC)
}

f1_read_constraints
report_corners eco_before

set eco_started [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin $f1_eco_setup_margin -skip_pin_swap
source [file join [file dirname [info script]] size_eco.tcl]
f1_unpad_eco $f1_eco_setup_margin $f1_eco_hold_keep
f1_size_eco $f1_eco_setup_margin $f1_eco_size_steps
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement
global_route -end_incremental
route_in_detail
puts "eco route: [count_markers] markers after [minutes $eco_started] min"

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    check_placement
    route_in_detail
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "eco antenna round $round: $antennas nets left"
}

global_connect
set markers [count_markers]
puts "eco: $markers markers, $antennas antenna nets, [minutes $eco_started] min"
save_design 6_route

extract_wires 6_route
f1_read_constraints
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

if {$markers > 0 || $antennas > 0} {
    puts "Warning: the route leaves $markers markers and $antennas antenna nets, listed in route_drc.rpt and antenna.rpt"
}
