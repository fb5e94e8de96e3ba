# ------------------------------------------------------------------
# check_floorplan.tcl : placed layout against the floorplan and scan rules
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set layout $out_dir/3_place.def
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
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set failures 0

proc verdict {name pass figure} {
    puts [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr ::failures
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Instances and rows give a box; boxes and grid shapes are one
proc box_of {object} {
    set box $object
    if {[catch {$object xMin}]} {
        set box [$object getBBox]
    }
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros [find_macros]
set expected_orient [dict create]
foreach row $macro_rows {
    lassign $row row_name members start pins
    foreach role $members {
        dict set expected_orient $role [expr {$pins eq "north" ? "MX" : "R0"}]
    }
}

set problems {}
foreach role [dict keys $expected_orient] {
    if {![dict exists $macros $role]} {
        lappend problems "$role missing"
    }
}
dict for {role inst} $macros {
    set box [box_of $inst]
    lassign [$inst getOrigin] origin_x origin_y
    if {[$inst getOrient] ne [dict get $expected_orient $role]} {
        lappend problems "$role orientation [$inst getOrient]"
    }
    if {[lindex $box 0] < [lindex $die_box 0] || [lindex $box 1] < [lindex $die_box 1] ||
        [lindex $box 2] > [lindex $die_box 2] || [lindex $box 3] > [lindex $die_box 3]} {
        lappend problems "$role outside the die"
    }
    if {$origin_x % 5 != 0 || $origin_y % 5 != 0} {
        lappend problems "$role off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend problems "$role not fixed"
    }
}
verdict "macro orientation" [expr {[llength $problems] == 0}] \
    "[dict size $macros] macros, N or FS with pins to their street [join $problems {, }]"

set closest 1e9
set closest_pair ""
set roles [dict keys $macros]
for {set i 0} {$i < [llength $roles]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $roles]} {incr j} {
        lassign [box_of [dict get $macros [lindex $roles $i]]] ax0 ay0 ax1 ay1
        lassign [box_of [dict get $macros [lindex $roles $j]]] bx0 by0 bx1 by1
        set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
        set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
        set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
        if {$gap < $closest} {
            set closest $gap
            set closest_pair "[lindex $roles $i]-[lindex $roles $j]"
        }
    }
}
verdict "macro spacing" [expr {$closest >= $macro_spacing - 0.001}] \
    [format "closest %.2f um (%s), at least %.1f" $closest $closest_pair $macro_spacing]

# ------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------

set die_width_now [expr {[lindex $die_box 2] - [lindex $die_box 0]}]
set die_height_now [expr {[lindex $die_box 3] - [lindex $die_box 1]}]
set keepout_x [expr {$keepout_x_fraction * $die_width_now - $keepout_size / 2.0}]
set keepout_y [expr {$keepout_y_fraction * $die_height_now - $keepout_size / 2.0}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_of $row] $keepout]} {
        lappend intruders "row [$row getName]"
    }
}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set layers {}
                foreach via_box [$sbox getViaBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $keepout_layers && [overlaps [box_of $sbox] $keepout]} {
                    incr shapes
                    break
                }
            }
        }
    }
}
set guarded {}
foreach blockage [$block getBlockages] {
    set box [box_of $blockage]
    if {![$blockage isSoft] && [lindex $box 0] <= $keepout_x + 0.01 && [lindex $box 2] >= $keepout_x + $keepout_size - 0.01 &&
        [lindex $box 1] <= $keepout_y + 0.01 && [lindex $box 3] >= $keepout_y + $keepout_size - 0.01} {
        lappend guarded placement
    }
}
foreach obstruction [$block getObstructions] {
    set box [box_of $obstruction]
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer in $keepout_layers && [lindex $box 0] <= $keepout_x + 0.01 && [lindex $box 2] >= $keepout_x + $keepout_size - 0.01 &&
        [lindex $box 1] <= $keepout_y + 0.01 && [lindex $box 3] >= $keepout_y + $keepout_size - 0.01} {
        lappend guarded $layer
    }
}
set missing_guards {}
foreach guard [concat placement $keepout_layers] {
    if {$guard ni $guarded} {
        lappend missing_guards $guard
    }
}
verdict "keep-out" [expr {[llength $intruders] == 0 && $shapes == 0 && [llength $missing_guards] == 0}] \
    [format "(%.1f %.1f %.1f %.1f): %d cells or rows, %d grid shapes on %s, blockages missing: %s %s" {*}$keepout \
        [llength $intruders] $shapes [join $keepout_layers /] [expr {[llength $missing_guards] ? $missing_guards : "none"}] \
        [lrange $intruders 0 4]]

# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

region_geometry
set band_bottom [lindex [lindex $region_rows 2] 4]
set band_top [lindex [lindex $region_rows 3] 2]
set north_end [lindex [lindex $region_rows 5] 1]
set south_end [lindex [lindex $region_rows 0] 1]
lassign [split $signal_layers -] low_layer high_layer
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge ""
    foreach group $pin_groups {
        lassign $group group_name group_edge patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $group_edge
                break
            }
        }
        if {$edge ne ""} {
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            lassign [box_of $box] x0 y0 x1 y1
            set level [[$box getTechLayer] getRoutingLevel]
            switch -- $edge {
                west  { set ok [expr {$x0 <= [lindex $die_box 0] + 0.001 && $y0 >= $band_bottom && $y1 <= $band_top}] }
                east  { set ok [expr {$x1 >= [lindex $die_box 2] - 0.001 && $y0 >= $band_bottom && $y1 <= $band_top}] }
                north { set ok [expr {$y1 >= [lindex $die_box 3] - 0.001 && $x1 <= $north_end}] }
                south { set ok [expr {$y0 <= [lindex $die_box 1] + 0.001 && $x1 <= $south_end}] }
                default { set ok 0 }
            }
            if {!$ok || $level < $low_level || $level > $high_level} {
                lappend misplaced $name
            }
        }
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
    "$pin_count pins on their edges and $signal_layers; misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : {none}}]"

