# ------------------------------------------------------------------
# scan_stitch.tcl : scan chains in placement order
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 3_2_spares

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    if {$clock ni [list $scan_core_clock $scan_fabric_clock]} {
        puts stderr "Error: scan flop [$inst getName] has no clock port ($clock)"
        exit 1
    }
    dict lappend flops $clock $inst
}

# ------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------

# Flops are ordered along a serpentine of horizontal stripes, west to east
# in even stripes and back in odd ones, so that each chain is a compact
# stretch of it.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set stripe [expr {int(floor($y / $::scan_stripe_height))}]
        set along [expr {$stripe % 2 == 0 ? $x : -$x}]
        lappend keyed [list $stripe $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's first stage may not end a chain, because its input is
# asynchronous to the clock that shifts it. Such a flop at either end
# trades places with the nearest ordinary flop inside the chain.
proc clear_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    foreach end [list 0 $last] step {1 -1} {
        if {![is_sync_first_stage [lindex $chain $end]]} {
            continue
        }
        for {set i [expr {$end + $step}]} {$i > 0 && $i < $last} {incr i $step} {
            if {![is_sync_first_stage [lindex $chain $i]]} {
                set held [lindex $chain $end]
                lset chain $end [lindex $chain $i]
                lset chain $i $held
                break
            }
        }
        if {[is_sync_first_stage [lindex $chain $end]]} {
            puts stderr "Error: chain cannot avoid ending on [[lindex $chain $end] getName]"
            exit 1
        }
    }
    return $chain
}

set core_order [serpentine [dict get $flops $scan_core_clock]]
set core_count [llength $core_order]
set chains {}
set start 0
for {set k 0} {$k < $scan_core_chains} {incr k} {
    set end [expr {($k + 1) * $core_count / $scan_core_chains}]
    lappend chains [list $k $scan_core_clock [lrange $core_order $start [expr {$end - 1}]]]
    set start $end
}
lappend chains [list $scan_core_chains $scan_fabric_clock [serpentine [dict get $flops $scan_fabric_clock]]]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    }
    return [$output getNet]
}

proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstDriverInst]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $driver} {
                return
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain_file [open $out_dir/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tflop"
foreach chain $chains {
    lassign $chain k clock members
    set members [clear_ends $members]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        puts stderr "Error: no scan ports for chain $k"
        exit 1
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }

    set position 0
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
        puts $chain_file "$k\t$clock\t$position\t[$inst getName]"
        incr position
    }

    # The scan output took a constant in the netlist, through a buffer and
    # a tie cell; both go once the chain drives the port.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded $old_net
    puts [format "chain %d  %-10s %6d flops  %s -> %s" $k $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_file

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

set lengths {}
foreach chain [lrange $chains 0 [expr {$scan_core_chains - 1}]] {
    lappend lengths [llength [lindex $chain 2]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "core chains %d to %d flops, spread %.2f%%" $shortest $longest [expr {100.0 * $spread}]]
if {$spread > $scan_balance} {
    puts stderr "Error: core chains differ by more than [expr {100 * $scan_balance}]%"
    exit 1
}

save_design 3_3_scan
