# ------------------------------------------------------------------
# eco_finish.tcl : final A1 database, DEF and netlist
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners 7_3_antenna

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The fill of A0 stays in place, since no cell has moved.
global_connect
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_design final
write_verilog -remove_cells $filler_cells $out_dir/final.v

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

drt::check_drc -output_file $out_dir/final_drc.rpt
check_antennas

extract_wires final
report_corners final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------------
# New nets
# ------------------------------------------------------------------

# Worst slack through each net that A1 routed, at both corners
set nets [open $out_dir/eco_nets.txt]
puts [format "%-46s %9s %9s %9s %9s" net "setup sl" "setup fa" "hold sl" "hold fa"]
while {[gets $nets name] >= 0} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        continue
    }
    set figures {}
    foreach delay {max min} {
        foreach corner [dict keys $timing_corners] {
            with_output_to_variable text {
                report_checks -through $net -path_delay $delay -corner $corner -format end -digits 3
            }
            set slack "-"
            regexp {\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text -> slack
            lappend figures $slack
        }
    }
    puts [format "eco net %-38s %9s %9s %9s %9s" $name {*}$figures]
}
close $nets

region_geometry
lassign [utilization] cells free share
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $share}] $cells $free]
