# ------------------------------------------------------------------
# eco_timing.tcl : slack through the A1 nets on sign-off parasitics
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners final

# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum wire capacitance, one file each.
set spef_dir $::env(ECO_SPEF_DIR)
dict for {corner views} $timing_corners {
    set spef $spef_dir/[lindex $views 0].spef
    require_file $spef
    read_spef -corner $corner $spef
}
report_corners signoff_rc

# ------------------------------------------------------------------
# Slack by net
# ------------------------------------------------------------------

set table [open $out_dir/eco_timing.txt w]
puts $table [format "%-48s %9s %9s %9s %9s" net "setup sl" "setup fa" "hold sl" "hold fa"]
set worst [dict create]
set nets [open $out_dir/eco_nets.txt]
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
            if {[regexp {\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text -> slack]} {
                set key "$delay $corner"
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $name]
                }
            }
            lappend figures $slack
        }
    }
    puts $table [format "%-48s %9s %9s %9s %9s" $name {*}$figures]
}
close $nets
close $table

dict for {key figure} $worst {
    puts [format "worst %-10s %8.3f ns  %s" $key {*}$figure]
}
