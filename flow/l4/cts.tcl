# ------------------------------------------------------------------
# cts.tcl : L4 clock tree in levels, trunk to leaves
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

# The reset leaves the synchronizer through the test-mode bypass cell.
# Its stage also starts a scan chain, whose repair buffer is passed over.
set stage [find_inst ${reset_sync_stage}*]
set reset_net ""
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm CLK] eq "NULL" && ![is_buffer $inst buf|inv]} {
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
lassign [build_buffer_tree $reset_net $reset_tree_cells $reset_tree_fanout reset_tree] levels buffers
puts [format "reset tree: %d buffers removed, %d buffers in %d levels for %d loads" [llength $chain] $buffers $levels $loads]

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
# Clock sinks
# ------------------------------------------------------------------

# The SRAM clock pins leave the core clock until the top level is built,
# so that the tree builder does not balance them with the registers.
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

# Each clock gate goes to the centre of its registers, since it drives
# those alone and the tap above it is chosen by its place.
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

# Each load of the clock net is weighed by the registers behind it, so
# that the regions of the top level hold about equal register counts.
proc registers_behind {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::clock_gate_cells} {
        return 1
    }
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            incr count [registers_behind $load]
        }
    }
    return $count
}

set sinks {}
set registers 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set weight [registers_behind $iterm]
        lappend sinks [list $iterm {*}[iterm_xy $iterm] $weight]
        incr registers $weight
    }
}
set sink_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {expr {[lindex $sink 1] * [lindex $sink 3]}}]] / $registers}]
set sink_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {expr {[lindex $sink 2] * [lindex $sink 3]}}]] / $registers}]
puts [format "sinks: %d loads of %s, %d registers, centre %.1f %.1f; %d SRAMs off" \
    [llength $sinks] $clock_root_port $registers $sink_x $sink_y [dict size $sram_pins]]

# ------------------------------------------------------------------
# Level 1: entry
# ------------------------------------------------------------------

# From the pin a trunk runs south at the pin's x through the gaps of the
# north rows into the band, then east-west to the root at the registers'
# centre. Buffers, if the trunk needs any, stand every clock_trunk_step
# um along it, never over a macro.
set macro_boxes [lmap inst [dict values [find_macros]] {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]
}]
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set pin_box [lindex [[lindex [[$block findBTerm $clock_root_port] getBPins] 0] getBoxes] 0]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_x $sink_x
set root_y $sink_y
set corner [list $pin_x $root_y]
set trunk_length [expr {($pin_y - $root_y) + abs($pin_x - $root_x)}]

set trunk {}
set drive $clock_net
set distance $clock_trunk_step
while {$distance < $trunk_length - $clock_trunk_step / 2.0} {
    if {$distance <= $pin_y - $root_y} {
        set x $pin_x
        set y [expr {$pin_y - $distance}]
    } else {
        set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($distance - ($pin_y - $root_y))}]
        set y $root_y
    }
    if {[over_macro $x $y]} {
        set distance [expr {$distance + 10.0}]
        continue
    }
    set buffer [add_buffer clock_trunk_[llength $trunk] $clock_trunk_cell $drive $x $y]
    lappend trunk $buffer
    set drive [[output_iterm $buffer] getNet]
    set distance [expr {$distance + $clock_trunk_step}]
}
set root [add_buffer clock_root $clock_trunk_cell $drive $root_x $root_y]
lappend trunk $root
set root_net [[output_iterm $root] getNet]
puts [format "entry: pin at %.1f %.1f, %d trunk buffers over %.0f um, root at %.1f %.1f" \
    $pin_x $pin_y [llength $trunk] $trunk_length $root_x $root_y]

# ------------------------------------------------------------------
# Level 2: top level
# ------------------------------------------------------------------

