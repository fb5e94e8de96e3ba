# ------------------------------------------------------------------
# route_global.tcl : global route and repair on its wires
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 5_cts

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Overflow is counted here and judged at the end of the stage. Nets are
# routed without regard to their slack, so that the router may move
# critical nets off a crowded gcell too; repair on the routes follows.
file delete $out_dir/route_congestion.rpt
global_route -allow_congestion -verbose -critical_nets_percentage 0 \
    -congestion_report_file $out_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_corners groute

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement

# The router writes its report only where some gcell overflows, so the
# report of the first route goes before the updated one is written.
file delete $out_dir/route_congestion.rpt
global_route -end_incremental

estimate_parasitics -global_routing
report_corners repaired

# ------------------------------------------------------------------
# Overflow by region
# ------------------------------------------------------------------

region_geometry
set overflow [dict create]
set total 0
set lines {}
if {[file exists $out_dir/route_congestion.rpt]} {
    set report [open $out_dir/route_congestion.rpt]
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
        incr total $excess
    }
}
puts [format "%-10s %10s" region "overflow"]
dict for {region tracks} $overflow {
    puts [format "%-10s %10d" $region $tracks]
}
puts "overflow total $total"

check_placement
global_connect

# The detailed route starts only from a global route within the overflow
# limit and with setup nearly met. A route that misses is kept apart for
# inspection, so that make does not take it for the stage's result.
set setup_slack [worst_slack -max]
puts [format "gate: %d tracks of overflow (limit %d), setup %.3f ns (limit %.3f ns)" \
    $total $route_overflow_limit $setup_slack $route_setup_limit]
if {$total > $route_overflow_limit || $setup_slack < $route_setup_limit} {
    write_db $out_dir/6_1_groute_missed.odb
    puts stderr "Error: the global route misses its overflow or setup limit"
    exit 1
}
save_design 6_1_groute

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
check_antennas

lassign [utilization] cells free share
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $share}] $cells $free]
