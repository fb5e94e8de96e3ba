# ------------------------------------------------------------------
# tree_spend.tcl : clock tree cells, sinks and arrivals of a layout
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
load_corners final
require_file $out_dir/final.spef
read_spef $out_dir/final.spef

if {![info exists ::env(TREE_SPEND_TABLE)]} {
    puts stderr "Error: TREE_SPEND_TABLE names no file"
    exit 1
}
set table [open $::env(TREE_SPEND_TABLE) w]
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Both corners of a pin; a pin that shows no rising clock edge stops the
# report rather than leave a figure out.
proc arrivals {iterm clock} {
    set pin [sta::db_to_sta_pin $iterm]
    set found {}
    foreach corner [dict keys $::timing_corners] {
        set latency [clock_latency $pin $clock $corner]
        if {$latency eq ""} {
            puts stderr "Error: no rising $clock arrival at [get_full_name $pin] ($corner)"
            exit 1
        }
        lappend found [format %.4f $latency]
    }
    return $found
}

proc area {inst} {
    set master [$inst getMaster]
    return [format %.4f [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
}

# ------------------------------------------------------------------
# Result and interrupt registers
# ------------------------------------------------------------------

set port_registers [dict create]
foreach cell [get_fanin -to [get_ports {res_valid res_data[*] irq}] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        dict set port_registers [$inst getName] 1
    }
}

# ------------------------------------------------------------------
# Trees from the clock ports
# ------------------------------------------------------------------

# Buffers and inverters carry the clock on, clock gates open a gated
# branch. Anything else on a clock net would leave its power uncounted,
# so it stops the report.
puts $table [join {row clock name cell kind parent depth area_um2 x_um y_um slow_ns fast_ns} \t]
set counts [dict create]
foreach clock [list $scan_core_clock $scan_fabric_clock] {
    set queue [list [list [[$block findBTerm $clock] getNet] port 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parent depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            lassign [inst_center $inst] x y
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                set kind buffer
                set output [output_iterm $inst]
            } elseif {$cell in $clock_gate_cells && $pin eq "CLK"} {
                set kind gate
                set output [$inst findITerm GCLK]
            } elseif {[$master isBlock] && $pin in $sram_clock_pins} {
                set role macro
            } elseif {[$master findMTerm Q] ne "NULL" && $pin eq "CLK"} {
                if {[string match "spare_*" [$inst getName]]} {
                    set role spare
                } elseif {[dict exists $port_registers [$inst getName]]} {
                    set role port
                } else {
                    set role register
                }
            } else {
                puts stderr "Error: $clock reaches [$inst getName] ($cell) pin $pin"
                exit 1
            }
            if {[info exists output]} {
                puts $table [join [list cell $clock [$inst getName] $cell $kind $parent [expr {$depth + 1}] \
                    [area $inst] $x $y {*}[arrivals $output $clock]] \t]
                lappend queue [list [$output getNet] [$inst getName] [expr {$depth + 1}]]
                unset output
                dict incr counts $clock,$kind
            } else {
                puts $table [join [list sink $clock [$inst getName] $cell $role $parent $depth \
                    [area $inst] $x $y {*}[arrivals $iterm $clock]] \t]
                dict incr counts $clock,$role
            }
        }
    }
}

# The trace must find every register that timing clocks
foreach clock [list $scan_core_clock $scan_fabric_clock] {
    set timed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] findMTerm Q] ne "NULL"} {
            incr timed
        }
    }
    set traced [expr {[lookup $counts $clock,register 0] + [lookup $counts $clock,port 0] + [lookup $counts $clock,spare 0]}]
    if {$traced != $timed} {
        puts stderr "Error: $clock reaches $traced registers by its nets and $timed by timing"
        exit 1
    }
    puts [format "%s: %d buffers, %d gates, %d registers, %d port registers, %d spare flops, %d macro pins" $clock \
        [lookup $counts $clock,buffer 0] [lookup $counts $clock,gate 0] [lookup $counts $clock,register 0] \
        [lookup $counts $clock,port 0] [lookup $counts $clock,spare 0] [lookup $counts $clock,macro 0]]
}
close $table
puts "tree spend: [file normalize $::env(TREE_SPEND_TABLE)]"
