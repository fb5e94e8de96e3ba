# ------------------------------------------------------------------
# rscp_f1_synth.sdc : speed grade F1, functional mode as synthesis
# times it
# ------------------------------------------------------------------

# F1's functional constraints, with the core's port paths timed to keep
# the 0.5 ns that sign-off must hold in hand at the slow corner. Synthesis
# estimates a path as met and stops shaping it once it has any slack; the
# path from res_ready to the result port registers then kept 0.418 ns by
# synthesis's estimate and 0.104 ns in F1's routed layout (make f1-final
# at the change to the placement stage), under the 0.5 ns. Layout and
# sign-off read rscp_f1_func.sdc alone; inside the block the layout's
# repair keeps the same 0.5 ns (setup_margin).
source [file join [file dirname [info script]] rscp_f1_func.sdc]

set f1_held_margin 0.5

set_input_delay  {*}$core_outside -max [expr {2.9 + $f1_held_margin}] $sample_inputs
set_input_delay  {*}$core_outside -max [expr {4.0 + $f1_held_margin}] [get_ports res_ready]
set_output_delay {*}$core_outside -max [expr {4.0 + $f1_held_margin}] $result_outputs