# The sinks are cut in halves of equal register count, across the longer
# side of their box, into as many parts at each level as its fanout in
# clock_top_fanouts. Each part gets a buffer at its weighted centre,
# driven from the buffer of the part it came from, so every tap lies the
# same number of buffers below the root.
proc weighted_halves {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set total [tcl::mathop::+ {*}[lmap load $sorted {lindex $load 3}]]
    set sum 0
    set cut 0
    foreach load $sorted {
        incr sum [lindex $load 3]
        incr cut
        if {2 * $sum >= $total} {
            break
        }
    }
    return [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
}

proc weighted_centre {loads} {
    set total [tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {expr {[lindex $load 1] * [lindex $load 3]}}]] / double($total)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {expr {[lindex $load 2] * [lindex $load 3]}}]] / double($total)}]
    return [list $x $y]
}

# A place off the macros, near x y, for a buffer of the top level
proc open_place {x y} {
    for {set step 0} {$step < 100} {incr step} {
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1} {
            set px [expr {$x + $dx * $step * 10.0}]
            set py [expr {$y + $dy * $step * 10.0}]
            if {![over_macro $px $py]} {
                return [list $px $py]
            }
        }
    }
    return [list $x $y]
}

set regions [list [list $root $sinks]]
set level 0
foreach fanout $clock_top_fanouts {
    set next {}
    foreach region $regions {
        lassign $region parent loads
        set parts [list $loads]
        while {[llength $parts] < $fanout} {
            set parts [concat {*}[lmap part $parts {weighted_halves $part}]]
        }
        foreach part $parts {
            lassign [open_place {*}[weighted_centre $part]] x y
            set name clock_top_${level}_[llength $next]
            set buffer [add_buffer $name $clock_top_cell [[output_iterm $parent] getNet] $x $y]
            lappend next [list $buffer $part]
        }
    }
    set regions $next
    incr level
}

set taps {}
foreach region $regions {
    lassign $region buffer loads
    set net [[output_iterm $buffer] getNet]
    foreach load $loads {
        move_load [lindex $load 0] $net
    }
    lappend taps $buffer
}

proc report_taps {title taps} {
    set latencies [lmap tap $taps {pin_latency [output_iterm $tap] $::clock_root_port}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "%s: root %.3f ns, taps %.3f to %.3f ns, spread %.3f ns" $title \
        [pin_latency [$::root findITerm A] $::clock_root_port] $low $high [expr {$high - $low}]]
    foreach tap $taps latency $latencies {
        lassign [inst_center $tap] x y
        puts [format "  %-16s %7.1f %7.1f %5d loads %8.3f ns" [$tap getName] $x $y \
            [llength [[[output_iterm $tap] getNet] getITerms]] $latency]
    }
    return [expr {$high - $low}]
}

# ------------------------------------------------------------------
# Trunk and top-level wires
# ------------------------------------------------------------------

# The trunk and the arms of the top level route at twice the width and
# spacing of the default rule on Metal4 and Metal5, the trunk on those
# layers alone where the tool hooks can hold it there.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
proc top_buffers {} {
    return [concat $::trunk [lmap inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(top|delay)_} [$inst getName]]} {set inst} else continue
    }]]
}
foreach inst [top_buffers] {
    assign_ndr -ndr clock_trunk -net [[[output_iterm $inst] getNet] getName]
}
set trunk_nets [concat [list $clock_net] [lmap inst $trunk {[output_iterm $inst] getNet}]]
if {[llength [info procs keep_net_layers]]} {
    keep_net_layers Metal4-Metal5 [lmap net $trunk_nets {$net getName}]
}
assign_ndr -ndr clock_trunk -net [$clock_net getName]

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_taps "top level" $taps

# ------------------------------------------------------------------
# Level 3: below the taps
# ------------------------------------------------------------------

# The tree builder works below the taps only: each tap net, and each net
# behind a clock gate, gets a tree of its own.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::clock_gate_cells} {
            set gated [[$inst findITerm GCLK] getNet]
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}

