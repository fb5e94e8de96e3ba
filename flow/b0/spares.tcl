# ------------------------------------------------------------------
# spares.tcl : B0 spare cells, with no spare flop on the raw reset
# ------------------------------------------------------------------

source [file dirname [info script]]/../spares.tcl

# ------------------------------------------------------------------
# Spare flop resets
# ------------------------------------------------------------------

# A0's spare step takes the reset of the nearest ungated flop and leaves
# out the raw core reset by its net name. Timing-driven placement can
# buffer that net, and then a spare group beside the reset synchronizer
# takes the raw reset under another name, which is an unsynchronized
# crossing. Such a spare flop takes the reset of the nearest ungated flop
# whose reset does not come from a raw reset port.
proc reset_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set candidates {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {[string match "spare_*" [$inst getName]]} {
        if {[reset_port $reset_net] in $spare_raw_resets} {
            lappend spare_flops $inst
        }
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
    if {$reset_net eq "NULL" || $clock eq "" || $gated || [reset_port $reset_net] in $spare_raw_resets} {
        continue
    }
    set driver [$reset_net getFirstDriverInst]
    if {$driver ne "NULL" && [string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
        continue
    }
    dict lappend candidates $clock $inst
}

foreach inst $spare_flops {
    set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    lassign [inst_center $inst] x y
    lassign [nearest_flop [dict get $candidates $clock] $x $y] leaf distance
    set reset [$inst findITerm RESET_B]
    $reset disconnect
    $reset connect [[$leaf findITerm RESET_B] getNet]
    puts [format "spare reset: %s takes the reset of %s, %.0f um away" [$inst getName] [$leaf getName] $distance]
}
puts "spare resets: [llength $spare_flops] spare flops moved off a raw reset"

save_design 3_2_spares
