# ------------------------------------------------------------------
# clock_report.tcl : clock latency and skew per corner
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_corners final
require_file $out_dir/final.spef
read_spef $out_dir/final.spef

set report [open $out_dir/clock_report.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}

# Registers are the flops of each clock; the SRAM clock pins are kept
# apart, and their lead is taken against the registers' mean.
set flops [dict create]
set macros [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros $name $pin
        } elseif {[[$inst getMaster] findMTerm Q] ne "NULL"} {
            dict lappend flops $name $pin
        }
    }
}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

line [format "%-12s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns"]
dict for {name pins} $flops {
    foreach corner [dict keys $timing_corners] {
        set latencies {}
        foreach pin $pins {
            lappend latencies [clock_latency $pin $name $corner]
        }
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        dict set means $name $corner $mean
        line [format "%-12s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $name $corner [llength $pins] $low $mean $high [expr {$high - $low}]]
    }
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

line ""
line [format "%-60s %-6s %9s %9s" pin corner "ns" "lead ns"]
dict for {name pins} $macros {
    foreach pin $pins {
        foreach corner [dict keys $timing_corners] {
            set latency [clock_latency $pin $name $corner]
            line [format "%-60s %-6s %9.3f %9.3f" [get_full_name $pin] $corner $latency [expr {[dict get $means $name $corner] - $latency}]]
        }
    }
}
close $report
