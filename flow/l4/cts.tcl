# ------------------------------------------------------------------
# cts.tcl : L4 clock trees from the pin
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
load_design 3_place
set_thread_count $backend_thread_count
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    puts stderr "Error: no instance matches $pattern"
    exit 1
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst {kinds buf}} {
    return [regexp "^sg13g2_($kinds)_\[0-9\]+\$" [[$inst getMaster] getName]]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [inst_center [$iterm getInst]]
    }
    return [list [um $x] [um $y]]
}

proc centroid {loads} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    return [list $x $y]
}

proc split_by_place {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set cut [expr {($groups / 2) * $fanout}]
    return [concat [split_by_place [lrange $sorted 0 $cut-1] $fanout] \
                   [split_by_place [lrange $sorted $cut end] $fanout]]
}

# A buffer placed at x y, driven from net, with a new net of its own
proc add_buffer {name cell net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [output_iterm $buffer] connect $branch
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc move_load {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc pin_latency {iterm clock} {
    return [clock_latency [sta::db_to_sta_pin $iterm] $clock]
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# As in A0: a buffer on each switching port, kept from timing repair
buffer_ports
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[is_buffer $inst]} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "port buffers: $port_buffers of [llength [$block getBTerms]] ports"

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Each gate goes to the centre of the registers it drives, before the
# reset and scan-enable trees reach its pins.
proc gate_registers {gate} {
    set found {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] getName] in $::clock_gate_cells} {
            lappend found {*}[gate_registers $inst]
        } else {
            lappend found [list $load {*}[iterm_xy $load]]
        }
    }
    return $found
}

set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        lassign [centroid [gate_registers $inst]] x y
        $inst setLocation [dbu $x] [dbu $y]
        incr gates
    }
}
detailed_placement
puts "gates: $gates clock gates at the centre of their registers"

# ------------------------------------------------------------------
# Core reset and scan enable trees
# ------------------------------------------------------------------

# As in A0: the chains that placement repair strung on both nets are
# taken out, and each net is rebuilt as a placed tree split by place.
proc buffers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found $inst {*}[buffers_behind [[output_iterm $inst] getNet]]
        }
    }
    return $found
}

proc build_buffer_tree {net cells fanout prefix} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    set level 0
    set built {}
    while {[llength $loads] > 1} {
        set next {}
        foreach group [split_by_place $loads $fanout] {
            lassign [centroid $group] x y
            set cell [lindex $cells [expr {$level > 0}]]
            set buffer [add_buffer ${prefix}_${level}_[llength $next] $cell $net $x $y]
            set branch [[output_iterm $buffer] getNet]
            $branch setSigType SIGNAL
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend built $buffer $branch
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set loads $next
        incr level
    }
    foreach object $built {
        $object setDoNotTouch 1
    }
    return [list $level [expr {[llength $built] / 2}]]
}

proc repeaters_behind {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer $inst buf|inv]} {
            set next [expr {$parity ^ [is_buffer $inst inv]}]
            lappend found [list $inst ""] {*}[repeaters_behind [[output_iterm $inst] getNet] $next]
        } elseif {$parity} {
            puts stderr "Error: [$inst getName] takes the inverted scan enable"
            exit 1
        } else {
            lappend found [list "" $iterm]
        }
    }
    return $found
}

# Each reset leaves the synchronizer through its test-mode bypass cell:
# the core reset behind the last stage and the port registers' reset
# behind the second. A repair buffer between a stage and its bypass cell
# is passed over.
foreach {stage_name prefix} $reset_sync_trees {
    set stage [find_inst ${stage_name}*]
    set reset_net ""
    set nets [list [[$stage findITerm Q] getNet]]
    while {$reset_net eq "" && [llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    continue
                }
                if {[is_buffer $inst buf]} {
                    lappend next [[output_iterm $inst] getNet]
                } elseif {![is_buffer $inst inv]} {
                    set reset_net [[output_iterm $inst] getNet]
                }
            }
        }
        set nets $next
    }
    if {$reset_net eq ""} {
        puts stderr "Error: no reset net behind [$stage getName]"
        exit 1
    }
    set chain [buffers_behind $reset_net]
    if {[llength $chain]} {
        remove_buffers [lmap inst $chain {$inst getName}]
    }
    set loads [expr {[llength [$reset_net getITerms]] - 1}]
    lassign [build_buffer_tree $reset_net $reset_tree_cells $reset_tree_fanout $prefix] levels buffers
    puts [format "%s: %d buffers removed, %d buffers in %d levels for %d loads" \
        [string map {_ " "} $prefix] [llength $chain] $buffers $levels $loads]
}

