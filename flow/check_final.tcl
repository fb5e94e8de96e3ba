# ------------------------------------------------------------------
# check_final.tcl : routed layout against the utilization targets
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set layout $out_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
    set layout $::env(CHECK_DEF)
}
require_file $layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
read_def $layout

set block [ord::get_db_block]
set failures 0

proc verdict {name pass figure} {
    puts [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr ::failures
    }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# The routed layout holds every cell that counts, so its share is judged
# as it stands, with no projection.
region_geometry
lassign [utilization] cells free share
verdict "utilization" [expr {abs($share - $target_utilization) <= $utilization_slack + 1e-9}] \
    [format "%.1f%% routed (%.0f of %.0f um2); target %.0f +- %.0f" [expr {100 * $share}] $cells $free \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_slack}]]

set rows [region_row_area]
set used [region_cell_area]
set worst 0.0
set figures {}
dict for {region free_area} $rows {
    set region_share [expr {$free_area > 0 ? [dict get $used $region] / $free_area : 0.0}]
    set worst [expr {max($worst, $region_share)}]
    lappend figures [format "%s %.1f%%" $region [expr {100 * $region_share}]]
}
verdict "region utilization" [expr {$worst <= $max_region_utilization + $region_slack + 1e-9}] \
    "[join $figures {, }]; at most [expr {round(100 * $max_region_utilization)}]% (+[expr {round(100 * $region_slack)}])"

# ------------------------------------------------------------------
# Spare share
# ------------------------------------------------------------------

set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        dict set groups $group 1
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set spare_share_now [expr {$cells > 0 ? $spare_area / $cells : 0.0}]
verdict "spare share" [expr {[dict size $groups] > 0 && abs($spare_share_now - $spare_share) <= $spare_share_slack}] \
    [format "%d groups, %.0f um2, %.2f%% of the routed cell area; target %.1f +- %.1f" [dict size $groups] $spare_area \
        [expr {100 * $spare_share_now}] [expr {100 * $spare_share}] [expr {100 * $spare_share_slack}]]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "final check: $failures failed"
    exit 1
}
puts "final check: all passed"
