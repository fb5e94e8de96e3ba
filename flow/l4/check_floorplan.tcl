# ------------------------------------------------------------------
# check_floorplan.tcl : L4 pin stretches and process-monitor window
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl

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

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------
# Pin stretches
# ------------------------------------------------------------------

# Every signal port belongs to one pin group, and its centre lies on its
# group's stretch, 10 um inside the stretch's ends: beside the band on the
# west and east edges, and from the west corner to the first macro of the
# outer row on the north and south edges.
region_geometry
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set band_bottom [lindex [lindex $region_rows 2] 4]
set band_top [lindex [lindex $region_rows 3] 2]
set north_end [lindex [lindex $region_rows 5] 1]
set south_end [lindex [lindex $region_rows 0] 1]
set stretches [dict create \
    west  [list [expr {$band_bottom + $pin_edge_margin}] [expr {$band_top - $pin_edge_margin}]] \
    east  [list [expr {$band_bottom + $pin_edge_margin}] [expr {$band_top - $pin_edge_margin}]] \
    north [list [expr {$die_x0 + $pin_edge_margin}] [expr {$north_end - $pin_edge_margin}]] \
    south [list [expr {$die_x0 + $pin_edge_margin}] [expr {$south_end - $pin_edge_margin}]]]

# A group with a gap of its own (clk_core in row N1's east gap) lies in
# that gap, 10 um inside the macros on either side.
set macros [find_macros]
set counts [dict create]
set astray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group ""
    foreach entry $pin_groups {
        lassign $entry group_name edge patterns
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} {
                set group $group_name
                set group_edge $edge
            }
        }
    }
    if {$group eq ""} {
        lappend astray "$name in no group"
        continue
    }
    dict incr counts $group
    lassign [dict get $stretches $group_edge] low high
    if {[dict exists $pin_gaps $group]} {
        lassign [dict get $pin_gaps $group] west_role east_role
        set low [expr {[um [[[dict get $macros $west_role] getBBox] xMax]] + $pin_edge_margin}]
        set high [expr {[um [[[dict get $macros $east_role] getBBox] xMin]] - $pin_edge_margin}]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            switch -- $group_edge {
                west  { set ok [expr {$x0 <= $die_x0 + 0.001 && $y >= $low - 0.001 && $y <= $high + 0.001}] }
                east  { set ok [expr {$x1 >= $die_x1 - 0.001 && $y >= $low - 0.001 && $y <= $high + 0.001}] }
                north { set ok [expr {$y1 >= $die_y1 - 0.001 && $x >= $low - 0.001 && $x <= $high + 0.001}] }
                south { set ok [expr {$y0 <= $die_y0 + 0.001 && $x >= $low - 0.001 && $x <= $high + 0.001}] }
            }
            if {!$ok} {
                lappend astray $name
            }
        }
    }
}
# Every pin stands on the layer that A0's abstract gives it.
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
set other_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![dict exists $a0_layers $name] || [[$box getTechLayer] getName] ne [dict get $a0_layers $name]} {
                lappend other_layer "$name [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict "pin layers" [expr {[llength $other_layer] == 0}] \
    "[dict size $a0_layers] pins of A0's abstract; on another layer: [expr {[llength $other_layer] ? "[llength $other_layer], [lrange $other_layer 0 3]" : {none}}]"

set figures [lmap group [dict keys $counts] {format "%s %d" $group [dict get $counts $group]}]
verdict "pin stretches" [expr {[llength $astray] == 0 && [dict size $counts] == [llength $pin_groups]}] \
    "[join $figures {, }] on their stretches; astray: [expr {[llength $astray] ? [lrange $astray 0 3] : {none}}]"

# ------------------------------------------------------------------
# Window
# ------------------------------------------------------------------

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout_x [expr {round(($keepout_x_fraction * $die_width - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout_y [expr {round(($keepout_y_fraction * $die_height - $keepout_size / 2.0) / 0.005) * 0.005}]
lassign $window_box wx0 wy0 wx1 wy1
set inside [expr {$wx0 >= $keepout_x && $wy0 >= $keepout_y &&
                  $wx1 <= $keepout_x + $keepout_size && $wy1 <= $keepout_y + $keepout_size}]
verdict "window size" [expr {$inside && $wx1 - $wx0 >= $window_least_size && $wy1 - $wy0 >= $window_least_size}] \
    [format "(%.1f %.1f %.1f %.1f), %.1f x %.1f um, %s the keep-out; at least %.0f x %.0f" {*}$window_box \
        [expr {$wx1 - $wx0}] [expr {$wy1 - $wy0}] [expr {$inside ? "inside" : "outside"}] $window_least_size $window_least_size]

# Each window layer has an obstruction over the whole window
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x0 y0 x1 y1
    if {$layer in $window_layers && $x0 <= $wx0 + 0.001 && $y0 <= $wy0 + 0.001 && $x1 >= $wx1 - 0.001 && $y1 >= $wy1 - 0.001} {
        lappend covered $layer
    }
}
set uncovered {}
foreach layer $window_layers {
    if {$layer ni $covered} {
        lappend uncovered $layer
    }
}
verdict "window obstructions" [expr {[llength $uncovered] == 0}] \
    "routing obstructions on [join $window_layers /]; missing on: [expr {[llength $uncovered] ? $uncovered : {none}}]"

# Grid shapes: none inside the window on its layers and cuts, and a
# TopMetal1 strap on either side of it across its whole height
set shapes 0
set west_strap 0
set east_strap 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [lmap via_box [$sbox getViaBoxes] {list [[$via_box getTechLayer] getName] [box_um $via_box]}]
            } else {
                set boxes [list [list [[$sbox getTechLayer] getName] [box_um $sbox]]]
            }
            foreach entry $boxes {
                lassign $entry layer box
                if {$layer in [concat $window_layers $window_cut_layers] && [overlaps $box $window_box]} {
                    incr shapes
                }
                lassign $box x0 y0 x1 y1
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
verdict "window grid" [expr {$shapes == 0 && $west_strap > 0 && $east_strap > 0}] \
    [format "%d grid shapes on %s inside; TopMetal1 straps end at x %.2f west and begin at x %.2f east" \
        $shapes [join [concat $window_layers $window_cut_layers] /] $west_strap $east_strap]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "L4 floorplan check: $failures failed"
    exit 1
}
puts "L4 floorplan check: all passed"
