# ------------------------------------------------------------------
# port_paths.tcl : F1 output paths, every cell counted by type
# ------------------------------------------------------------------

# Each output named by f1_port_register_ports must leave its register
# through exactly one cell, its port buffer (f1_port_buffer_cell). The
# walk from the pin back to the register counts every cell it passes, by
# cell type, and a path that holds any other cell, or more than one,
# fails the check. For each register it also gives the worst hold slack
# at the fast corner of the paths through its branch buffer, the
# register's internal and scan fanout, which repair may pad. A register
# without a branch buffer is reported and fails too. Clock-to-output is
# read into the timing views' 20 fF, as L4's check does.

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

proc port_tag {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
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

# Worst hold slack at the fast corner over the paths through a pin, or
# the empty string when no timed path passes it
proc branch_hold {pin} {
    set ends [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp $f1_port_register_ports [$bterm getName]]} {
        lappend outputs [$bterm getName]
    }
}
set outputs [lsort -dictionary $outputs]
if {![llength $outputs]} {
    puts stderr "Error: no output matches $f1_port_register_ports"
    exit 1
}
set_load 0.020 [get_ports $outputs]

puts [format "%-14s %-34s %5s %9s %9s %11s %-6s %s" output register cells "slow ns" "fast ns" "branch hold" verdict "cells on the path"]
set types [dict create]
set failed {}
set latest 0.0
set worst_branch ""
foreach name $outputs {
    set net [[$block findBTerm $name] getNet]
    set driver [$net getFirstDriverInst]
    set cells {}
    while {$driver ne "NULL" && [llength [input_iterms $driver]] == 1 && [$driver findITerm CLK] eq "NULL"} {
        lappend cells $driver
        set driver [[[lindex [input_iterms $driver] 0] getNet] getFirstDriverInst]
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
        puts stderr "Error: $name is not driven by a register through single-input cells alone"
        exit 1
    }
    set kinds [lmap cell $cells {[$cell getMaster] getName}]
    foreach kind $kinds {
        dict incr types $kind
    }
    set reasons {}
    if {[llength $cells] != 1 || [lindex $kinds 0] ne $f1_port_buffer_cell} {
        lappend reasons "path holds [llength $cells] cells, not one $f1_port_buffer_cell"
    }
    set branch [$block findInst f1_port_branch_[port_tag $name]]
    set hold ""
    if {$branch eq "NULL"} {
        lappend reasons "no branch buffer"
        set hold_text "none"
    } elseif {[[[$branch findITerm A] getNet] getFirstDriverInst] ne $driver} {
        lappend reasons "branch buffer not on the register's net"
        set hold_text "off"
    } else {
        set hold [branch_hold [get_pins [$branch getName]/X]]
        if {$hold eq ""} {
            lappend reasons "no timed path through the branch"
            set hold_text "untimed"
        } else {
            set hold_text [format "%.3f" $hold]
            if {$worst_branch eq "" || $hold < $worst_branch} {
                set worst_branch $hold
            }
        }
    }
    set slow [late_arrival [get_ports $name] slow]
    set fast [late_arrival [get_ports $name] fast]
    set latest [expr {max($latest, $slow)}]
    set verdict [expr {[llength $reasons] ? "FAIL" : "pass"}]
    puts [format "%-14s %-34s %5d %9.3f %9.3f %11s %-6s %s" $name [string range [$driver getName] end-33 end] \
        [llength $cells] $slow $fast $hold_text $verdict [join $kinds " "]]
    if {[llength $reasons]} {
        lappend failed "$name: [join $reasons {; }]"
    }
}
set counts [join [lmap kind [lsort [dict keys $types]] {format "%s %d" $kind [dict get $types $kind]}] ", "]
puts "cells on the paths by type: $counts"
foreach line $failed {
    puts "FAIL $line"
}
puts [format "port paths: %d outputs, %d failed, latest clock-to-output %.3f ns at the slow corner, worst branch hold %s ns at the fast corner" \
    [llength $outputs] [llength $failed] $latest [expr {$worst_branch eq "" ? "none" : [format "%.3f" $worst_branch]}]]
if {[llength $failed]} {
    exit 1
}
