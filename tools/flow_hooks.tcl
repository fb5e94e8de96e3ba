# ------------------------------------------------------------------
# flow_hooks.tcl : layout tool options beyond OpenROAD's own
# ------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it.
set tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_limit]

# The stages' own timing reports are kept where a route still has a
# short; sign-off extracts afresh and fails it.
set tool_options(extract_parasitics) {-allow_connection_faults}

# L4's clock trunk keeps to the layers of its wide rule, Metal4 and
# Metal5, by the layout tool's own per-net layer command.
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