# The gated nets are built first, the nested ones before those above
# them, so that each later tree counts the time behind a gate when it
# balances the gate against the registers beside it.
set tap_nets [lmap tap $taps {[output_iterm $tap] getNet}]
set fabric_net [[$block findBTerm $scan_fabric_clock] getNet]
set gated {}
foreach net [concat $tap_nets [list $fabric_net]] {
    lappend gated {*}[gated_nets $net]
}
proc gate_depth {net} {
    set depth 0
    set driver [$net getFirstDriverInst]
    while {$driver ne "NULL" && [[$driver getMaster] getName] in $::clock_gate_cells} {
        incr depth
        set driver [[[$driver findITerm CLK] getNet] getFirstDriverInst]
    }
    return $depth
}
set rounds [lsort -integer -unique -decreasing [lmap net $gated {gate_depth $net}]]
puts "below the taps: [llength $tap_nets] taps, [llength $gated] gated nets in [llength $rounds] depths"

# Built one region at a time, the trees take buf_16 for nearly every
# cell, even with buf_8 alone in their list: 102,000 um2 of tree against
# 61,000 um2 for one tree over the die, and 54.5% routed utilization. A
# buffer whose net spans at most clock_small_span is given the smaller
# cell. Barring buf_16 from the tree builder instead made the registers
# 0.19 ns later.
proc downsize_tree {} {
    set smaller [[ord::get_db] findMaster $::clock_small_cell]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk(buf|load)_} [$inst getName]] && [[$inst getMaster] getName] eq $::clock_large_cell
            && [net_span [[output_iterm $inst] getNet]] <= $::clock_small_span} {
            $inst swapMaster $smaller
            incr resized
        }
    }
    return $resized
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set tree_options [tool_options clock_tree_synthesis]
estimate_parasitics -placement
foreach depth $rounds {
    set nets [lmap net $gated {expr {[gate_depth $net] == $depth ? [$net getName] : [continue]}}]
    clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout {*}$tree_options -clk_nets $nets
}
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout {*}$tree_options \
    -clk_nets [lmap net [concat $tap_nets [list $fabric_net]] {$net getName}]
puts "below the taps: [downsize_tree] buffers on nets within $clock_small_span um take $clock_small_cell"

set ::clock_tree_built 1
read_sdc $::env(RSCP_SDC)
estimate_parasitics -placement
report_taps "below the taps" $taps

# ------------------------------------------------------------------
# Register latency by tap
# ------------------------------------------------------------------

