# ------------------------------------------------------------------
# groute.tcl : global route of the placed block for congestion
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 3_place

# Metal2 and Metal3 carry the cells' pin access, so they keep the most room
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Overflow is reported, not fatal, since this route only judges the
# floorplan. The router writes its report only where some gcell overflows.
file delete $out_dir/congestion.rpt
global_route -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion.rpt \
    -guide_file $out_dir/route.guide

# Overflow by region, from the congestion report's gcells
region_geometry
set overflow [dict create]
set lines {}
if {[file exists $out_dir/congestion.rpt]} {
    set report [open $out_dir/congestion.rpt]
    set lines [split [read $report] \n]
    close $report
}
foreach line $lines {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        set excess $tracks
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set region [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        dict set overflow $region [expr {[lookup $overflow $region 0] + $excess}]
    }
}
puts [format "%-10s %10s" region "overflow"]
dict for {region tracks} $overflow {
    puts [format "%-10s %10d" $region $tracks]
}

estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -group_path_count 1 -path_group clk_core -fields {cap fanout} -digits 3

save_design 4_groute
