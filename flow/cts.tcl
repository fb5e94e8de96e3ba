# ------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and the reset tree
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 3_place
set_thread_count $backend_thread_count
set block [ord::get_db_block]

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

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Each switching port gets a buffer of its own, so that no port meets
# logic directly. The buffers are kept dont_touch, since timing repair
# removes buffers that do not pay for themselves.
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
# Core reset tree
# ------------------------------------------------------------------

# Placement repair grew the synchronized reset into a chain of buffers
# about twenty deep. It is taken out and the net rebuilt as a tree whose
# loads are split by place into groups of reset_tree_fanout, level by
# level, with a buffer at the centre of each group. The tree is marked
# dont_touch, because timing repair rebuilds unmarked buffers into chains
# again.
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

# The leaves use the first cell, the levels above them the second
proc build_buffer_tree {net cells fanout prefix} {
    set block [ord::get_db_block]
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
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set name ${prefix}_${level}_[llength $next]
            set master [[ord::get_db] findMaster [lindex $cells [expr {$level > 0}]]]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [dbu $x] [dbu $y]
            $buffer setPlacementStatus PLACED
            # Yosys refuses a netlist in which a cell and a net share a name.
            set branch [odb::dbNet_create $block ${name}_net]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [output_iterm $buffer] connect $branch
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

# Each reset leaves the synchronizer through its test-mode bypass cell:
# the core reset behind the last stage and the port registers' reset
# behind the second.
foreach {stage_name prefix} $reset_sync_trees {
    set stage [find_inst ${stage_name}*]
    set reset_net ""
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
            set reset_net [[output_iterm $inst] getNet]
        }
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

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Placement strings scan_en through chains of buffers and inverter pairs
# up to 33 deep, although case analysis holds it in every mode. The chain
# is taken out, each load is joined to the port net again, and the net is
# rebuilt as a placed tree like the reset. A load behind an odd number of
# inverters would need the inverted enable, so it stops the stage.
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

# The SRAM clock pins leave the core clock while the tree is built, so
# that they are not balanced with the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend sram_pins $inst $iterm
            set sram_clock_net [$iterm getNet]
            $iterm disconnect
        }
    }
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout {*}[tool_options clock_tree_synthesis]

set ::clock_tree_built 1
read_sdc $::env(RSCP_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------

# Every net of a tree below its root, through buffers and inverters only,
# so that the branches behind clock gates are left out.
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

set clock_name [[lindex [$sram_clock_net getBTerms] 0] getName]
set latencies {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] findMTerm Q] ne "NULL"} {
        lappend latencies [clock_latency $pin $clock_name]
    }
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$register_latency - $sram_clock_lead}]

set taps {}
foreach net [tree_nets $sram_clock_net] {
    if {[$net getBTerms] ne ""} {
        continue
    }
    set driver [output_iterm [$net getFirstDriverInst]]
    set latency [clock_latency [sta::db_to_sta_pin $driver] $clock_name]
    if {$latency ne ""} {
        lappend taps [list $net $latency {*}[iterm_xy $driver]]
    }
}

# Each macro gets a clock buffer of its own, placed midway between its
# pins and its tap, and hung on the tree net that comes nearest the target
# in time. The arrival at the macro is taken as the tap's latency plus the
# buffer's delay plus a delay per um of wire; the buffer's share is
# measured after each round and the choice made again with it, and each
# macro keeps the best tap of all rounds.
proc choose_tap {taps x y wanted} {
    set best ""
    foreach tap $taps {
        lassign $tap net latency tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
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

proc midpoint {a b} {
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_cell]
set tap_buffers [dict create]
set delays [dict create]
dict for {inst iterms} $sram_pins {
    set name sram_clock_[dict size $tap_buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [output_iterm $buffer] connect $branch
    foreach iterm $iterms {
        $iterm connect $branch
    }
    dict set tap_buffers $inst $buffer
    dict set delays $inst $sram_tap_delay
    dict set best $inst [list 1e9]
}

for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
    dict for {inst buffer} $tap_buffers {
        lassign [iterm_xy [lindex [dict get $sram_pins $inst] 0]] x y
        set wanted [expr {$target - [dict get $delays $inst]}]
        lassign [choose_tap $taps $x $y $wanted] net score latency distance tap_x tap_y
        hang_buffer $buffer $net {*}[midpoint [list $x $y] [list $tap_x $tap_y]]
        dict set chosen $inst [list $net $latency $distance $tap_x $tap_y]
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    dict for {inst buffer} $tap_buffers {
        lassign [dict get $chosen $inst] net latency distance
        set arrival [clock_latency [sta::db_to_sta_pin [lindex [dict get $sram_pins $inst] 0]] $clock_name]
        set miss [expr {abs($arrival - $target)}]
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

dict for {inst buffer} $tap_buffers {
    lassign [dict get $best $inst] miss net latency distance tap_x tap_y
    lassign [iterm_xy [lindex [dict get $sram_pins $inst] 0]] x y
    hang_buffer $buffer $net {*}[midpoint [list $x $y] [list $tap_x $tap_y]]
}

# The taps come in steps of one tree level, so the size of each macro's
# buffer is then chosen to bring its arrival nearest the target.
foreach cell $sram_clock_sizes {
    set master [[ord::get_db] findMaster $cell]
    dict for {inst buffer} $tap_buffers {
        $buffer swapMaster $master
    }
    estimate_parasitics -placement
    dict for {inst buffer} $tap_buffers {
        set arrival [clock_latency [sta::db_to_sta_pin [lindex [dict get $sram_pins $inst] 0]] $clock_name]
        set miss [expr {abs($arrival - $target)}]
        if {$cell eq [lindex $sram_clock_sizes 0] || $miss < [lindex [dict get $sizes $inst] 1]} {
            dict set sizes $inst [list $master $miss]
        }
    }
}
dict for {inst buffer} $tap_buffers {
    $buffer swapMaster [lindex [dict get $sizes $inst] 0]
    $buffer setDoNotTouch 1
    [[output_iterm $buffer] getNet] setDoNotTouch 1
}

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
check_placement
global_connect

save_design 5_1_cts

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
puts [format "clock %s: mean register latency %.3f ns, SRAM target %.3f ns" $clock_name $register_latency $target]
puts [format "%-56s %-26s %-14s %8s %8s" pin tap buffer "ns" "lead ns"]
dict for {inst iterms} $sram_pins {
    set buffer [dict get $tap_buffers $inst]
    set tap [[[$buffer findITerm A] getNet] getName]
    foreach iterm $iterms {
        set latency [clock_latency [sta::db_to_sta_pin $iterm] $clock_name]
        puts [format "%-56s %-26s %-14s %8.3f %8.3f" [$inst getName]/[[$iterm getMTerm] getName] $tap \
            [[$buffer getMaster] getName] $latency [expr {$register_latency - $latency}]]
    }
}
report_clock_skew
report_wns
report_tns
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
