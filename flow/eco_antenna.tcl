# ------------------------------------------------------------------
# eco_antenna.tcl : antenna check and repair without new cells
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 7_2_route

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc count_markers {report_file} {
    set count 0
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# ------------------------------------------------------------------
# Check and repair
# ------------------------------------------------------------------

# A diode would be a new cell, so repair uses metal bridges alone: the
# failing wire is broken and closed again on a higher layer.
set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
puts "antenna check: $antennas nets"
set markers 0
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
    detailed_route \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer    $route_top_layer \
        -droute_end_iter      $route_iterations \
        -output_drc           $out_dir/eco_antenna_drc.rpt \
        -skip_antennas \
        -verbose 1
    set markers [count_markers $out_dir/eco_antenna_drc.rpt]
    set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
    puts "antenna round $round: $antennas nets, $markers markers"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    puts stderr "Error: antenna repair changed the instance count from $cells_before to $cells_after"
    exit 1
}
if {$antennas > 0 || $markers > 0} {
    puts stderr "Error: $antennas antenna nets and $markers markers are left, in eco_antenna.rpt and eco_antenna_drc.rpt"
    exit 1
}

global_connect
save_design 7_3_antenna
