# ------------------------------------------------------------------
# spectra_timing.tcl : slack of the spectra read and broadcast paths
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl

set stage 3_place
if {[info exists ::env(SPECTRA_STAGE)]} {
    set stage $::env(SPECTRA_STAGE)
}
load_design $stage
estimate_parasitics -placement

# Read registers of the four spectra macros to the broadcast register,
# and the broadcast register to each lane's coefficient register
proc worst {from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set broadcast [get_cells -hierarchical u_estimator.u_spectra.est_data*]
if {[llength $broadcast] == 0} {
    puts stderr "Error: no broadcast register in $stage"
    exit 1
}

puts [format "%-28s %9s  %s" path "slack ns" endpoint]
foreach macro {spec0 spec1 spec2 spec3} {
    set reads [get_cells -hierarchical u_estimator.u_spectra.$macro.rdata*]
    lassign [worst $reads $broadcast] slack endpoint
    puts [format "%-28s %9.3f  %s" "$macro read to broadcast" $slack $endpoint]
}
foreach lane {0 1 2 3} {
    set coefficients [get_cells -hierarchical "u_estimator.g_lane\\\[$lane\\\].u_lane.coef_*"]
    lassign [worst $broadcast $coefficients] slack endpoint
    puts [format "%-28s %9.3f  %s" "broadcast to lane $lane" $slack $endpoint]
}
report_checks -path_delay max -from $broadcast -group_path_count 1 -fields {slew cap fanout} -digits 3
