# ------------------------------------------------------------------
# timing.tcl : port budgets read against the stage's own wires
# ------------------------------------------------------------------

# F1's constraints count the port budgets from the register whose clock
# arrival lies nearest the registers' mean (at_mean_arrival), and that
# register is chosen when the constraints are read. Every stage reads them
# right after loading its database, before any wire is estimated; sign-off
# reads them after the wires. Sourced ahead of the route stage
# (flow/f1/route.tcl), this file has every estimate or extraction of the
# wires followed by a fresh reading of the constraints: on F1's trial so1
# the route stage read +0.429 ns of setup on res_ready's paths where the
# same layout read +0.478 ns with the constraints read after its wires.
#
# The repair stages before the route keep the reading at load: with this
# file ahead of them as well (trial tr1), hold repair on global routes put
# a buf_8 between res_ready's pin and its port buffer, and the routed
# layout ended at +0.374 ns against +0.458 ns without it.

if {![info exists ::f1_timing_wrapped]} {
    set ::f1_timing_wrapped 1
    set ::f1_sdc_files {}
    rename read_sdc f1_read_sdc_once
    proc read_sdc {args} {
        f1_read_sdc_once {*}$args
        set ::f1_sdc_files $args
    }
    rename estimate_parasitics f1_estimate_parasitics
    proc estimate_parasitics {args} {
        f1_estimate_parasitics {*}$args
        if {[llength $::f1_sdc_files]} {
            f1_read_sdc_once {*}$::f1_sdc_files
        }
    }
    rename read_spef f1_read_spef
    proc read_spef {args} {
        f1_read_spef {*}$args
        if {[llength $::f1_sdc_files]} {
            f1_read_sdc_once {*}$::f1_sdc_files
        }
    }
}
