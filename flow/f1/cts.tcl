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
# Output paths
# ------------------------------------------------------------------

# Hold repair leaves the output paths alone, from the register beside the
# pin through its buffers to the pin. Their hold counts from the
# registers' mean at a minimum delay of 0.0 ns, and the flow's hold margin
# would put a delay cell on each: the layout of e52ba06 had 34 of them on
# 33 of the 34 paths (make f1-port-paths in the clean make signoff of
# 1de8ed5), where the specification has none. Sign-off's output hold
# check judges these paths as before.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp $f1_port_register_ports [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        $net setDoNotTouch 1
        incr kept
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "output paths: $kept nets from the output registers to their pins kept from repair"

save_design 5_1_cts
