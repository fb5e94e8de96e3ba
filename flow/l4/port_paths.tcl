# ------------------------------------------------------------------
# port_paths.tcl : L4 result and interrupt paths to their pins
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
load_corners final
require_file $out_dir/final.spef
read_spef $out_dir/final.spef
set block [ord::get_db_block]

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

# Latest arrival of any edge at a pin, from the clock's source
proc late_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set late {}
    foreach {match edge value} [regexp -all -inline "\\($::port_flop_clock \\^\\) (\[rf\]) \[-0-9.\]+:(\[-0-9.\]+)" $text] {
        lappend late $value
    }
    if {![llength $late]} {
        puts stderr "Error: no arrival from $::port_flop_clock at [get_full_name $pin]"
        exit 1
    }
    return [tcl::mathfunc::max {*}$late]
}

set outputs {}
foreach port [get_ports $port_flop_ports] {
    if {[get_property $port direction] eq "output"} {
        lappend outputs [get_full_name $port]
    }
}
set outputs [lsort -dictionary $outputs]

# The timing views give clock-to-output into 20 fF
set_load 0.020 [get_ports $outputs]

puts [format "%-14s %-40s %6s %6s %9s %9s  %s" output register cells hold "slow ns" "fast ns" "cells on the path"]
set hold_total 0
set hold_paths 0
set latest 0.0
foreach name $outputs {
    set net [[$block findBTerm $name] getNet]
    set driver [$net getFirstDriverInst]
    set cells {}
    while {$driver ne "NULL" && [llength [input_iterms $driver]] == 1 && [$driver findITerm CLK] eq "NULL"} {
        lappend cells $driver
        set driver [[[lindex [input_iterms $driver] 0] getNet] getFirstDriverInst]
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
        puts stderr "Error: $name is not driven by a register through buffers alone"
        exit 1
    }
    set hold [llength [lsearch -all -glob [lmap cell $cells {$cell getName}] hold*]]
    incr hold_total $hold
    if {$hold} {
        incr hold_paths
    }
    set slow [late_arrival [get_ports $name] slow]
    set fast [late_arrival [get_ports $name] fast]
    set latest [expr {max($latest, $slow)}]
    puts [format "%-14s %-40s %6d %6d %9.3f %9.3f  %s" $name [string range [$driver getName] end-39 end] [llength $cells] $hold \
        $slow $fast [join [lmap cell $cells {[$cell getMaster] getName}] " "]]
}
puts [format "port paths: %d outputs, %d hold cells on %d paths, latest clock-to-output %.3f ns at the slow corner" \
    [llength $outputs] $hold_total $hold_paths $latest]
