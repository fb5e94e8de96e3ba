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

# The port step above leaves the output registers' port buffers as they
# are. Each output register still reaches its pin through its port buffer
# alone, with both nets and the buffer kept from repair, and its other
# loads on its branch, which hold repair may pad
# (flow/f1/port_branch.tcl). The first layout kept the nets of the whole
# way from repair, the register's scan connection among them.
source [file join [file dirname [info script]] port_branch.tcl]
f1_port_branch cts

save_design 5_1_cts
