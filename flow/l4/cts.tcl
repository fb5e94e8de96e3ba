# ------------------------------------------------------------------
# cts.tcl : L4 clock trees, B0's with an early branch for port flops
# ------------------------------------------------------------------

source [file dirname [info script]]/../b0/cts.tcl

# ------------------------------------------------------------------
# Result and interrupt flops
# ------------------------------------------------------------------

# The flops that launch res_* and irq must not arrive later than A0's
# insertion delay, which the balanced tree of the larger die passes. Each
# group of them (by place, at most clock_leaf_fanout) then gets a buffer
# of its own, hung on the tree net that brings it nearest its target, in
# rounds as for the SRAM taps.
set port_clock_pins {}
foreach cell [get_fanin -to [get_ports $port_flop_ports] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        lappend port_clock_pins [$inst findITerm CLK]
    }
}

estimate_parasitics -placement
set port_latencies [lmap iterm $port_clock_pins {clock_latency [sta::db_to_sta_pin $iterm] $port_flop_clock}]
set latest [tcl::mathfunc::max {*}$port_latencies]
set target [expr {max($register_latency - $port_flop_max_lead, min($port_flop_target, $register_latency - $port_flop_lead))}]
puts [format "early branch: %d port flops, latest %.3f ns, registers' mean %.3f ns, target %.3f ns" \
    [llength $port_clock_pins] $latest $register_latency $target]

if {$latest > $target} {
    set clock_root [[$block findBTerm $port_flop_clock] getNet]
    set port_taps {}
    foreach net [tree_nets $clock_root] {
        if {[$net getBTerms] ne "" || [$net isDoNotTouch]} {
            continue
        }
        set driver [output_iterm [$net getFirstDriverInst]]
        set latency [clock_latency [sta::db_to_sta_pin $driver] $port_flop_clock]
        if {$latency ne ""} {
            lappend port_taps [list $net $latency {*}[iterm_xy $driver]]
        }
    }

    # Groups are split by place until each spans at most port_flop_span,
    # since the interrupt flop lies far from the result flops and a
    # buffer between them left a slow clock edge.
    proc compact_groups {loads} {
        set groups {}
        foreach group [split_by_place $loads $::clock_leaf_fanout] {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $::port_flop_span && [llength $group] > 1} {
                set half [expr {([llength $group] + 1) / 2}]
                lappend groups {*}[compact_groups [lrange [lsort -real -index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}] $group] 0 $half-1]]
                lappend groups {*}[compact_groups [lrange [lsort -real -index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}] $group] $half end]]
            } else {
                lappend groups $group
            }
        }
        return $groups
    }

    set loads [lmap iterm $port_clock_pins {list $iterm {*}[iterm_xy $iterm]}]
    set branches [dict create]
    foreach group [compact_groups $loads] {
        set name port_clock_[dict size $branches]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_flop_cell] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        [output_iterm $buffer] connect $branch
        foreach load $group {
            set iterm [lindex $load 0]
            dict set original $iterm [$iterm getNet]
            $iterm disconnect
            $iterm connect $branch
        }
        dict set members $buffer [lmap load $group {lindex $load 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        dict set branches $buffer [list [lindex [lindex $group 0] 0] $x $y $sram_tap_delay {1e9}]
    }

    for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
        dict for {buffer state} $branches {
            lassign $state pin x y delay best
            lassign [choose_tap $port_taps $x $y [expr {$target - $delay}]] net score latency distance tap_x tap_y
            hang_buffer $buffer $net {*}[midpoint [list $x $y] [list $tap_x $tap_y]]
            dict set chosen $buffer [list $net $latency $distance $tap_x $tap_y]
        }
        detailed_placement
        estimate_parasitics -placement
        set worst 0.0
        dict for {buffer state} $branches {
            lassign $state pin x y delay best
            lassign [dict get $chosen $buffer] net latency distance
            set arrival [clock_latency [sta::db_to_sta_pin $pin] $port_flop_clock]
            set miss [expr {abs($arrival - $target)}]
            set delay [expr {$arrival - $latency - $sram_wire_delay * $distance}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss {*}[dict get $chosen $buffer]]
            }
            dict set branches $buffer [list $pin $x $y $delay $best]
            set worst [expr {max($worst, $miss)}]
        }
        puts [format "early branch, round %d: worst miss %.3f ns" $round $worst]
        if {$worst <= $sram_tap_tolerance} {
            break
        }
    }

    dict for {buffer state} $branches {
        lassign $state pin x y delay best
        lassign $best miss net latency distance tap_x tap_y
        hang_buffer $buffer $net {*}[midpoint [list $x $y] [list $tap_x $tap_y]]
    }

    # A group whose best tap still leads the registers' mean by more than
    # port_flop_max_lead goes back to its leaves, since sign-off's port
    # skew limit binds before the insertion delay does.
    estimate_parasitics -placement
    set kept 0
    dict for {buffer state} $branches {
        set arrival [clock_latency [sta::db_to_sta_pin [lindex $state 0]] $port_flop_clock]
        if {$arrival < $register_latency - $port_flop_max_lead - $sram_tap_tolerance} {
            set branch [[output_iterm $buffer] getNet]
            foreach iterm [dict get $members $buffer] {
                $iterm disconnect
                $iterm connect [dict get $original $iterm]
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch
            dict unset branches $buffer
            puts [format "early branch: a group of %d flops back on its leaves, its best tap at %.3f ns" \
                [llength [dict get $members $buffer]] $arrival]
            continue
        }
        $buffer setDoNotTouch 1
        [[output_iterm $buffer] getNet] setDoNotTouch 1
    }

    # A buffer hung on a leaf, or a group back on its leaves, can take a
    # leaf over the fanout limit. The excess moves behind one more buffer,
    # port-flop loads first and then the earliest registers, which the
    # buffer brings nearer the mean.
    foreach clock_port [list $scan_core_clock $scan_fabric_clock] {
        foreach net [clock_nets [[$block findBTerm $clock_port] getNet]] {
            set port_loads {}
            set other_loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [list $iterm {*}[iterm_xy $iterm]]
                if {$iterm in $port_clock_pins || [string match port_clock_* [[$iterm getInst] getName]]} {
                    lappend port_loads $load
                } else {
                    lappend other_loads $load
                }
            }
            set other_loads [lsort -real -index 3 [lmap load $other_loads {
                set latency [clock_latency [sta::db_to_sta_pin [lindex $load 0]] $port_flop_clock]
                list {*}$load [expr {$latency eq "" ? 1e9 : $latency}]
            }]]
            set loads [concat $port_loads [lmap load $other_loads {lrange $load 0 2}]]
            if {[llength $loads] <= $clock_leaf_fanout} {
                continue
            }
            foreach group [list [lrange $loads 0 [expr {[llength $loads] - $clock_leaf_fanout}]]] {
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
            puts [format "early branch: %s had %d loads, %d moved behind a buffer" [$net getName] [llength $loads] [llength $group]]
        }
    }

    detailed_placement
    check_placement
    global_connect
    save_design 5_1_cts

    estimate_parasitics -placement
    set port_latencies [lmap iterm $port_clock_pins {clock_latency [sta::db_to_sta_pin $iterm] $port_flop_clock}]
    puts [format "early branch: %d buffers, port flops %.3f to %.3f ns" [dict size $branches] \
        [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies]]
}