# Wires exist only from routing on, where sign-off holds them to the top
# layer; here the settings that every routing step reads are judged.
verdict "routing layers" [expr {$signal_layers eq "Metal2-Metal5" && $clock_layers eq "Metal2-Metal5"}] \
    "signals $signal_layers, clocks $clock_layers"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

lassign [utilization] cells free share
set projected [expr {$share * (1.0 + $area_growth)}]
verdict "utilization" [expr {abs($projected - $target_utilization) <= $utilization_slack + 1e-9}] \
    [format "%.1f%% placed, %.1f%% with %.1f%% for tree, hold and repair; target %.0f +- %.0f" \
        [expr {100 * $share}] [expr {100 * $projected}] [expr {100 * $area_growth}] \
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
# Scan chains
# ------------------------------------------------------------------

# Chains are traced from each scan input through SCD and Q to the scan
# output, whatever the flow wrote about them. Repair may have put buffers
# on the way, so the trace passes buffers and inverters.
proc scan_successors {net} {
    set loads {}
    set outputs {}
    set nets [list $net]
    for {set n 0} {$n < [llength $nets] && $n < 256} {incr n} {
        set current [lindex $nets $n]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $loads $outputs]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_problems {}
set core_lengths {}
for {set k 0} {$k <= $scan_core_chains} {incr k} {
    set clock [expr {$k < $scan_core_chains ? $scan_core_clock : $scan_fabric_clock}]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        lappend chain_problems "chain $k has no ports"
        continue
    }
    set net [$scan_in getNet]
    set members {}
    set reached_out 0
    while {[llength $members] <= [dict size $scan_flops]} {
        lassign [scan_successors $net] loads outputs
        if {[llength $loads] > 1} {
            lappend chain_problems "chain $k forks at [$net getName]"
        }
        if {[llength $loads] == 0} {
            set reached_out [expr {"scan_out\[$k\]" in $outputs}]
            break
        }
        set next [lindex $loads 0]
        lappend members $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {[llength $members] == 0 || !$reached_out} {
        lappend chain_problems "chain $k is not stitched from scan_in\[$k\] to scan_out\[$k\]"
        continue
    }
    foreach inst $members {
        dict incr scan_flops [$inst getName]
        set source [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
        if {$source ne $clock} {
            lappend chain_problems "[$inst getName] on $source in chain $k"
        }
    }
    foreach end [list [lindex $members 0] [lindex $members end]] {
        if {[is_sync_first_stage $end]} {
            lappend chain_problems "chain $k ends on [$end getName]"
        }
    }
    if {$k < $scan_core_chains} {
        lappend core_lengths [llength $members]
    } else {
        set fabric_length [llength $members]
    }
}
set unchained 0
dict for {name count} $scan_flops {
    if {$count != 1} {
        incr unchained
    }
}
set spread 1.0
if {[llength $core_lengths] == $scan_core_chains} {
    set spread [expr {double([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::max {*}$core_lengths]}]
} else {
    set fabric_length 0
}
verdict "scan chains" [expr {[llength $chain_problems] == 0 && $unchained == 0 && $spread <= $scan_balance}] \
    [format "%d core chains of %s flops (spread %.2f%%), fabric chain %d, %d flops off the chains %s" \
        [llength $core_lengths] [lsort -unique -integer $core_lengths] [expr {100 * $spread}] $fabric_length $unchained \
        [lrange $chain_problems 0 3]]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}

set group_problems {}
set bin 100.0
set spare_bins [dict create]
dict for {group members} $groups {
    set kinds [dict create]
    foreach inst $members {
        dict incr kinds [[$inst getMaster] getName]
        lassign [inst_center $inst] x y
        dict lappend spare_bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] [list $x $y]
        if {[is_scan_flop $inst]} {
            lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
            if {$clock eq "" || $gated} {
                lappend group_problems "[$inst getName] behind a clock gate"
            }
        }
    }
    foreach {cell count} $spare_group {
        if {[lookup $kinds $cell 0] != $count} {
            lappend group_problems "$group has [lookup $kinds $cell 0] $cell"
        }
    }
}

set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
    if {![counted_cell $inst] || [string match "spare_*" [$inst getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    set i [expr {int(floor($x / $bin))}]
    set j [expr {int(floor($y / $bin))}]
    set nearest 1e9
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            foreach point [lookup $spare_bins [list [expr {$i + $di}] [expr {$j + $dj}]] {}] {
                lassign $point sx sy
                set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
            }
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
set spare_share_now [expr {$spare_area / ($cells * (1.0 + $area_growth))}]
verdict "spare share" [expr {[dict size $groups] > 0 && abs($spare_share_now - $spare_share) <= $spare_share_slack && [llength $group_problems] == 0}] \
    [format "%d groups, %.0f um2, %.2f%% of the final estimate %s" [dict size $groups] $spare_area \
        [expr {100 * $spare_share_now}] [lrange $group_problems 0 3]]
# Only the neighbouring 100 um squares are searched, so a cell with no
# group among them is reported as farther than 100 um.
set reach_text [expr {$farthest < 1e9 ? [format "%.1f um" $farthest] : "over $bin um"}]
verdict "spare distance" [expr {[dict size $groups] > 0 && $farthest <= $spare_reach}] \
    [format "farthest logic cell %s from a group (%s), at most %.0f" $reach_text $farthest_cell $spare_reach]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
