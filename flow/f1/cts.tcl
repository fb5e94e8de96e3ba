# ------------------------------------------------------------------
# cts.tcl : F1 clock trees, B0's under the library's slew limit
# ------------------------------------------------------------------

# F1's constraints hold every data edge to 1.0 ns with set_max_transition
# on the design, which sign-off requires there. The tree builder took that
# limit as its own target on F1's first placement (make f1-final at
# 60c4412): one level more (path depth 9 to 12 against 8 to 11) and a
# mean register latency of 2.048 ns at the tree stage, against 1.876 ns
# with the same netlist and constraints without the limit. The tree is
# therefore built under the cell library's own limit, and B0's script
# reads F1's constraints again right after it, so that every later step
# and the repair stage hold the data edges to 1.0 ns. The clock edges
# themselves stay far below it (sign-off holds them to 150 ps at the
# typical corner).
rename clock_tree_synthesis f1_build_clock_tree
proc clock_tree_synthesis {args} {
    set_max_transition $::f1_tree_max_transition [current_design]
    f1_build_clock_tree {*}$args
}

source [file join [file dirname [info script]] .. b0 cts.tcl]


# ------------------------------------------------------------------
# SRAM branch buffers and the macros' clock slew
# ------------------------------------------------------------------

# The tap step sizes each SRAM branch buffer for the macro's lead alone.
# On F1's candidate layout of 32fb74f it left a buf_2 before spec1's clock
# pin, whose edge sign-off read at 0.635 ns against the macro's own limit
# of 0.595 ns (0.646 ns at the tree stage, 0.568 ns routed by the flow's
# nominal extraction). A branch buffer whose macro pins read more than
# f1_sram_clock_slew at the tree stage takes the smallest larger size that
# holds them to it.
set widened 0
foreach inst [$block getInsts] {
    if {![string match sram_clock_* [$inst getName]]} {
        continue
    }
    set pins {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    set old [[$inst getMaster] getName]
    set sizes [lrange $sram_clock_sizes [lsearch -exact $sram_clock_sizes $old] end]
    if {![llength $sizes]} {
        set sizes [list $old]
    }
    foreach cell $sizes {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $cell]
        $inst setDoNotTouch 1
        estimate_parasitics -placement
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$slew <= $f1_sram_clock_slew} {
            break
        }
    }
    if {$cell ne $old} {
        incr widened
    }
    puts [format "SRAM branch %s: %s -> %s, clock edge %.3f ns at the macro" [$inst getName] $old $cell $slew]
}
puts "SRAM branches: $widened buffers enlarged for the macros' clock slew"

# ------------------------------------------------------------------
# Tree nets that carry SRAM taps
# ------------------------------------------------------------------

# An SRAM branch hangs on the tree net whose arrival suits the macro's
# lead, and its buffer then loads that net, so every register below the
# net comes later than the tree builder balanced it. On F1's trial of the
# early port buffers (s95) one such net was driven by a buf_1 that the
# builder had set on the trunk to the north-west band; with two SRAM
# branches on it, the 1,059 registers below came 0.09 ns late at the tree
# stage and made most of the routed skew (0.294 ns). Each driver of a net
# with SRAM taps is therefore sized so that the net's other loads see the
# arrival they had before the taps were hung: the taps are lifted off,
# the arrival at a tree load is read, and each tree cell size is tried
# with the taps back on.
proc f1_tap_loads {net} {
    set taps {}
    set tree {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[string match sram_clock_* $name]} {
            lappend taps $iterm
        } elseif {[string match clock_split_* $name]} {
            set only_taps 1
            foreach load [[[output_iterm [$iterm getInst]] getNet] getITerms] {
                if {[$load isInputSignal] && ![string match sram_clock_* [[$load getInst] getName]]} {
                    set only_taps 0
                }
            }
            if {$only_taps} {
                lappend taps $iterm
            } else {
                lappend tree $iterm
            }
        } else {
            lappend tree $iterm
        }
    }
    return [list $taps $tree]
}

set tap_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match sram_clock_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstDriverInst]
    if {[string match clock_split_* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    dict set tap_nets [$net getName] $net
}
set resized 0
dict for {name net} $tap_nets {
    lassign [f1_tap_loads $net] taps tree
    set driver [$net getFirstDriverInst]
    if {![llength $tree] || $driver eq "NULL" || ![is_buffer $driver buf]} {
        continue
    }
    set probe [sta::db_to_sta_pin [lindex $tree 0]]
    foreach iterm $taps {
        set tap_kept([$iterm getInst]) [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }
    estimate_parasitics -placement
    set wanted [clock_latency $probe $clock_name]
    foreach iterm $taps {
        $iterm connect $net
        [$iterm getInst] setDoNotTouch $tap_kept([$iterm getInst])
    }
    set old [[$driver getMaster] getName]
    set best ""
    foreach cell $clock_tree_cells {
        $driver swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([clock_latency $probe $clock_name] - $wanted)}]
        if {$best eq "" || $miss < [lindex $best 1] - 0.002} {
            set best [list $cell $miss]
        }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $old} {
        incr resized
    }
    puts [format "SRAM tap net %s: %d taps, driver %s %s -> %s, arrival off by %.3f ns" $name [llength $taps] \
        [$driver getName] $old [lindex $best 0] [lindex $best 1]]
}
puts "SRAM tap nets: [dict size $tap_nets] nets, $resized drivers resized"
detailed_placement
check_placement

# ------------------------------------------------------------------
# Scan chains in leaf order
# ------------------------------------------------------------------

source [file join [file dirname [info script]] port_branch.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
f1_scan_reorder $out_dir/scan_chains.tsv $out_dir/scan_chains_tree.tsv
detailed_placement
check_placement

# ------------------------------------------------------------------
# Output paths
# ------------------------------------------------------------------

# The port step above leaves the output registers' port buffers as they
# are. Each output register still reaches its pin through its port buffer
# alone, with both nets and the buffer kept from repair, and its other
# loads on its branch, which hold repair may pad
# (flow/f1/port_branch.tcl). The first layout kept the nets of the whole
# way from repair, the register's scan connection among them.
f1_port_branch cts

save_design 5_1_cts