# Every clock gate of L4 exists in the RTL, so the scan-enable tree takes
# all of their test-enable pins here, within its fanout.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set repeaters {}
set scan_loads {}
foreach entry [repeaters_behind $scan_net 0] {
    lassign $entry inst iterm
    if {$inst ne ""} {
        lappend repeaters $inst
    } elseif {[$iterm getNet] ne $scan_net} {
        lappend scan_loads $iterm
    }
}
foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $scan_net
}
set branches [lmap inst $repeaters {[output_iterm $inst] getNet}]
foreach inst $repeaters {
    odb::dbInst_destroy $inst
}
foreach net $branches {
    odb::dbNet_destroy $net
}
set loads [llength [$scan_net getITerms]]
lassign [build_buffer_tree $scan_net $scan_tree_cells $scan_tree_fanout scan_tree] levels buffers
puts [format "scan enable tree: %d buffers and inverters removed, %d buffers in %d levels for %d loads" \
    [llength $repeaters] $buffers $levels $loads]

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The SRAM clock pins leave the core clock while the trees are built, so
# that they are not balanced with the registers.
set clock_net [[$block findBTerm $clock_root_port] getNet]
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
            dict lappend sram_pins $inst $iterm
            $iterm disconnect
        }
    }
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout {*}[tool_options clock_tree_synthesis]
set ::clock_tree_built 1
read_sdc $::env(RSCP_SDC)
estimate_parasitics -placement

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_mean {clock} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] findMTerm Q] ne "NULL"} {
            lappend latencies [clock_latency $pin $clock]
        }
    }
    return [list [mean $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

lassign [register_mean $clock_root_port] register_latency earliest latest
puts [format "clock tree: %s registers %.3f to %.3f ns, mean %.3f ns" $clock_root_port $earliest $latest $register_latency]

# ------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------

# Every net of the tree below the pin, through buffers and inverters only
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst buf|inv]} {
            lappend found {*}[tree_nets [[output_iterm $inst] getNet]]
        }
    }
    return $found
}

# A net is tapped at its pin nearest the branch, since its upper levels
# run long wires whose driver may stand far from the registers.
set taps {}
foreach net [tree_nets $clock_net] {
    if {[$net getBTerms] ne ""} {
        continue
    }
    set driver [output_iterm [$net getFirstDriverInst]]
    set latency [pin_latency $driver $clock_root_port]
    if {$latency ne ""} {
        lappend taps [list $net $latency [lmap iterm [$net getITerms] {iterm_xy $iterm}]]
    }
}

# A branch goes on the tree net that brings its pins nearest the wanted
# arrival, taken as the net's latency, the branch buffer's delay and a
# delay per um of wire. The buffer's share is measured after each round.
proc choose_tap {taps x y wanted} {
    set best ""
    foreach tap $taps {
        lassign $tap net latency points
        set distance 1e9
        foreach point $points {
            lassign $point point_x point_y
            if {abs($point_x - $x) + abs($point_y - $y) < $distance} {
                set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
                set tap_x $point_x
                set tap_y $point_y
            }
        }
        if {$distance > $::sram_tap_reach || [llength [$net getITerms]] > $::clock_leaf_fanout} {
            continue
        }
        set score [expr {abs($latency + $::sram_wire_delay * $distance - $wanted) + $::sram_wire_delay * $distance / 4}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $net $score $latency $distance $tap_x $tap_y]
        }
    }
    return $best
}

proc hang_buffer {buffer net x y} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
}

