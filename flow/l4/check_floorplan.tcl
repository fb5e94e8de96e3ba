# ------------------------------------------------------------------
# check_floorplan.tcl : L4 placed layout against its floorplan rules
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl

set layout $out_dir/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set layout $::env(CHECK_DEF)
}
require_file $layout
require_file $pin_table
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 + 0.01 && $oy0 <= $iy0 + 0.01 && $ox1 >= $ix1 - 0.01 && $oy1 >= $iy1 - 0.01}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros [find_macros]
region_geometry

set problems {}
set placed_roles {}
foreach row $macro_rows {
    lassign $row row_name members starts pins
    set orient [expr {$pins eq "north" ? "MX" : "R0"}]
    foreach role $members {
        lappend placed_roles $role
        if {![dict exists $macros $role]} {
            lappend problems "$role missing"
        } elseif {[[dict get $macros $role] getOrient] ne $orient} {
            lappend problems "$role orientation [[dict get $macros $role] getOrient]"
        }
    }
}
dict for {role inst} $macros {
    if {$role ni $placed_roles} {
        lappend problems "$role in no row"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [$inst getOrigin] origin_x origin_y
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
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

# Closest pair of macros, edge to edge or corner to corner
set closest 1e9
set closest_pair ""
set roles [dict keys $macros]
foreach first $roles {
    lassign [box_um [[dict get $macros $first] getBBox]] ax0 ay0 ax1 ay1
    foreach second [lrange $roles [expr {[lsearch -exact $roles $first] + 1}] end] {
        lassign [box_um [[dict get $macros $second] getBBox]] bx0 by0 bx1 by1
        set gap [expr {hypot(max(0.0, $bx0 - $ax1, $ax0 - $bx1), max(0.0, $by0 - $ay1, $ay0 - $by1))}]
        if {$gap < $closest} {
            set closest $gap
            set closest_pair $first-$second
        }
    }
}
verdict "macro spacing" [expr {$closest >= $macro_spacing - 0.001}] \
    [format "closest %.2f um (%s), at least %.1f" $closest $closest_pair $macro_spacing]

# ------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------

# The box on the 5 nm grid, as the floorplan stage draws it
set keepout_x [expr {round(($keepout_x_fraction * $die_width - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout_y [expr {round(($keepout_y_fraction * $die_height - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
        lappend intruders "row [$row getName]"
    }
}

# Grid shapes in the keep-out and in the window, and the TopMetal1 straps
# that flank the window, in one pass over the special wires
lassign $window_box wx0 wy0 wx1 wy1
set keepout_shapes 0
set window_shapes 0
set west_strap 0
set east_strap 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set parts [lmap via_box [$sbox getViaBoxes] {list [[$via_box getTechLayer] getName] [box_um $via_box]}]
            } else {
                set parts [list [list [[$sbox getTechLayer] getName] [box_um $sbox]]]
            }
            set on_keepout_layer 0
            foreach part $parts {
                if {[lindex $part 0] in $keepout_layers} {
                    set on_keepout_layer 1
                }
            }
            if {$on_keepout_layer && [overlaps [box_um $sbox] $keepout]} {
                incr keepout_shapes
            }
            foreach part $parts {
                lassign $part layer part_box
                if {$layer in [concat $window_layers $window_cut_layers] && [overlaps $part_box $window_box]} {
                    incr window_shapes
                }
                lassign $part_box x0 y0 x1 y1
                if {$layer eq "TopMetal1" && $y0 <= $wy0 && $y1 >= $wy1} {
                    if {$x1 <= $wx0} {
                        set west_strap [expr {max($west_strap, $x1)}]
                    } elseif {$x0 >= $wx1} {
                        set east_strap [expr {$east_strap == 0 ? $x0 : min($east_strap, $x0)}]
                    }
                }
            }
        }
    }
}

# Blockages and obstructions over the whole keep-out and the whole window
set guarded {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
        lappend guarded placement
    }
}
set window_covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $keepout_layers && [covers [box_um $box] $keepout]} {
        lappend guarded $layer
    }
    if {$layer in $window_layers && [covers [box_um $box] $window_box]} {
        lappend window_covered $layer
    }
}
set missing_guards {}
foreach guard [concat placement $keepout_layers] {
    if {$guard ni $guarded} {
        lappend missing_guards $guard
    }
}
verdict "keep-out" [expr {[llength $intruders] == 0 && $keepout_shapes == 0 && [llength $missing_guards] == 0}] \
    [format "(%.1f %.1f %.1f %.1f): %d cells or rows, %d grid shapes on %s, blockages missing: %s %s" {*}$keepout \
        [llength $intruders] $keepout_shapes [join $keepout_layers /] \
        [expr {[llength $missing_guards] ? $missing_guards : "none"}] [lrange $intruders 0 4]]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each side's span: beside the band on the west and east edges, and from
# the west corner to the first macro of the outer row on the north and
# south edges. A group with a gap of its own (clk_core) spans that gap of
# row N1 instead, between the two macros that pin_gaps names. A pin lies
# on its edge within its span, on a signal layer, and its centre stays
# pin_edge_margin inside the span's ends (the stretch).
set band_bottom [lindex $region_rows 2 4]
set band_top [lindex $region_rows 3 2]
set side_spans [dict create \
    west  [list $band_bottom $band_top] \
    east  [list $band_bottom $band_top] \
    north [list $die_x0 [lindex $region_rows 5 1]] \
    south [list $die_x0 [lindex $region_rows 0 1]]]
set gap_spans [dict create]
dict for {group roles} $pin_gaps {
    lassign $roles west_role east_role
    dict set gap_spans $group [list [um [[[dict get $macros $west_role] getBBox] xMax]] \
                                    [um [[[dict get $macros $east_role] getBBox] xMin]]]
}
lassign [split $signal_layers -] low_layer high_layer
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]

