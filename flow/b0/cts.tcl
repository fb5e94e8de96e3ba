# ------------------------------------------------------------------
# cts.tcl : B0 clock trees, A0's with leaf buffers sized by arrival
# ------------------------------------------------------------------

source [file dirname [info script]]/../cts.tcl

# ------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------

# The tree builder sizes every leaf for its own slew aim and balances the
# branches behind clock gates against the free ones only coarsely, so the
# leaves of the free-running clock arrive early through larger buffers
# than they need, and they switch on every cycle. Each free leaf that
# drives registers alone is sized again, to the smallest buffer that
# brings its registers in by the latest arrival of any leaf, within the
# slew limit, and else to its fastest size. The leaves behind gates keep
# their size: sizing them too saved 0.35 mW more but took 6,000 um2 of
# buffers out of a layout at the bottom of its utilization window.
# Buffers of a clock tree, each with 1 where a clock gate lies before it
proc clock_buffers {net {gated 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
            lappend found [list $inst $gated] {*}[clock_buffers [[output_iterm $inst] getNet] $gated]
        } elseif {$master in $::clock_gate_cells} {
            lappend found {*}[clock_buffers [[$inst findITerm GCLK] getNet] 1]
        }
    }
    return $found
}

proc register_sinks {inst} {
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] findMTerm Q] eq "NULL"} {
            return {}
        }
        lappend sinks [sta::db_to_sta_pin $iterm]
    }
    return $sinks
}

# Latest arrival and slew at a leaf's registers
proc leaf_timing {sinks} {
    set arrival 0.0
    set slew 0.0
    foreach pin $sinks {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $arrival $slew]
}

estimate_parasitics -placement
set masters [lmap cell $clock_leaf_cells {[ord::get_db] findMaster $cell}]

foreach clock_port [list $scan_core_clock $scan_fabric_clock] {
    set leaves {}
    set latest 0.0
    foreach entry [clock_buffers [[$block findBTerm $clock_port] getNet]] {
        lassign $entry inst gated
        set sinks [register_sinks $inst]
        if {[llength $sinks] == 0} {
            continue
        }
        if {$gated || [$inst isDoNotTouch]} {
            set latest [expr {max($latest, [lindex [leaf_timing $sinks] 0])}]
        } else {
            lappend leaves [list $inst $sinks [$inst getMaster]]
        }
    }

    # Arrival and slew of each free leaf at each size
    set before {}
    foreach leaf $leaves {
        lassign $leaf inst sinks original
        lappend before [lindex [leaf_timing $sinks] 0]
        set options {}
        set fastest 1e9
        foreach master $masters {
            $inst swapMaster $master
            lassign [leaf_timing $sinks] arrival slew
            lappend options [list $master $arrival $slew]
            if {$slew <= $clock_leaf_slew} {
                set fastest [expr {min($fastest, $arrival)}]
            }
        }
        $inst swapMaster $original
        dict set choices $inst $options
        if {$fastest < 1e9} {
            set latest [expr {max($latest, $fastest)}]
        }
    }

    # Smallest size within the slew limit that reaches the latest arrival,
    # else the fastest size
    set sizes [dict create]
    foreach leaf $leaves {
        lassign $leaf inst sinks original
        set pick ""
        set fastest ""
        foreach option [dict get $choices $inst] {
            lassign $option master arrival slew
            if {$slew > $clock_leaf_slew} {
                continue
            }
            if {$pick eq "" && $arrival <= $latest + $clock_leaf_tolerance} {
                set pick $master
            }
            if {$fastest eq "" || $arrival < [lindex $fastest 1]} {
                set fastest [list $master $arrival]
            }
        }
        if {$pick eq ""} {
            set pick [expr {$fastest eq "" ? $original : [lindex $fastest 0]}]
        }
        $inst swapMaster $pick
        dict incr sizes [$pick getName]
    }

    set after [lmap leaf $leaves {lindex [leaf_timing [lindex $leaf 1]] 0}]
    if {[llength $leaves]} {
        puts [format "leaves %s: %d free leaves sized to %s; latest leaf arrival %.3f ns; free leaf arrivals %.3f to %.3f ns before, %.3f to %.3f ns after" \
            $clock_port [llength $leaves] $sizes $latest [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
            [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
    }
}

# ------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------

# With the wider skew limit the tree builder drove all 14 leaves of
# clk_fabric from the port, and A0's SRAM tap step, which checks a net's
# loads only while it searches, hung six taps on one clk_core net of
# three loads. The fanout limit of 8 holds on clock nets too. A net over
# it gets a buffer for each group of its loads, split by place, so that
# every load moves by the same delay; where the SRAM taps alone bring the
# net over, only they move, so that the registers keep their arrival.
proc clock_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
            lappend found {*}[clock_nets [[output_iterm $inst] getNet]]
        } elseif {$master in $::clock_gate_cells} {
            lappend found {*}[clock_nets [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}

set taps [dict values $tap_buffers]
set splits 0
foreach clock_port [list $scan_core_clock $scan_fabric_clock] {
    foreach net [clock_nets [[$block findBTerm $clock_port] getNet]] {
        set loads {}
        set tap_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[iterm_xy $iterm]]
                if {[$iterm getInst] in $taps} {
                    lappend tap_loads [lindex $loads end]
                }
            }
        }
        if {[llength $loads] <= $clock_leaf_fanout} {
            continue
        }
        set moving $loads
        if {[llength $tap_loads] && [llength $loads] - [llength $tap_loads] + 1 <= $clock_leaf_fanout} {
            set moving $tap_loads
        }
        foreach group [split_by_place $moving $clock_leaf_fanout] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set name clock_split_[incr splits]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_cell] $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            foreach load $group {
                set iterm [lindex $load 0]
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $branch
                $inst setDoNotTouch $kept
            }
            [$buffer findITerm A] connect $net
            [output_iterm $buffer] connect $branch
            $buffer setLocation [dbu $x] [dbu $y]
            $buffer setPlacementStatus PLACED
        }
        puts [format "fanout: %s had %d loads, %d moved behind new buffers" [$net getName] [llength $loads] [llength $moving]]
    }
}
puts "fanout: $splits buffers added"

detailed_placement
check_placement
global_connect

save_design 5_1_cts

estimate_parasitics -placement
report_clock_skew
