# ------------------------------------------------------------------
# flow_hooks.tcl : layout tool options beyond OpenROAD's own
# ------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it.
set tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_limit]

# The stages' own timing reports are kept where a route still has a
# short; sign-off extracts afresh and fails it.
set tool_options(extract_parasitics) {-allow_connection_faults}
