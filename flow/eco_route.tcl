# ------------------------------------------------------------------
# eco_route.tcl : detailed route of the A1 nets
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 7_1_eco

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
# Detailed route
# ------------------------------------------------------------------

# Antennas are left to the next stage: the router would cure them with
# repeaters, which are new cells.
set started [clock seconds]
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -droute_end_iter      $route_iterations \
    -output_drc           $out_dir/eco_route_drc.rpt \
    -skip_antennas \
    -verbose 1
set markers [count_markers $out_dir/eco_route_drc.rpt]
puts [format "eco route: %d markers after %.1f min" $markers [expr {([clock seconds] - $started) / 60.0}]]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    puts stderr "Error: the route changed the instance count from $cells_before to $cells_after"
    exit 1
}

set unrouted {}
set touched [open $out_dir/eco_nets.txt]
while {[gets $touched name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
close $touched
if {[llength $unrouted] > 0} {
    puts stderr "Error: A1 nets without wires: [lrange $unrouted 0 9]"
    exit 1
}
if {$markers > 0} {
    puts stderr "Error: the route leaves $markers markers, listed in eco_route_drc.rpt"
    exit 1
}

global_connect
save_design 7_2_route

extract_wires 7_2_route
report_corners eco_route