set a0_layers [dict create]
set table [open $pin_table]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name direction layer
    dict set a0_layers $name $layer
}
close $table

set pin_count 0
set misplaced {}
set astray {}
set other_layer {}
set counts [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group ""
    set edge ""
    foreach entry $pin_groups {
        lassign $entry group_name group_edge patterns
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} {
                set group $group_name
                set edge $group_edge
            }
        }
    }
    if {$group eq ""} {
        lappend astray "$name in no group"
    } else {
        dict incr counts $group
    }
    lassign [lookup $gap_spans $group [lookup $side_spans $edge {0 0}]] low high
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            lassign [box_um $box] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set layer [[$box getTechLayer] getName]
            set level [[$box getTechLayer] getRoutingLevel]
            switch -- $edge {
                west    { set side [expr {$x0 <= $die_x0 + 0.001}]; set along [list $y0 $y1 $y] }
                east    { set side [expr {$x1 >= $die_x1 - 0.001}]; set along [list $y0 $y1 $y] }
                north   { set side [expr {$y1 >= $die_y1 - 0.001}]; set along [list $x0 $x1 $x] }
                south   { set side [expr {$y0 <= $die_y0 + 0.001}]; set along [list $x0 $x1 $x] }
                default { set side 0; set along {0 0 0} }
            }
            lassign $along start end centre
            if {!$side || $start < $low - 0.001 || $end > $high + 0.001 || $level < $low_level || $level > $high_level} {
                lappend misplaced $name
            }
            if {$group ne "" && (!$side || $centre < $low + $pin_edge_margin - 0.001 || $centre > $high - $pin_edge_margin + 0.001)} {
                lappend astray $name
            }
            if {![dict exists $a0_layers $name] || $layer ne [dict get $a0_layers $name]} {
                lappend other_layer "$name $layer"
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

set row_area [region_row_area]
set cell_area [region_cell_area]
set worst 0.0
set figures {}
dict for {region area} $row_area {
    set region_share [expr {$area > 0 ? [dict get $cell_area $region] / $area : 0.0}]
    set worst [expr {max($worst, $region_share)}]
    lappend figures [format "%s %.1f%%" $region [expr {100 * $region_share}]]
}
verdict "region utilization" [expr {$worst <= $max_region_utilization + $region_slack + 1e-9}] \
    "[join $figures {, }]; at most [expr {round(100 * $max_region_utilization)}]% (+[expr {round(100 * $region_slack)}])"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Flops whose SCD a net reaches, and output ports, through the buffers,
# inverters and delay cells that repair may have put on the chain
proc scan_fanout {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    }
}

set chain_problems {}
set core_lengths {}
set fabric_length 0
for {set k 0} {$k <= $scan_core_chains} {incr k} {
    set clock [expr {$k < $scan_core_chains ? $scan_core_clock : $scan_fabric_clock}]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_problems "chain $k has no ports"
        continue
    }

    # Walk from scan_in to scan_out, one flop per step
    set chain {}
    set closed 0
    set net [$scan_in getNet]
    while {$net ne "NULL" && [llength $chain] <= [dict size $scan_flops]} {
        lassign [scan_fanout $net] flops ports
        if {[llength $flops] == 0} {
            set closed [expr {"scan_out\[$k\]" in $ports}]
            break
        }
        if {[llength $flops] > 1} {
            lappend chain_problems "chain $k forks at [$net getName]"
        }
        set flop [lindex $flops 0]
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {[llength $chain] == 0 || !$closed} {
        lappend chain_problems "chain $k is not stitched from scan_in\[$k\] to scan_out\[$k\]"
        continue
    }

    foreach flop $chain {
        dict incr scan_flops [$flop getName]
        set source [lindex [clock_source [[$flop findITerm CLK] getNet]] 0]
        if {$source ne $clock} {
            lappend chain_problems "[$flop getName] on $source in chain $k"
        }
    }
    foreach end [list [lindex $chain 0] [lindex $chain end]] {
        if {[is_sync_first_stage $end]} {
            lappend chain_problems "chain $k ends on [$end getName]"
        }
    }
    if {$k < $scan_core_chains} {
        lappend core_lengths [llength $chain]
    } else {
        set fabric_length [llength $chain]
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
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set spread [expr {double($longest - [tcl::mathfunc::min {*}$core_lengths]) / $longest}]
}
verdict "scan chains" [expr {[llength $chain_problems] == 0 && $unchained == 0 && $spread <= $scan_balance}] \
    [format "%d core chains of %s flops (spread %.2f%%), fabric chain %d, %d flops off the chains %s" \
        [llength $core_lengths] [lsort -unique -integer $core_lengths] [expr {100 * $spread}] $fabric_length $unchained \
        [lrange $chain_problems 0 3]]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Spare cells by group, and their centres in squares of spare_reach, so
# that each logic cell searches only its own square and the eight around it
set groups [dict create]
set spare_area 0.0
set spare_squares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    dict lappend groups $group $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [inst_center $inst] x y
    dict lappend spare_squares [list [expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]] [list $x $y]
}