# A hung buffer stands a share clock_hang_share of the way from its net's
# pin to its loads, so that its own wire loads the tree little.
proc near_driver {tap_x tap_y x y} {
    return [list [expr {$tap_x + $::clock_hang_share * ($x - $tap_x)}] [expr {$tap_y + $::clock_hang_share * ($y - $tap_y)}]]
}

# ------------------------------------------------------------------
# SRAM clock leads
# ------------------------------------------------------------------

# Each macro's branch is a small buffer at the tap, which loads the tree
# no more than a register does, driving a sized buffer a short way
# towards the macro. With the sized buffer alone on the tree's nets, the
# branches loaded the tree's upper levels and made the registers 0.08 ns
# later on the mean and up to 0.1 ns apart from region to region.
lassign [register_mean $clock_root_port] register_latency
set sram_target [expr {$register_latency - $sram_clock_lead}]
set tap_buffers [dict create]
dict for {inst iterms} $sram_pins {
    set index [dict size $tap_buffers]
    set tap [add_buffer sram_tap_$index $sram_tap_cell $clock_net {*}[inst_center $inst]]
    set buffer [add_buffer sram_clock_$index $sram_clock_cell [[output_iterm $tap] getNet] {*}[inst_center $inst]]
    foreach iterm $iterms {
        $iterm connect [[output_iterm $buffer] getNet]
    }
    dict set tap_buffers $inst [list $tap $buffer]
    dict set delays $inst [expr {2 * $sram_tap_delay}]
    dict set best $inst [list 1e9]
}

proc hang_branch {inst net tap_x tap_y} {
    lassign [dict get $::tap_buffers $inst] tap buffer
    lassign [iterm_xy [lindex [dict get $::sram_pins $inst] 0]] x y
    hang_buffer $tap $net $tap_x $tap_y
    $buffer setLocation {*}[lmap value [near_driver $tap_x $tap_y $x $y] {dbu $value}]
}

for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
    dict for {inst buffers} $tap_buffers {
        lassign [iterm_xy [lindex [dict get $sram_pins $inst] 0]] x y
        lassign [choose_tap $taps $x $y [expr {$sram_target - [dict get $delays $inst]}]] net score latency distance tap_x tap_y
        hang_branch $inst $net $tap_x $tap_y
        dict set chosen $inst [list $net $latency $distance $tap_x $tap_y]
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    dict for {inst buffers} $tap_buffers {
        lassign [dict get $chosen $inst] net latency distance
        set arrival [pin_latency [lindex [dict get $sram_pins $inst] 0] $clock_root_port]
        set miss [expr {abs($arrival - $sram_target)}]
        dict set delays $inst [expr {$arrival - $latency - $sram_wire_delay * $distance}]
        if {$miss < [lindex [dict get $best $inst] 0]} {
            dict set best $inst [list $miss {*}[dict get $chosen $inst]]
        }
        set worst [expr {max($worst, $miss)}]
    }
    puts [format "SRAM taps, round %d: worst miss %.3f ns" $round $worst]
    if {$worst <= $sram_tap_tolerance} {
        break
    }
}
dict for {inst buffers} $tap_buffers {
    lassign [dict get $best $inst] miss net latency distance tap_x tap_y
    hang_branch $inst $net $tap_x $tap_y
}

