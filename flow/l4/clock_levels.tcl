# ------------------------------------------------------------------
# clock_levels.tcl : L4 clock tree figures level by level
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl

# The routed layout with its extracted wires by default; a placed stage
# (5_1_cts or 5_cts) with estimated wires if CLOCK_LEVELS_STAGE names it
set stage final
if {[info exists ::env(CLOCK_LEVELS_STAGE)]} {
    set stage $::env(CLOCK_LEVELS_STAGE)
}
if {$stage eq "final"} {
    load_corners final
    require_file $out_dir/final.spef
    read_spef $out_dir/final.spef
    set corner slow
} else {
    load_design $stage
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set corner ""
}
set block [ord::get_db_block]
set clock $clock_root_port

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc latency {iterm} {
    return [clock_latency [sta::db_to_sta_pin $iterm] $::clock $::corner]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through buffers, inverters and gates
proc subtree_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
            lappend found {*}[subtree_registers [[output_iterm $inst] getNet]]
        } elseif {[$master getName] in $::clock_gate_cells} {
            lappend found {*}[subtree_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[$master findMTerm Q] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

set out [open $out_dir/clock_levels_$stage.txt w]
proc line {text} {
    puts $text
    puts $::out $text
}

# ------------------------------------------------------------------
# Entry and top level
# ------------------------------------------------------------------

# A layout without the levels (before this tree) gives the registers'
# mean over all register clock pins and the SRAM figures alone.
set root [$block findInst clock_root]
line "clock levels of $stage, clock $clock, corner [expr {$corner eq "" ? "slow (estimated wires)" : $corner}]"
if {$root eq "NULL"} {
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} {
            lappend all [latency $iterm]
        }
    }
    set register_mean [mean $all]
    line [format "no levels; registers %.3f to %.3f ns, mean %.3f ns" \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $register_mean]
} else {
    set levels {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_top_([0-9]+)_[0-9]+$} [$inst getName] -> level]} {
            dict lappend levels $level $inst
        }
    }
    if {![dict size $levels]} {
        puts stderr "Error: no top-level buffers in $stage"
        exit 1
    }
    set taps [dict get $levels [tcl::mathfunc::max {*}[dict keys $levels]]]

    line [format "%-22s %9.3f ns" "pin" [clock_latency [get_ports $clock] $clock $corner]]
    line [format "%-22s %9.3f ns" "root input" [latency [$root findITerm A]]]
    line [format "%-22s %9.3f ns" "root output" [latency [output_iterm $root]]]
    dict for {level insts} $levels {
        set values [lmap inst $insts {latency [output_iterm $inst]}]
        line [format "%-22s %9.3f to %.3f ns, %d buffers" "top level $level" \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $insts]]
    }

    # ------------------------------------------------------------------
    # Taps and their registers
    # ------------------------------------------------------------------

    line ""
    line [format "%-16s %9s %9s %9s %9s %9s" tap registers "tap ns" "min ns" "mean ns" "max ns"]
    set means {}
    set all {}
    foreach tap [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
        set values [lmap iterm [subtree_registers [[output_iterm $tap] getNet]] {latency $iterm}]
        lappend means [mean $values]
        lappend all {*}$values
        line [format "%-16s %9d %9.3f %9.3f %9.3f %9.3f" [$tap getName] [llength $values] \
            [latency [output_iterm $tap]] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }
    set register_mean [mean $all]
    line [format "arm spread %.3f ns over %d taps; registers %.3f to %.3f ns, mean %.3f ns" \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] [llength $taps] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $register_mean]
}

# ------------------------------------------------------------------
# SRAM leads and hold buffers on SRAM inputs
# ------------------------------------------------------------------

# Hold buffers are counted on the chain of buffers that drives each SRAM
# data, address and control pin.
proc hold_buffers {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            break
        }
        if {[string match hold* [$driver getName]]} {
            incr count
        }
        set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
    return $count
}

line ""
line [format "%-52s %9s %9s %6s" "SRAM" "clock ns" "lead ns" "hold"]
set leads {}
set holds 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *_CLK [[$iterm getMTerm] getName]]} {
            incr count [hold_buffers $iterm]
        }
    }
    incr holds $count
    set value [latency $clock_pin]
    lappend leads [expr {$register_mean - $value}]
    line [format "%-52s %9.3f %9.3f %6d" [string map {\\ ""} [$inst getName]] $value [expr {$register_mean - $value}] $count]
}
line [format "SRAM leads %.3f to %.3f ns over %d macros; %d hold buffers on SRAM inputs" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads] $holds]
close $out