# Register clock pins below a net, through buffers, inverters and gates
proc subtree_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer $inst buf|inv]} {
            lappend found {*}[subtree_registers [[output_iterm $inst] getNet]]
        } elseif {[$master getName] in $::clock_gate_cells} {
            lappend found {*}[subtree_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[$master findMTerm Q] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each tap's registers and their latencies; the spread of the taps'
# means is the arm-to-arm spread
proc tap_figures {title} {
    set all {}
    set means {}
    foreach tap $::taps {
        set latencies [lmap iterm [subtree_registers [[output_iterm $tap] getNet]] {pin_latency $iterm $::clock_root_port}]
        dict set ::tap_means $tap [mean $latencies]
        lappend means [mean $latencies]
        lappend all {*}$latencies
        lassign [inst_center $tap] x y
        puts [format "  %-16s %7.1f %7.1f %5d registers  tap %.3f ns  registers %.3f to %.3f ns, mean %.3f ns" \
            [$tap getName] $x $y [llength $latencies] [pin_latency [output_iterm $tap] $::clock_root_port] \
            [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "%s: root %.3f ns, arm spread %.3f ns, %d registers %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $title [pin_latency [$::root findITerm A] $::clock_root_port] \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
        [llength $all] $low $high [mean $all] [expr {$high - $low}]]
    return [mean $all]
}
set register_latency [tap_figures "below the taps"]

# ------------------------------------------------------------------
# Arm matching
# ------------------------------------------------------------------

# Each tap buffer is sized, and where sizing is not enough delay buffers
# are put ahead of it, so that every tap's registers come as near the
# latest tap's as they can. It runs before the SRAM taps and again
# with their loads on the arms.
# A tap is judged by the middle of its registers' range, since the
# skew over all registers is the span from the earliest to the latest.
proc tap_middle {tap} {
    set latencies [lmap iterm [subtree_registers [[output_iterm $tap] getNet]] {pin_latency $iterm $::clock_root_port}]
    return [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2.0}]
}

# The latest tap is first lifted one level, onto the net that drives its
# parent, as long as that brings the latest of all taps earlier.
proc lift_taps {} {
    while 1 {
        set middles [lmap tap $::taps {tap_middle $tap}]
        set latest [tcl::mathfunc::max {*}$middles]
        set tap [lindex $::taps [lsearch -exact $middles $latest]]
        set net [[$tap findITerm A] getNet]
        set parent [$net getFirstDriverInst]
        if {$parent eq $::root} {
            return
        }
        set upper [[$parent findITerm A] getNet]
        move_load [$tap findITerm A] $upper
        estimate_parasitics -placement
        if {[tcl::mathfunc::max {*}[lmap other $::taps {tap_middle $other}]] >= $latest} {
            move_load [$tap findITerm A] $net
            estimate_parasitics -placement
            return
        }
        incr ::lifted
        puts [format "arm matching: %s lifted onto %s" [$tap getName] [$upper getName]]
    }
}

proc match_arms {} {
    lift_taps
    set latest [tcl::mathfunc::max {*}[lmap tap $::taps {tap_middle $tap}]]
    foreach tap $::taps {
        while {$latest - [tap_middle $tap] > $::clock_match_tolerance} {
            set driver [[$tap findITerm A] getNet]
            lassign [inst_center $tap] x y
            set name clock_delay_[incr ::delay_buffers]
            set buffer [add_buffer $name $::clock_delay_cell $driver $x $y]
            move_load [$tap findITerm A] [[output_iterm $buffer] getNet]
            estimate_parasitics -placement
            if {$latest - [tap_middle $tap] < -$::clock_match_tolerance} {
                set net [[output_iterm $buffer] getNet]
                move_load [$tap findITerm A] $driver
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                estimate_parasitics -placement
                break
            }
        }
        set best ""
        foreach cell $::clock_match_cells {
            $tap swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {abs([tap_middle $tap] - $latest)}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $cell $miss]
            }
        }
        $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    detailed_placement
    estimate_parasitics -placement
}
set delay_buffers 0
set lifted 0
match_arms
set register_latency [tap_figures "arms matched"]

# ------------------------------------------------------------------
# SRAM taps on the arms
# ------------------------------------------------------------------

# Each macro gets a clock buffer of its own on the arm of its region (the
# nets from the root to the nearest tap), on the net that brings it
# nearest the registers' mean less sram_clock_lead. The arrival is taken
# as the net's latency, the buffer's delay and a delay per um of wire;
# the buffer's share is measured after each round and the choice made
# again, and each macro keeps its best net.
proc arm_nets {tap} {
    set nets {}
    set inst $tap
    while {$inst ne $::root} {
        set net [[output_iterm $inst] getNet]
        set nets [linsert $nets 0 $net]
        set inst [[[$inst findITerm A] getNet] getFirstDriverInst]
    }
    return [linsert $nets 0 $::root_net]
}

# Below a tap the arm goes on through the tree builder's buffers. Nets
# within sram_arm_reach of the macro and under the fanout limit serve,
# and where none is that near, the arm itself.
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

proc arm_candidates {tap x y} {
    set arm [arm_nets $tap]
    set nets {}
    foreach net [concat $arm [lrange [tree_nets [[output_iterm $tap] getNet]] 1 end]] {
        set driver [$net getFirstDriverInst]
        if {[regexp {^(sram|port)_clock_} [$driver getName]] || [llength [$net getITerms]] > $::clock_leaf_fanout} {
            continue
        }
        lassign [iterm_xy [output_iterm $driver]] net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) <= $::sram_arm_reach} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        return $arm
    }
    return $nets
}