# The taps come in steps of one tree level, so each macro's buffer is
# then sized to bring its arrival nearest the target.
foreach cell $sram_clock_sizes {
    dict for {inst buffers} $tap_buffers {
        [lindex $buffers 1] swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    dict for {inst buffers} $tap_buffers {
        set miss [expr {abs([pin_latency [lindex [dict get $sram_pins $inst] 0] $clock_root_port] - $sram_target)}]
        if {$cell eq [lindex $sram_clock_sizes 0] || $miss < [lindex [dict get $sizes $inst] 1]} {
            dict set sizes $inst [list $cell $miss]
        }
    }
}
dict for {inst buffers} $tap_buffers {
    [lindex $buffers 1] swapMaster [$db findMaster [lindex [dict get $sizes $inst] 0]]
}
estimate_parasitics -placement

# A branch still early, whose nearest nets all lead by more than its
# band, gets delay buffers between its two buffers.
set sram_delays 0
dict for {inst buffers} $tap_buffers {
    lassign $buffers tap buffer
    set pin [lindex [dict get $sram_pins $inst] 0]
    for {set count 0} {$count < $sram_delay_limit} {incr count} {
        set arrival [pin_latency $pin $clock_root_port]
        if {$arrival >= $sram_target - $sram_tap_tolerance} {
            break
        }
        lassign [inst_center $tap] x y
        set delay [add_buffer sram_delay_$sram_delays $sram_delay_cell [[$buffer findITerm A] getNet] $x $y]
        move_load [$buffer findITerm A] [[output_iterm $delay] getNet]
        estimate_parasitics -placement
        if {abs([pin_latency $pin $clock_root_port] - $sram_target) > abs($arrival - $sram_target)} {
            move_load [$buffer findITerm A] [[$delay findITerm A] getNet]
            set net [[output_iterm $delay] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        dict lappend tap_buffers $inst $delay
        incr sram_delays
    }
}
puts "SRAM taps: $sram_delays delay buffers"
dict for {inst buffers} $tap_buffers {
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        [[output_iterm $buffer] getNet] setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# The registers that launch res_* and irq are clocked at about the
# registers' mean, at most port_flop_lead ahead of it: the outputs' hold
# is counted from that mean, so an earlier register needs delay cells on
# its path to the pin. Where the tree builder leaves them off that
# window, on either side, they move in groups by place below one branch
# buffer, hung on the tree net that brings the earliest and the latest
# nearest the target.
set port_clock_pins {}
foreach cell [get_fanin -to [get_ports $port_flop_ports] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            puts stderr "Error: [$inst getName] is clocked through [expr {$driver eq "NULL" ? "no buffer" : [$driver getName]}]"
            exit 1
        }
        lappend port_clock_pins [$inst findITerm CLK]
    }
}

proc port_window {} {
    set latencies [lmap iterm $::port_clock_pins {pin_latency $iterm $::clock_root_port}]
    return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

lassign [register_mean $clock_root_port] register_latency
set port_target [expr {$register_latency - $port_flop_lead}]
lassign [port_window] port_earliest port_latest
set port_miss [expr {max(abs($port_earliest - $port_target), abs($port_latest - $port_target))}]
set port_branch [expr {$port_miss > $port_flop_tolerance}]
puts [format "port registers: %d, %.3f to %.3f ns, registers' mean %.3f ns, target %.3f ns, branch %s" \
    [llength $port_clock_pins] $port_earliest $port_latest $register_latency $port_target \
    [expr {$port_branch ? "built" : "not built"}]]

set port_buffers {}
if {$port_branch} {
    # Groups by place, halved across their longer side until each spans
    # at most port_flop_span, since the interrupt register lies far from
    # the result registers.
    set loads [lmap iterm $port_clock_pins {list $iterm {*}[iterm_xy $iterm]}]
    set pending [split_by_place $loads $clock_leaf_fanout]
    set port_groups {}
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $port_flop_span || [llength $group] == 1} {
            lappend port_groups $group
            continue
        }
        set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
        set half [expr {([llength $sorted] + 1) / 2}]
        lappend pending [lrange $sorted 0 $half-1] [lrange $sorted $half end]
    }

    lassign [centroid $loads] port_x port_y
    set port_root [add_buffer port_clock_root $port_flop_cell $clock_net $port_x $port_y]
    foreach group $port_groups {
        lassign [centroid $group] x y
        set buffer [add_buffer port_clock_[llength $port_buffers] $port_flop_cell [[output_iterm $port_root] getNet] $x $y]
        foreach load $group {
            move_load [lindex $load 0] [[output_iterm $buffer] getNet]
        }
        lappend port_buffers $buffer
    }
    puts [format "port registers: %d groups" [llength $port_buffers]]

    set delay [expr {2 * $sram_tap_delay}]
    set best {1e9}
    for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
        lassign [choose_tap $taps $port_x $port_y [expr {$port_target - $delay}]] net score latency distance tap_x tap_y
        hang_buffer $port_root $net {*}[near_driver $tap_x $tap_y $port_x $port_y]
        detailed_placement
        estimate_parasitics -placement
        lassign [port_window] low high
        set miss [expr {max(abs($high - $port_target), abs($low - $port_target))}]
        set delay [expr {($low + $high) / 2.0 - $latency - $sram_wire_delay * $distance}]
        if {$low > $port_target + $port_flop_tolerance} {
            # only delay can be added later, never taken off
            set miss [expr {$miss + 1.0}]
        }
        if {$miss < [lindex $best 0]} {
            set best [list $miss $net $tap_x $tap_y]
        }
        puts [format "port registers, round %d: %s, %.3f to %.3f ns" $round [$net getName] $low $high]
        if {$miss <= $port_flop_tolerance} {
            break
        }
    }
    lassign $best miss net tap_x tap_y
    hang_buffer $port_root $net {*}[near_driver $tap_x $tap_y $port_x $port_y]
    detailed_placement
    estimate_parasitics -placement

    # The nets come in steps of a tree level. A branch still early gets
    # delay buffers ahead of its root, then the root is sized, so that the
    # earliest and the latest register come nearest the target.
    proc port_miss {} {
        lassign [port_window] low high
        return [expr {max(abs($high - $::port_target), abs($low - $::port_target))}]
    }
    set port_delays 0
    set port_delay_buffers {}
    while {$port_delays < $port_delay_limit} {
        lassign [port_window] low high
        if {($low + $high) / 2.0 >= $port_target - $port_flop_tolerance / 2.0} {
            break
        }
        set before [port_miss]
        lassign [inst_center $port_root] x y
        set delay [add_buffer port_clock_delay_$port_delays $port_delay_cell [[$port_root findITerm A] getNet] $x $y]
        move_load [$port_root findITerm A] [[output_iterm $delay] getNet]
        detailed_placement
        estimate_parasitics -placement
        if {[port_miss] > $before} {
            move_load [$port_root findITerm A] [[$delay findITerm A] getNet]
            set net [[output_iterm $delay] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        incr port_delays
        lappend port_delay_buffers $delay
    }
    set root_cell ""
    foreach cell $port_flop_sizes {
        $port_root swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set miss [port_miss]
        if {$root_cell eq "" || $miss < $root_miss} {
            set root_cell $cell
            set root_miss $miss
        }
    }
    $port_root swapMaster [$db findMaster $root_cell]
    lassign [port_window] low high
    puts [format "port registers: %d delay buffers, branch buffer %s, %.3f to %.3f ns" $port_delays $root_cell $low $high]

    foreach cell $sram_clock_sizes {
        foreach buffer $port_buffers {
            $buffer swapMaster [$db findMaster $cell]
        }
        estimate_parasitics -placement
        foreach buffer $port_buffers {
            set pin [lindex [lsearch -inline -all -not -exact [[[output_iterm $buffer] getNet] getITerms] [output_iterm $buffer]] 0]
            set miss [expr {abs([pin_latency $pin $clock_root_port] - $port_target)}]
            if {$cell eq [lindex $sram_clock_sizes 0] || $miss < [lindex [dict get $port_sizes $buffer] 1]} {
                dict set port_sizes $buffer [list $cell $miss]
            }
        }
    }
    foreach buffer [concat [list $port_root] $port_buffers $port_delay_buffers] {
        if {[dict exists $port_sizes $buffer]} {
            $buffer swapMaster [$db findMaster [lindex [dict get $port_sizes $buffer] 0]]
        }
        $buffer setDoNotTouch 1
        [[output_iterm $buffer] getNet] setDoNotTouch 1
    }
}

# Hold repair leaves the 34 output paths alone, from the register's
# output through the port buffer to the pin. Their hold is counted from
# the registers' mean at a minimum delay of 0.0 ns, which registers
# clocked at that mean meet with their own cells, so the flow's hold
# margin would only delay the outputs. The other loads of a register's
# output (its own hold loop and the next scan register, clocked alike)
# are judged by sign-off's hold check as before.
proc nets_to_port {net} {
    if {[llength [$net getBTerms]]} {
        return [list $net]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set found [nets_to_port [[output_iterm [$iterm getInst]] getNet]]
            if {[llength $found]} {
                return [linsert $found 0 $net]
            }
        }
    }
    return {}
}

set output_nets {}
foreach iterm $port_clock_pins {
    lappend output_nets {*}[nets_to_port [[output_iterm [$iterm getInst]] getNet]]
}
foreach net $output_nets {
    $net setDoNotTouch 1
}
puts "port registers: [llength $output_nets] nets from the registers to their pins kept from repair"

# ------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------

# As in B0: a net that the hung branches brought over the fanout limit
# moves the excess behind one more buffer, the hung buffers first, so that
# the registers keep their arrival.
proc clock_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[clock_nets [[output_iterm $inst] getNet]]
        } elseif {[[$inst getMaster] getName] in $::clock_gate_cells} {
            lappend found {*}[clock_nets [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}

set splits 0
foreach port [list $clock_root_port $scan_fabric_clock] {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        set hung {}
        set others {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [list $iterm {*}[iterm_xy $iterm]]
            if {[regexp {^(sram_tap|port_clock)_} [[$iterm getInst] getName]]} {
                lappend hung $load
            } else {
                lappend others $load
            }
        }
        set loads [concat $hung $others]
        if {[llength $loads] <= $clock_leaf_fanout} {
            continue
        }
        set moving [lrange $loads 0 [expr {[llength $loads] - $clock_leaf_fanout}]]
        lassign [centroid $moving] x y
        set buffer [add_buffer clock_split_[incr splits] $clock_split_cell $net $x $y]
        foreach load $moving {
            move_load [lindex $load 0] [[output_iterm $buffer] getNet]
        }
        puts [format "fanout: %s had %d loads, %d moved behind a buffer" [$net getName] [llength $loads] [llength $moving]]
    }
}
puts "fanout: $splits buffers added"

# ------------------------------------------------------------------
# Legal placement and reports
# ------------------------------------------------------------------

detailed_placement
check_placement
global_connect
save_design 5_1_cts

estimate_parasitics -placement
lassign [register_mean $clock_root_port] register_latency earliest latest
puts [format "clock tree: %s registers %.3f to %.3f ns, mean %.3f ns" $clock_root_port $earliest $latest $register_latency]
lassign [port_window] port_earliest port_latest
puts [format "port registers: %d buffers, %.3f to %.3f ns" [llength $port_buffers] $port_earliest $port_latest]
puts [format "%-56s %-30s %-14s %8s %8s" pin net buffer "ns" "lead ns"]
dict for {inst iterms} $sram_pins {
    foreach iterm $iterms {
        set driver [[$iterm getNet] getFirstDriverInst]
        set latency [pin_latency $iterm $clock_root_port]
        puts [format "%-56s %-30s %-14s %8.3f %8.3f" [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName] \
            [[$driver getMaster] getName] $latency [expr {$register_latency - $latency}]]
    }
}

# Test-enable pins of the gates, read with scan enable free of its case
# analysis, which otherwise leaves them without a slew
unset_case_analysis [get_ports $scan_enable_port]
set test_pins {}
set test_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match scan_tree_* [$net getName]]} {
            lappend test_pins [sta::db_to_sta_pin $iterm]
            dict set test_nets [$net getName] 1
        }
    }
}
set test_slew [tcl::mathfunc::max {*}[lmap pin $test_pins {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}]]
set test_cap [tcl::mathfunc::max {*}[lmap net [dict keys $test_nets] {get_property [get_nets $net] capacitance}]]
puts [format "test enables: %d gate pins on %d scan-enable nets, slew at most %.3f ns, net capacitance at most %.4f pF" \
    [llength $test_pins] [dict size $test_nets] $test_slew $test_cap]
read_sdc $::env(RSCP_SDC)

report_clock_skew
report_wns
report_tns
report_wns -min
report_tns -min