set group_problems {}
dict for {group members} $groups {
    set kinds [dict create]
    foreach inst $members {
        dict incr kinds [[$inst getMaster] getName]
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
set spare_share_now [expr {$spare_area / ($cells * (1.0 + $area_growth))}]
verdict "spare share" [expr {[dict size $groups] > 0 && abs($spare_share_now - $spare_share) <= $spare_share_slack && [llength $group_problems] == 0}] \
    [format "%d groups, %.0f um2, %.2f%% of the final estimate %s" [dict size $groups] $spare_area \
        [expr {100 * $spare_share_now}] [lrange $group_problems 0 3]]

set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
    if {![counted_cell $inst] || [string match "spare_*" [$inst getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    set i [expr {int(floor($x / $spare_reach))}]
    set j [expr {int(floor($y / $spare_reach))}]
    set nearest 1e9
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            foreach point [lookup $spare_squares [list [expr {$i + $di}] [expr {$j + $dj}]] {}] {
                set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
            }
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
# A cell with no spare in its nine squares is farther than spare_reach
set reach_text [expr {$farthest < 1e9 ? [format "%.1f um" $farthest] : "over $spare_reach um"}]
verdict "spare distance" [expr {[dict size $groups] > 0 && $farthest <= $spare_reach}] \
    [format "farthest logic cell %s from a group (%s), at most %.0f" $reach_text $farthest_cell $spare_reach]

# ------------------------------------------------------------------
# Pin layers and stretches
# ------------------------------------------------------------------

# Every pin stands on the layer that A0's abstract gives it
verdict "pin layers" [expr {[llength $other_layer] == 0}] \
    "[dict size $a0_layers] pins of A0's abstract; on another layer: [expr {[llength $other_layer] ? "[llength $other_layer], [lrange $other_layer 0 3]" : {none}}]"

set figures [lmap group [dict keys $counts] {format "%s %d" $group [dict get $counts $group]}]
verdict "pin stretches" [expr {[llength $astray] == 0 && [dict size $counts] == [llength $pin_groups]}] \
    "[join $figures {, }] on their stretches; astray: [expr {[llength $astray] ? [lrange $astray 0 3] : {none}}]"

# ------------------------------------------------------------------
# Window
# ------------------------------------------------------------------

set inside [covers $keepout $window_box]
verdict "window size" [expr {$inside && $wx1 - $wx0 >= $window_least_size && $wy1 - $wy0 >= $window_least_size}] \
    [format "(%.1f %.1f %.1f %.1f), %.1f x %.1f um, %s the keep-out; at least %.0f x %.0f" {*}$window_box \
        [expr {$wx1 - $wx0}] [expr {$wy1 - $wy0}] [expr {$inside ? "inside" : "outside"}] $window_least_size $window_least_size]

set uncovered {}
foreach layer $window_layers {
    if {$layer ni $window_covered} {
        lappend uncovered $layer
    }
}
verdict "window obstructions" [expr {[llength $uncovered] == 0}] \
    "routing obstructions on [join $window_layers /]; missing on: [expr {[llength $uncovered] ? $uncovered : {none}}]"

# Grid shapes: none inside the window on its layers and cuts, and a
# TopMetal1 strap on either side of it across its whole height
verdict "window grid" [expr {$window_shapes == 0 && $west_strap > 0 && $east_strap > 0}] \
    [format "%d grid shapes on %s inside; TopMetal1 straps end at x %.2f west and begin at x %.2f east" \
        $window_shapes [join [concat $window_layers $window_cut_layers] /] $west_strap $east_strap]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "L4 floorplan check: $failures failed"
    exit 1
}
puts "L4 floorplan check: all passed"
