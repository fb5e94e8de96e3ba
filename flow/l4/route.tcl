# ------------------------------------------------------------------
# route.tcl : L4 detailed route and the clock's early leaves
# ------------------------------------------------------------------

source [file dirname [info script]]/../route.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------

# The tree builder balances on estimated wires, and registers far from
# the pin came out of routing up to 0.08 ns earlier against their
# estimate than those near it. On the extracted wires, each leaf buffer
# whose registers lead the latest by more than clock_leaf_window takes
# the smaller cell that brings its earliest register nearest that window
# without passing the latest, and its nets are routed again.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc leaf_latencies {leaf} {
    set latencies {}
    foreach iterm [[[output_iterm $leaf] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend latencies [clock_latency [sta::db_to_sta_pin $iterm] $::clock_root_port slow]
        }
    }
    return $latencies
}

# Leaves that drive register clock pins alone
set leaves [dict create]
set latest 0.0
foreach pin [all_registers -clock $clock_root_port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] findMTerm Q] eq "NULL"} {
        continue
    }
    set latency [clock_latency $pin $clock_root_port slow]
    set latest [expr {max($latest, $latency)}]
    set leaf [[$iterm getNet] getFirstDriverInst]
    if {$leaf ne "NULL" && [[$leaf getMaster] getName] in $clock_leaf_cells} {
        dict lappend leaves $leaf $latency
    }
}
set bound [expr {$latest - $clock_leaf_window}]

set resized {}
dict for {leaf latencies} $leaves {
    if {[tcl::mathfunc::min {*}$latencies] >= $bound || [$leaf isDoNotTouch]} {
        continue
    }
    set original [$leaf getMaster]
    set best [list [$original getName] [expr {$bound - [tcl::mathfunc::min {*}$latencies]}]]
    foreach cell $clock_leaf_cells {
        if {[[$db findMaster $cell] getWidth] >= [$original getWidth]} {
            continue
        }
        $leaf swapMaster [$db findMaster $cell]
        set trial [leaf_latencies $leaf]
        set miss [expr {abs($bound - [tcl::mathfunc::min {*}$trial])}]
        if {[tcl::mathfunc::max {*}$trial] <= $latest && $miss < [lindex $best 1]} {
            set best [list $cell $miss]
        }
    }
    $leaf swapMaster $original
    if {[lindex $best 0] ne [$original getName]} {
        lappend resized [list $leaf [lindex $best 0]]
    }
}
puts [format "early leaves: latest register %.3f ns, window from %.3f ns, %d of %d leaves resized" \
    $latest $bound [llength $resized] [dict size $leaves]]

if {[llength $resized]} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places $inst [$inst getLocation]
    }
    global_route -start_incremental
    set touched [dict create]
    foreach entry $resized {
        lassign $entry leaf cell
        $leaf swapMaster [$db findMaster $cell]
        dict set touched $leaf 1
    }
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} {
            dict set touched $inst 1
        }
    }
    set nets [dict create]
    foreach inst [dict keys $touched] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_in_detail
    global_connect
    set markers [count_markers]
    puts "early leaves: [dict size $touched] cells and [dict size $nets] nets routed again, $markers markers"
    save_design 6_route

    extract_wires 6_route
    report_corners route
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    if {$markers > 0} {
        puts "Warning: the route leaves $markers markers, listed in route_drc.rpt"
    }
}
