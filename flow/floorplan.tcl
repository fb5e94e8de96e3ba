# ------------------------------------------------------------------
# floorplan.tcl : die, rows, tracks, macros, keep-out and pins
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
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
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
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

# Row bottoms from both edges inwards: S1, street, S2, spacing, A from the
# south, and the mirror of it from the north. The centre band is what is
# left between A and B.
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
# lies on the row's outer line, so the shorter macro of a row leaves its
# spare height on the street side.
foreach row $macro_rows {
    lassign $row row_name members start pins
    set positions [dict create]
    if {$start eq "east"} {
        set x $core_xhi
        foreach role [lreverse $members] {
            set width [lindex [macro_size [dict get $macros $role]] 0]
            set x [expr {floor(($x - $width) / $site_width) * $site_width}]
            dict set positions $role $x
            set x [expr {$x - $macro_channel}]
        }
    } else {
        # The corridor walls stand on gcell edges, so that no gcell beside
        # them is split by a macro and left with a few tracks.
        lassign $start west_gap east_gap
        set first [lindex $members 0]
        set last [lindex $members end]
        set width [lindex [macro_size [dict get $macros $first]] 0]
        dict set positions $first [expr {ceil(($core_xlo + $west_gap + $width) / $route_gcell) * $route_gcell - $width}]
        set width [lindex [macro_size [dict get $macros $last]] 0]
        dict set positions $last [expr {floor(($core_xhi - $east_gap - $width) / $route_gcell) * $route_gcell}]
    }
    set row_top [expr {$row_bottom($row_name) + [row_height $members]}]
    foreach role $members {
        set inst [dict get $macros $role]
        set height [lindex [macro_size $inst] 1]
        if {$pins eq "north"} {
            set orient MX
            set y $row_bottom($row_name)
        } else {
            set orient R0
            set y [expr {$row_top - $height}]
        }
        set x [dict get $positions $role]
        set y [expr {round($y / 0.005) * 0.005}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "%-8s %-48s %9.3f %9.3f %s" $role [$inst getName] $x $y $orient]
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows are cut out of a box, so that neither cells nor followpins reach it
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

# Back-to-back rows (S2 and A, B and N2) leave a slot as long as the longer
# row. Where one row ends first, the slot is a single row of sites under the
# other row's macro, whose cells can reach their street only around it, so
# the whole slot is kept free.
proc row_members {row_name} {
    return [lindex [lindex $::macro_rows [lsearch -index 0 $::macro_rows $row_name]] 1]
}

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

# Wires between the corridors or gaps and the street or band turn round
# the macro corners on the open side of each inner row, and crowd the
# gcells there, so those corners hold no cells.
foreach row $macro_rows {
    lassign $row row_name members start pins
    if {$start eq "east"} {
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
# Process-monitor keep-out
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

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Stretches beside the centre band (west, east) and beside the rows' west
# ends (north, south)
set band_bottom [expr {$row_bottom(A) + [row_height [row_members A]]}]
set band_top $row_bottom(B)
set north_end [um [[[dict get $macros spec3] getBBox] xMin]]
set south_end [um [[[dict get $macros spec0] getBBox] xMin]]

foreach group $pin_groups {
    lassign $group group_name edge patterns
    switch -- $edge {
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
}

set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------

region_geometry
set rows [region_row_area]
puts [format "%-10s %12s" region "row um2"]
dict for {region area} $rows {
    puts [format "%-10s %12.0f" $region $area]
}

save_design 1_floorplan
