# ------------------------------------------------------------------
# floorplan.tcl : L4 die, macro rows, keep-out, window and pins
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
load_design netlist

# ------------------------------------------------------------------
# Die, core and tracks
# ------------------------------------------------------------------

set die_height [expr {round($die_width * $die_aspect / 0.005) * 0.005}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xlo [um [$core xMin]]
set core_ylo [um [$core yMin]]
set core_xhi [um [$core xMax]]
set core_yhi [um [$core yMax]]
puts [format "die  %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_xhi - $core_xlo}] [expr {$core_yhi - $core_ylo}]]

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

set macros [find_macros]

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc row_height {members} {
    set height 0.0
    foreach role $members {
        set height [expr {max($height, [lindex [macro_size [dict get $::macros $role]] 1])}]
    }
    return $height
}

proc row_members {row_name} {
    return [lindex [lindex $::macro_rows [lsearch -index 0 $::macro_rows $row_name]] 1]
}

# Row bottoms from both edges inwards: outer row, street, inner row, slot,
# capture row. The centre band takes what is left between A and B.
set row_count [llength $macro_rows]
set y $core_ylo
for {set i 0} {$i < $row_count / 2} {incr i} {
    set row [lindex $macro_rows $i]
    set row_bottom([lindex $row 0]) $y
    set y [expr {$y + [row_height [lindex $row 1]]}]
    set y [expr {$y + ($i % 2 == 0 ? $street_height : $macro_spacing)}]
}
set y $core_yhi
for {set i [expr {$row_count - 1}]} {$i >= $row_count / 2} {incr i -1} {
    set row [lindex $macro_rows $i]
    set y [expr {$y - [row_height [lindex $row 1]]}]
    set row_bottom([lindex $row 0]) $y
    set y [expr {$y - ($i % 2 == 1 ? $street_height : $macro_spacing)}]
}

# Each macro turns its pin edge to the street or band, and its back edge
# lies on the row's outer line.
foreach row $macro_rows {
    lassign $row row_name members positions pins
    set row_top [expr {$row_bottom($row_name) + [row_height $members]}]
    foreach role $members x $positions {
        set inst [dict get $macros $role]
        set height [lindex [macro_size $inst] 1]
        if {$pins eq "north"} {
            set orient MX
            set y $row_bottom($row_name)
        } else {
            set orient R0
            set y [expr {$row_top - $height}]
        }
        set y [expr {round($y / 0.005) * 0.005}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "%-8s %-4s %-48s %9.3f %9.3f %s" $role $row_name [$inst getName] $x $y $orient]
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc cut_rows_at {area} {
    lassign $area x0 y0 x1 y1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMax]] <= $y0 || [um [$box yMin]] >= $y1 ||
            [um [$box xMax]] <= $x0 || [um [$box xMin]] >= $x1} {
            continue
        }
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set site_dbu [$site getWidth]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {([dbu $x0] - $row_x0) / $site_dbu}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_dbu
        }
        set east_x [expr {$row_x0 + (([dbu $x1] - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set east_sites [expr {($row_x1 - $east_x) / $site_dbu}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_dbu
        }
    }
}

# Slots between back-to-back rows, blocked over their whole length
foreach {lower upper} {S2 A B N2} {
    set xlo 1e9
    set xhi -1e9
    foreach role [concat [row_members $lower] [row_members $upper]] {
        set box [[dict get $macros $role] getBBox]
        set xlo [expr {min($xlo, [um [$box xMin]])}]
        set xhi [expr {max($xhi, [um [$box xMax]])}]
    }
    set slot_bottom [expr {$row_bottom($lower) + [row_height [row_members $lower]]}]
    set slot [list [expr {max($core_xlo, $xlo - $macro_halo)}] [expr {$slot_bottom - $macro_halo}] \
        [expr {min($core_xhi, $xhi + $macro_halo)}] [expr {$row_bottom($upper) + $macro_halo}]]
    create_blockage -region $slot
    cut_rows_at $slot
}

# The west gaps of the capture rows carry the wires between the band and
# the corner regions beside the sample pins, and hold no cells, so that
# the tree, hold and repair cells do not take their tracks.
foreach row_name $blocked_west_gaps {
    set boxes [lmap role [row_members $row_name] {[dict get $macros $role] getBBox}]
    set xlo [tcl::mathfunc::min {*}[lmap box $boxes {um [$box xMin]}]]
    set gap [list $core_xlo [expr {$row_bottom($row_name) - $macro_halo}] \
        [expr {$xlo - $macro_halo}] [expr {$row_bottom($row_name) + [row_height [row_members $row_name]] + $macro_halo}]]
    create_blockage -region $gap
    cut_rows_at $gap
}

# A slit between two macros of a capture row gives a few tracks only and
# draws the wires of the lane beside it, so it is closed to the vertical
# layers and those wires take the west gap or the corridor.
foreach row_name {A B} {
    set boxes [lsort -real -index 0 [lmap role [row_members $row_name] {
        set box [[dict get $macros $role] getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] x0 y0 left y1
        lassign [lindex $boxes $i] right
        if {$right - $left < $slit_width} {
            foreach layer $slit_layers {
                create_obstruction -region [list $left $y0 $right $y1] -layer $layer
            }
            puts [format "slit %s %.2f to %.2f closed on %s" $row_name $left $right [join $slit_layers /]]
        }
    }
}

# Macro corners on the open side of the inner and capture rows hold no
# cells, since the wires from the gaps and corridors turn there.
foreach row $macro_rows {
    lassign $row row_name members positions pins
    if {$row_name in {S1 N1}} {
        continue
    }
    set boxes [lmap role $members {[dict get $macros $role] getBBox}]
    if {$pins eq "north"} {
        set y [tcl::mathfunc::max {*}[lmap box $boxes {um [$box yMax]}]]
    } else {
        set y [tcl::mathfunc::min {*}[lmap box $boxes {um [$box yMin]}]]
    }
    foreach box $boxes {
        foreach x [list [um [$box xMin]] [um [$box xMax]]] {
            if {$x <= $core_xlo + $macro_halo || $x >= $core_xhi - $macro_halo} {
                continue
            }
            set corner [list [expr {max($core_xlo, $x - $corner_clearance)}] [expr {$y - $corner_clearance}] \
                [expr {min($core_xhi, $x + $corner_clearance)}] [expr {$y + $corner_clearance}]]
            create_blockage -region $corner
            cut_rows_at $corner
        }
    }
}

# ------------------------------------------------------------------
# Process-monitor keep-out and window
# ------------------------------------------------------------------

set keepout_x [expr {round(($keepout_x_fraction * $die_width - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout_y [expr {round(($keepout_y_fraction * $die_height - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}
cut_rows_at $keepout
puts [format "keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

foreach layer $window_layers {
    create_obstruction -region $window_box -layer $layer
}
puts [format "window %.3f %.3f %.3f %.3f on %s" {*}$window_box [join $window_layers /]]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Beside the centre band on the west and east edges, and from the west
# corners to the first macro of the outer rows on the north and south;
# a group with a gap of its own takes the middle of that gap
set band_bottom [expr {$row_bottom(A) + [row_height [row_members A]]}]
set band_top $row_bottom(B)
set north_end [tcl::mathfunc::min {*}[lmap role [row_members N1] {um [[[dict get $macros $role] getBBox] xMin]}]]
set south_end [tcl::mathfunc::min {*}[lmap role [row_members S1] {um [[[dict get $macros $role] getBBox] xMin]}]]

set group_stretch [dict create]
foreach group $pin_groups {
    lassign $group group_name edge patterns
    if {[dict exists $pin_gaps $group_name]} {
        lassign [dict get $pin_gaps $group_name] west_role east_role
        set low [expr {[um [[[dict get $macros $west_role] getBBox] xMax]] + $pin_edge_margin}]
        set high [expr {[um [[[dict get $macros $east_role] getBBox] xMin]] - $pin_edge_margin}]
        if {$edge ne "north" || $low >= $high} {
            puts stderr "Error: no gap on the $edge edge between $west_role and $east_role for $group_name"
            exit 1
        }
        set edge gap
    }
    switch -- $edge {
        gap   { set stretch [format "top:%.2f-%.2f" $low $high] ; set edge north }
        west  { set stretch [format "left:%.2f-%.2f" [expr {$band_bottom + $pin_edge_margin}] [expr {$band_top - $pin_edge_margin}]] }
        east  { set stretch [format "right:%.2f-%.2f" [expr {$band_bottom + $pin_edge_margin}] [expr {$band_top - $pin_edge_margin}]] }
        north { set stretch [format "top:%.2f-%.2f" [expr {$core_xlo + $pin_edge_margin}] [expr {$north_end - $pin_edge_margin}]] }
        south { set stretch [format "bottom:%.2f-%.2f" [expr {$core_xlo + $pin_edge_margin}] [expr {$south_end - $pin_edge_margin}]] }
    }
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    puts "pins $group_name: [llength $names] on $stretch"
    set_io_pin_constraint -pin_names $names -region $stretch
    lassign [split [lindex [split $stretch :] 1] -] low high
    dict set group_stretch $group_name [list $edge $low $high $names]
}

# The TopMetal1 straps of both nets alternate every half pitch and reach
# the north and south edges with their via stacks, which shorted pins
# that the placer put under them, so pins keep clear of them there.
set excluded {}
for {set x $top_strap_offset} {$x < $core_xhi} {set x [expr {$x + $top_strap_pitch / 2.0}]} {
    set low [expr {$x - $top_strap_width / 2.0 - $pin_strap_clearance}]
    set high [expr {$x + $top_strap_width / 2.0 + $pin_strap_clearance}]
    lappend excluded -exclude [format "top:%.2f-%.2f" $low $high] -exclude [format "bottom:%.2f-%.2f" $low $high]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded

# ------------------------------------------------------------------
# Pin layers of A0
# ------------------------------------------------------------------

# The pin placer takes either layer of an edge for each pin, so every pin
# is moved to its layer in A0's abstract. The placer's order along each
# edge is kept, and the pins are spread again over the free tracks of
# their stretch, at least two tracks apart, so that no two pins of one
# layer touch.
set a0_pins [dict create]
set table [open $pin_table]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name direction layer x0 y0 x1 y1
    dict set a0_pins $name [list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
close $table

set die_top [um [[$block getDieArea] yMax]]
set die_right [um [[$block getDieArea] xMax]]
dict for {group_name entry} $group_stretch {
    lassign $entry edge low high names
    set vertical [expr {$edge in {north south}}]
    set pitch [expr {$vertical ? $track_pitch_x : $track_pitch_y}]

    set slots {}
    for {set track [expr {int(ceil($low / $pitch))}]} {$track * $pitch <= $high} {incr track} {
        set position [expr {$track * $pitch}]
        set free 1
        if {$vertical} {
            for {set x $top_strap_offset} {$x < $core_xhi} {set x [expr {$x + $top_strap_pitch / 2.0}]} {
                if {abs($position - $x) <= $top_strap_width / 2.0 + $pin_strap_clearance} {
                    set free 0
                }
            }
        }
        if {$free} {
            lappend slots $position
        }
    }

    set order {}
    foreach name $names {
        if {![dict exists $a0_pins $name]} {
            puts stderr "Error: pin $name is not in $pin_table"
            exit 1
        }
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set along [expr {$vertical ? ([um [$box xMin]] + [um [$box xMax]]) / 2.0 : ([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        lappend order [list $name $along]
    }
    set order [lsort -real -index 1 [lsort -index 0 $order]]

    set count [llength $order]
    set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < 2.0} {
        puts stderr "Error: $count pins of $group_name need [expr {2 * $count - 1}] free tracks, the stretch has [llength $slots]"
        exit 1
    }
    set moved 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $order $i] name
        lassign [dict get $a0_pins $name] layer width height
        set slot [expr {$count > 1 ? int(round($i * $step)) : [llength $slots] / 2}]
        set position [lindex $slots $slot]
        switch -- $edge {
            north { set location [list $position [expr {$die_top - $height / 2.0}]] }
            south { set location [list $position [expr {$height / 2.0}]] }
            west  { set location [list [expr {$width / 2.0}] $position] }
            east  { set location [list [expr {$die_right - $width / 2.0}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
        incr moved
    }
    puts [format "pins %s: %d on their A0 layers, %.2f tracks apart over %d free tracks" $group_name $moved $step [llength $slots]]
}

# ------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------

region_geometry
set rows [region_row_area]
puts [format "%-10s %12s" region "row um2"]
dict for {region area} $rows {
    puts [format "%-10s %12.0f" $region $area]
}
lassign [utilization] cells free share
puts [format "free area %.0f um2, synthesized cells %.0f um2 (%.1f%%)" $free $cells [expr {100.0 * $share}]]

save_design 1_floorplan
