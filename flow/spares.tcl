# ------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 3_1_global

set db [ord::get_db]
set block [ord::get_db_block]
region_geometry

# ------------------------------------------------------------------
# Group size and count
# ------------------------------------------------------------------

set group_area 0.0
foreach {cell count} $spare_group {
    set master [$db findMaster $cell]
    set group_area [expr {$group_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set tie_master [$db findMaster [lindex $spare_tie_cell 0]]
set group_area [expr {$group_area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]

# Spares are a share of the final cell area, which the tree, hold cells
# and repair will still enlarge, so the placed area is scaled first.
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[counted_cell $inst]} {
        set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set final_area [expr {$placed_area * (1.0 + $area_growth)}]
set group_target [expr {int(ceil($spare_share * $final_area / ((1.0 - $spare_share) * $group_area)))}]
puts [format "group %.1f um2, placed cells %.0f um2, final estimate %.0f um2, %d groups" \
    $group_area $placed_area $final_area $group_target]

# ------------------------------------------------------------------
# Logic cells and candidate places by region
# ------------------------------------------------------------------

# Both are counted on a grid of spare_grid um: a grid square holds logic
# if a cell centre falls in it, and may take a group if it has rows.
proc grid_key {x y} {
    return [list [expr {int(floor($x / $::spare_grid))}] [expr {int(floor($y / $::spare_grid))}]]
}

proc grid_center {key} {
    lassign $key i j
    return [list [expr {($i + 0.5) * $::spare_grid}] [expr {($j + 0.5) * $::spare_grid}]]
}

set demand [dict create]
set region_area [dict create]
foreach inst [$block getInsts] {
    if {![counted_cell $inst]} {
        continue
    }
    lassign [inst_center $inst] x y
    set region [region_of $x $y]
    dict set demand $region [grid_key $x $y] 1
    dict set region_area $region [expr {[lookup $region_area $region 0.0] + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}

set candidates [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    for {set x [expr {[um [$box xMin]] + $spare_grid / 2.0}]} {$x < [um [$box xMax]]} {set x [expr {$x + $spare_grid / 2.0}]} {
        set key [grid_key $x $y]
        lassign [grid_center $key] cx cy
        dict set candidates [region_of $cx $cy] $key 1
    }
}

# ------------------------------------------------------------------
# Group places, region by region
# ------------------------------------------------------------------

# Greedy cover: each step takes the candidate that reaches most logic not
# yet within spare_cover_radius of a group. The radius stays below the
# rule's 100 um, to allow for legalization and the group's own width.
proc cover_region {region} {
    set reach [expr {int(ceil($::spare_cover_radius / $::spare_grid))}]
    set limit [expr {($::spare_cover_radius / $::spare_grid) ** 2}]
    set open [dict create]
    foreach key [dict keys [lookup $::demand $region {}]] {
        if {![dict exists $::covered $key]} {
            dict set open $key 1
        }
    }
    set chosen {}
    set places [dict keys [lookup $::candidates $region {}]]
    while {[dict size $open] > 0} {
        set best ""
        set best_count 0
        foreach key $places {
            lassign $key i j
            set count 0
            for {set di -$reach} {$di <= $reach} {incr di} {
                for {set dj -$reach} {$dj <= $reach} {incr dj} {
                    if {$di * $di + $dj * $dj <= $limit && [dict exists $open [list [expr {$i + $di}] [expr {$j + $dj}]]]} {
                        incr count
                    }
                }
            }
            if {$count > $best_count} {
                set best $key
                set best_count $count
            }
        }
        if {$best eq ""} {
            puts stderr "Error: logic in $region that no place in the region reaches ([lrange [dict keys $open] 0 5])"
            exit 1
        }
        lappend chosen $best
        lassign $best i j
        for {set di -$reach} {$di <= $reach} {incr di} {
            for {set dj -$reach} {$dj <= $reach} {incr dj} {
                if {$di * $di + $dj * $dj <= $limit} {
                    set key [list [expr {$i + $di}] [expr {$j + $dj}]]
                    dict unset open $key
                    dict set ::covered $key 1
                }
            }
        }
    }
    return $chosen
}

# Groups beyond the cover go where logic is farthest from any group
proc add_farthest {region chosen count} {
    for {set n 0} {$n < $count} {incr n} {
        set best ""
        set best_distance -1.0
        foreach key [dict keys [lookup $::candidates $region {}]] {
            if {![dict exists $::demand $region $key]} {
                continue
            }
            set nearest 1e9
            foreach place $chosen {
                set di [expr {[lindex $key 0] - [lindex $place 0]}]
                set dj [expr {[lindex $key 1] - [lindex $place 1]}]
                set nearest [expr {min($nearest, $di * $di + $dj * $dj)}]
            }
            if {$nearest > $best_distance} {
                set best $key
                set best_distance $nearest
            }
        }
        if {$best eq ""} {
            break
        }
        lappend chosen $best
    }
    return $chosen
}

# Larger regions go first, and logic that their groups already reach near
# a region border needs no group of its own.
set total_logic 0.0
set by_area {}
dict for {region area} $region_area {
    set total_logic [expr {$total_logic + $area}]
    lappend by_area [list $area $region]
}
set covered [dict create]
set places {}
puts [format "%-10s %8s %8s %8s" region cover share groups]
foreach entry [lsort -real -decreasing -index 0 $by_area] {
    set region [lindex $entry 1]
    set cover [cover_region $region]
    set share [expr {int(round($group_target * [dict get $region_area $region] / $total_logic))}]
    set chosen [add_farthest $region $cover [expr {max(0, $share - [llength $cover])}]]
    puts [format "%-10s %8d %8d %8d" $region [llength $cover] $share [llength $chosen]]
    foreach key $chosen {
        lappend places [list $region {*}[grid_center $key]]
    }
}

# ------------------------------------------------------------------
# Clock leaves and resets
# ------------------------------------------------------------------

# Each domain's ungated flops with a real reset (not a tie) are the leaves
# that spare flops join, for both their clock and their reset.
set ungated [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$clock eq "" || $gated || $reset_net eq "NULL"} {
        continue
    }
    set driver [$reset_net getFirstDriverInst]
    if {$driver ne "NULL" && [string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
        continue
    }
    if {[$reset_net getName] in $spare_raw_resets} {
        continue
    }
    dict lappend ungated $clock $inst
}
foreach clock [list $scan_core_clock $scan_fabric_clock] {
    if {![dict exists $ungated $clock]} {
        puts stderr "Error: no ungated flop with a reset on $clock"
        exit 1
    }
    puts "$clock: [llength [dict get $ungated $clock]] ungated flops with a reset"
}

proc nearest_flop {flops x y} {
    set best ""
    set best_distance 1e18
    foreach inst $flops {
        lassign [inst_center $inst] fx fy
        set distance [expr {($fx - $x) * ($fx - $x) + ($fy - $y) * ($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best [expr {sqrt($best_distance)}]]
}

# A group takes clk_fabric where the nearest ungated flop is a fabric one.
# The group nearest to the fabric flops takes it in any case, so that both
# clocks have spare flops.
set fabric_flops [dict get $ungated $scan_fabric_clock]
set core_flops [dict get $ungated $scan_core_clock]
set fabric_x 0.0
set fabric_y 0.0
foreach inst $fabric_flops {
    lassign [inst_center $inst] x y
    set fabric_x [expr {$fabric_x + $x / [llength $fabric_flops]}]
    set fabric_y [expr {$fabric_y + $y / [llength $fabric_flops]}]
}
set fabric_group -1
set fabric_distance 1e18
for {set g 0} {$g < [llength $places]} {incr g} {
    lassign [lindex $places $g] region x y
    set distance [expr {($x - $fabric_x) ** 2 + ($y - $fabric_y) ** 2}]
    if {$distance < $fabric_distance} {
        set fabric_group $g
        set fabric_distance $distance
    }
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set group_list [open $out_dir/spare_groups.tsv w]
puts $group_list "group\tregion\tx_um\ty_um\tclock\tcells"
set flop_count [dict create]

for {set g 0} {$g < [llength $places]} {incr g} {
    lassign [lindex $places $g] region x y
    set prefix [format "spare_%03d" $g]
    lassign [nearest_flop $fabric_flops $x $y] fabric_leaf fabric_reach
    lassign [nearest_flop $core_flops $x $y] core_leaf core_reach
    if {$g == $fabric_group || $fabric_reach < $core_reach} {
        set clock $scan_fabric_clock
        set leaf $fabric_leaf
    } else {
        set clock $scan_core_clock
        set leaf $core_leaf
    }

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm [lindex $spare_tie_cell 1]] connect $low
    set members [list $tie]
    foreach {cell count} $spare_group {
        set master [$db findMaster $cell]
        set kind [regsub {^sg13g2_} [regsub {_[0-9]+$} $cell ""] ""]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind$k]
            lappend members $inst
            if {[is_scan_flop $inst]} {
                [$inst findITerm CLK] connect [[$leaf findITerm CLK] getNet]
                [$inst findITerm RESET_B] connect [[$leaf findITerm RESET_B] getNet]
                [$inst findITerm SCE] connect $scan_enable_net
                [$inst findITerm D] connect $low
                [$inst findITerm SCD] connect $low
                dict incr flop_count $clock
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }

    # Side by side in one row, centred on the place; legalization follows.
    # Gates and the tie are dont_touch, so that repair keeps them. Flops stay
    # free, because the tree builder moves their clock pins onto its leaves.
    set width 0.0
    foreach inst $members {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    set cx [expr {floor(($x - $width / 2.0) / $site_width) * $site_width}]
    set names {}
    foreach inst $members {
        $inst setLocation [dbu $cx] [dbu $y]
        $inst setPlacementStatus PLACED
        if {![is_scan_flop $inst]} {
            $inst setDoNotTouch 1
        }
        set cx [expr {$cx + [um [[$inst getMaster] getWidth]]}]
        lappend names [$inst getName]
    }
    puts $group_list [format "%s\t%s\t%.1f\t%.1f\t%s\t%s" $prefix $region $x $y $clock [join $names ,]]
}
close $group_list

# ------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------

# Spare flops must sit on ungated leaves, so that an ECO flop samples on
# every edge of its clock.
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]] && [is_scan_flop $inst]} {
        lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
        if {$clock eq "" || $gated} {
            puts stderr "Error: spare flop [$inst getName] is behind a clock gate"
            exit 1
        }
    }
}

global_connect
set spare_area [expr {[llength $places] * $group_area}]
puts [format "%d groups, %.0f um2, %.2f%% of the final estimate; flops %s" [llength $places] \
    $spare_area [expr {100.0 * $spare_area / ($final_area + $spare_area)}] $flop_count]

save_design 3_2_spares
