# ------------------------------------------------------------------
# cts.tcl : B0 clock trees, A0's with clock nets held to fanout
# ------------------------------------------------------------------

source [file dirname [info script]]/../cts.tcl

# ------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------

# With B0's wider skew limit the tree builder drove all 14 leaves of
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