proc nets_near {nets x y} {
    set near {}
    foreach net $nets {
        lassign [iterm_xy [output_iterm [$net getFirstDriverInst]]] net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) <= $::sram_arm_reach} {
            lappend near $net
        }
    }
    return [expr {[llength $near] ? $near : $nets}]
}

proc nearest_tap {x y} {
    set best ""
    foreach tap $::taps {
        lassign [inst_center $tap] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $tap $distance]
        }
    }
    return [lindex $best 0]
}

# A branch hung on a net of the top level came out of routing up to
# 0.28 ns earlier than its estimate, against a few ps on the tree
# builder's nets, so its arrival is taken as clock_arm_offset earlier.
proc arm_offset {net} {
    if {[regexp {^clock_(top|delay|root|trunk)} [[$net getFirstDriverInst] getName]]} {
        return $::clock_arm_offset
    }
    return 0.0
}

proc choose_arm_net {nets x y wanted} {
    set best ""
    foreach net $nets {
        set driver [output_iterm [$net getFirstDriverInst]]
        lassign [iterm_xy $driver] tap_x tap_y
        set latency [pin_latency $driver $::clock_root_port]
        if {$latency eq ""} {
            continue
        }
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set score [expr {abs($latency + $::sram_wire_delay * $distance - [arm_offset $net] - $wanted)}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $net $score $latency $distance $tap_x $tap_y]
        }
    }
    return $best
}

# A hung buffer stands near the driver of its net, a share
# clock_hang_share of the way to its loads, so that the arm carries a
# short stub and the long wire loads the buffer alone.
proc near_driver {tap_x tap_y x y} {
    return [list [expr {$tap_x + $::clock_hang_share * ($x - $tap_x)}] [expr {$tap_y + $::clock_hang_share * ($y - $tap_y)}]]
}

proc hang_buffer {buffer net x y} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
}

set sram_target [expr {$register_latency - $sram_clock_lead}]
set tap_buffers [dict create]
dict for {inst iterms} $sram_pins {
    set name sram_clock_[dict size $tap_buffers]
    set buffer [add_buffer $name $sram_clock_cell $root_net {*}[inst_center $inst]]
    set branch [[output_iterm $buffer] getNet]
    foreach iterm $iterms {
        $iterm connect $branch
    }
    dict set tap_buffers $inst $buffer
    dict set delays $inst $sram_tap_delay
    dict set best $inst [list 1e9]
    lassign [iterm_xy [lindex $iterms 0]] x y
    dict set arms $inst [arm_candidates [nearest_tap $x $y] $x $y]
}

