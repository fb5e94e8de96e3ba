# ------------------------------------------------------------------
# clock_report.tcl : L4 clock insertion, skew, SRAM lead and port flops
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
load_corners final
require_file $out_dir/final.spef
read_spef $out_dir/final.spef

set report [open $out_dir/clock_report.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}

set failures 0
proc verdict {name pass figure} {
    line [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr ::failures
    }
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# The flops that launch the result and interrupt outputs are kept apart
# from the other registers, since they may hang on an early branch.
set port_flops {}
foreach cell [get_fanin -to [get_ports $port_flop_ports] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        lappend port_flops [get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]]
    }
}

set flops [dict create]
set macros [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros $name $pin
        } elseif {[[$inst getMaster] findMTerm Q] ne "NULL" && [get_full_name $pin] ni $port_flops} {
            dict lappend flops $name $pin
        }
    }
}

proc spread {pins clock corner} {
    set latencies [lmap pin $pins {clock_latency $pin $clock $corner}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    return [list $low $mean $high]
}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

line [format "%-12s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns"]
dict for {name pins} $flops {
    foreach corner [dict keys $timing_corners] {
        lassign [spread $pins $name $corner] low mean high
        dict set means $name $corner $mean
        dict set extremes $name $corner [list $low $high]
        line [format "%-12s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $name $corner [llength $pins] $low $mean $high [expr {$high - $low}]]
    }
}

# ------------------------------------------------------------------
# Result and interrupt flops
# ------------------------------------------------------------------

line ""
set port_pins [get_pins $port_flops]
foreach corner [dict keys $timing_corners] {
    lassign [spread $port_pins $port_flop_clock $corner] low mean high
    dict set port_latency $corner $high
    line [format "%-12s %-6s %7d %9.3f %9.3f %9.3f %9.3f  flops of %s" $port_flop_clock $corner [llength $port_flops] \
        $low $mean $high [expr {$high - $low}] [join $port_flop_ports " "]]
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

line ""
line [format "%-60s %-6s %9s %9s" pin corner "ns" "lead ns"]
set leads {}
dict for {name pins} $macros {
    foreach pin $pins {
        foreach corner [dict keys $timing_corners] {
            set latency [clock_latency $pin $name $corner]
            set lead [expr {[dict get $means $name $corner] - $latency}]
            if {$corner eq "slow"} {
                lappend leads $lead
            }
            line [format "%-60s %-6s %9.3f %9.3f" [get_full_name $pin] $corner $latency $lead]
        }
    }
}

# ------------------------------------------------------------------
# Verdicts at the slow corner
# ------------------------------------------------------------------

line ""
lassign [dict get $extremes $port_flop_clock slow] low high
verdict "clock skew" [expr {$high - $low <= $clock_skew_target + 1e-9}] \
    [format "%s %.3f ns over %d register clock pins; at most %.2f" $port_flop_clock [expr {$high - $low}] \
        [llength [dict get $flops $port_flop_clock]] $clock_skew_target]
# Insertion delay is the registers' mean latency, as sign-off gives it.
verdict "clock insertion" [expr {[dict get $means $port_flop_clock slow] <= $clock_insertion_target + 1e-9}] \
    [format "%s mean %.3f ns, latest %.3f ns; mean at most %.2f" $port_flop_clock \
        [dict get $means $port_flop_clock slow] $high $clock_insertion_target]
verdict "port flop insertion" [expr {[dict get $port_latency slow] <= $port_flop_insertion + 1e-9}] \
    [format "latest %.3f ns over %d flops; at most %.3f" [dict get $port_latency slow] [llength $port_flops] $port_flop_insertion]
set low [tcl::mathfunc::min {*}$leads]
set high [tcl::mathfunc::max {*}$leads]
verdict "SRAM clock lead" [expr {abs($low - $sram_clock_lead) <= $sram_lead_tolerance && abs($high - $sram_clock_lead) <= $sram_lead_tolerance}] \
    [format "%.3f to %.3f ns over %d pins; %.2f +- %.2f" $low $high [llength $leads] $sram_clock_lead $sram_lead_tolerance]

# The report is the stage's product; make l4-clock judges its verdicts.
line [expr {$failures > 0 ? "clock report: $failures failed" : "clock report: all passed"}]
close $report