for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
    dict for {inst buffer} $tap_buffers {
        lassign [iterm_xy [lindex [dict get $sram_pins $inst] 0]] x y
        set wanted [expr {$sram_target - [dict get $delays $inst]}]
        lassign [choose_arm_net [dict get $arms $inst] $x $y $wanted] net score latency distance tap_x tap_y
        hang_buffer $buffer $net {*}[near_driver $tap_x $tap_y $x $y]
        dict set chosen $inst [list $net $latency $distance $tap_x $tap_y]
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    dict for {inst buffer} $tap_buffers {
        lassign [dict get $chosen $inst] net latency distance
        set arrival [pin_latency [lindex [dict get $sram_pins $inst] 0] $clock_root_port]
        set miss [expr {abs($arrival - [arm_offset $net] - $sram_target)}]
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
    hang_buffer $buffer $net {*}[near_driver $tap_x $tap_y $x $y]
}

# The nets of an arm come in steps of one level, so each macro's buffer
# is then sized to bring its arrival nearest the target.
foreach cell $sram_clock_sizes {
    dict for {inst buffer} $tap_buffers {
        $buffer swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    dict for {inst buffer} $tap_buffers {
        set offset [arm_offset [[$buffer findITerm A] getNet]]
        set miss [expr {abs([pin_latency [lindex [dict get $sram_pins $inst] 0] $clock_root_port] - $offset - $sram_target)}]
        if {$cell eq [lindex $sram_clock_sizes 0] || $miss < [lindex [dict get $sizes $inst] 1]} {
            dict set sizes $inst [list $cell $miss]
        }
    }
}
dict for {inst buffer} $tap_buffers {
    $buffer swapMaster [$db findMaster [lindex [dict get $sizes $inst] 0]]
    $buffer setDoNotTouch 1
    [[output_iterm $buffer] getNet] setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
set register_latency [tap_figures "SRAM taps hung"]
match_arms
set register_latency [tap_figures "arms matched again"]
puts "arm matching: $lifted taps lifted, $delay_buffers delay buffers"

# ------------------------------------------------------------------
# Level 4: port registers
# ------------------------------------------------------------------

# The registers that launch res_* and irq sit by the east edge. Where
# they arrive later than port_flop_target they hang on an early branch,
# built last: groups of them by place, each with a buffer of its own on
# the tree net that brings it nearest the target. The branch never leads
# the registers' mean by more than port_flop_max_lead, since sign-off's
# port-register skew limit binds before the insertion delay does.

set port_clock_pins {}
foreach cell [get_fanin -to [get_ports $port_flop_ports] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        lappend port_clock_pins [$inst findITerm CLK]
    }
}
set port_target [expr {max($register_latency - $port_flop_max_lead, $port_flop_target)}]
set port_latencies [lmap iterm $port_clock_pins {pin_latency $iterm $clock_root_port}]
set port_latest [tcl::mathfunc::max {*}$port_latencies]
set port_branch [expr {$port_latest > $port_flop_target}]
puts [format "port registers: %d, %.3f to %.3f ns, registers' mean %.3f ns, target %.3f ns, branch %s" \
    [llength $port_clock_pins] [tcl::mathfunc::min {*}$port_latencies] $port_latest \
    $register_latency $port_target [expr {$port_branch ? "built" : "not built"}]]

set port_branches {}
if {$port_branch} {
    set port_nets {}
    foreach net [tree_nets $clock_net] {
        if {[$net getBTerms] ne "" || [$net isDoNotTouch]} {
            continue
        }
        set driver [output_iterm [$net getFirstDriverInst]]
        if {[llength [$net getITerms]] < $clock_leaf_fanout + 1} {
            lappend port_nets $net
        }
    }

    # Groups by place, halved across their longer side until each spans at
    # most port_flop_span, since the interrupt register lies far from the
    # result registers and one buffer between them left a slow clock edge.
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

    # The groups' buffers hang on one buffer of the branch, so that all of
    # them see the same arrival, and each is then sized to its group's load.
    lassign [centroid $loads] port_x port_y
    set port_root [add_buffer port_clock_root $port_flop_cell $root_net $port_x $port_y]
    set port_buffers {}
    foreach group $port_groups {
        lassign [centroid $group] x y
        set buffer [add_buffer port_clock_[llength $port_buffers] $port_flop_cell [[output_iterm $port_root] getNet] $x $y]
        foreach load $group {
            move_load [lindex $load 0] [[output_iterm $buffer] getNet]
        }
        lappend port_buffers [list $buffer [lindex [lindex $group 0] 0] $x $y]
    }
    set port_nets [lmap net [nets_near $port_nets $port_x $port_y] {
        expr {[llength [$net getITerms]] <= $clock_leaf_fanout ? $net : [continue]}
    }]
    puts [format "port registers: %d groups, %d nets to hang on" [llength $port_buffers] [llength $port_nets]]

    set delay [expr {2 * $sram_tap_delay}]
    set best {1e9}
    for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
        lassign [choose_arm_net $port_nets $port_x $port_y [expr {$port_target - $delay}]] net score latency distance tap_x tap_y
        hang_buffer $port_root $net {*}[near_driver $tap_x $tap_y $port_x $port_y]
        detailed_placement
        estimate_parasitics -placement
        set arrivals [lmap entry $port_buffers {pin_latency [lindex $entry 1] $clock_root_port}]
        set miss [expr {max(abs([tcl::mathfunc::max {*}$arrivals] - [arm_offset $net] - $port_target), \
                            abs([tcl::mathfunc::min {*}$arrivals] - [arm_offset $net] - $port_target))}]
        set delay [expr {[mean $arrivals] - $latency - $sram_wire_delay * $distance}]
        if {$miss < [lindex $best 0]} {
            set best [list $miss $net $tap_x $tap_y]
        }
        puts [format "port registers, round %d: %s, worst miss %.3f ns" $round [$net getName] $miss]
        if {$miss <= $sram_tap_tolerance} {
            break
        }
    }
    lassign $best miss net tap_x tap_y
    hang_buffer $port_root $net {*}[near_driver $tap_x $tap_y $port_x $port_y]
    $port_root setDoNotTouch 1
    [[output_iterm $port_root] getNet] setDoNotTouch 1

    foreach cell $sram_clock_sizes {
        foreach entry $port_buffers {
            [lindex $entry 0] swapMaster [$db findMaster $cell]
        }
        estimate_parasitics -placement
        foreach entry $port_buffers {
            lassign $entry buffer pin
            set miss [expr {abs([pin_latency $pin $clock_root_port] - [arm_offset $net] - $port_target)}]
            if {$cell eq [lindex $sram_clock_sizes 0] || $miss < [lindex [dict get $port_sizes $buffer] 1]} {
                dict set port_sizes $buffer [list $cell $miss]
            }
        }
    }
    foreach entry $port_buffers {
        set buffer [lindex $entry 0]
        $buffer swapMaster [$db findMaster [lindex [dict get $port_sizes $buffer] 0]]
        $buffer setDoNotTouch 1
        [[output_iterm $buffer] getNet] setDoNotTouch 1
        lappend port_branches $buffer
    }
}

# ------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------

# As in B0: a net that the taps and branches brought over the fanout
# limit moves the excess behind one more buffer, the hung buffers first,
# so that the registers keep their arrival.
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
            if {[regexp {^(sram|port)_clock_} [[$iterm getInst] getName]]} {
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

# The trunk, the top level and the delay buffers of its arms keep their
# cells and wires from repair.
foreach inst [top_buffers] {
    set net [[output_iterm $inst] getNet]
    if {[string match clock_delay_* [$inst getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

# ------------------------------------------------------------------
# Legal placement and reports
# ------------------------------------------------------------------

detailed_placement
check_placement
global_connect
save_design 5_1_cts

estimate_parasitics -placement
tap_figures "clock tree"
set port_latencies [lmap iterm $port_clock_pins {pin_latency $iterm $clock_root_port}]
puts [format "port registers: %d buffers, %.3f to %.3f ns" [llength $port_branches] \
    [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies]]
puts [format "%-56s %-26s %-14s %8s %8s" pin net buffer "ns" "lead ns"]
dict for {inst iterms} $sram_pins {
    set buffer [dict get $tap_buffers $inst]
    set net [[[$buffer findITerm A] getNet] getName]
    foreach iterm $iterms {
        set latency [pin_latency $iterm $clock_root_port]
        puts [format "%-56s %-26s %-14s %8.3f %8.3f" [$inst getName]/[[$iterm getMTerm] getName] $net \
            [[$buffer getMaster] getName] $latency [expr {$register_latency - $latency}]]
    }
}
report_clock_skew
report_wns
report_tns
report_wns -min
report_tns -min
