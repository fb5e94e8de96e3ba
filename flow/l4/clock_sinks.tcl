# ------------------------------------------------------------------
# clock_sinks.tcl : L4 core clock read sink by sink
# ------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl

# The routed layout with its extracted wires at the slow corner by
# default; the tree stage (5_cts) with estimated wires if
# CLOCK_SINKS_STAGE names it. The routed run sets each register beside
# the tree stage's figure, which must have been written first.
set stage final
if {[info exists ::env(CLOCK_SINKS_STAGE)]} {
    set stage $::env(CLOCK_SINKS_STAGE)
}
if {$stage eq "final"} {
    load_corners final
    require_file $out_dir/final.spef
    read_spef $out_dir/final.spef
    set corner slow
    require_file $out_dir/clock_sinks_5_cts.tsv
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Every clock pin below the port, with the gates on its way and the
# number of buffers between the pin and it
proc walk {net gates depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
            walk [[output_iterm $inst] getNet] $gates [expr {$depth + 1}]
        } elseif {[$master getName] in $::clock_gate_cells} {
            walk [[$inst findITerm GCLK] getNet] [concat $gates [list [$inst getName]]] $depth
        } elseif {[$master findMTerm Q] ne "NULL"} {
            set leaf [$net getFirstDriverInst]
            lappend ::sinks [list $iterm [expr {[llength $gates] ? [lindex $gates end] : "-"}] \
                [$leaf getName] [[$leaf getMaster] getName] $depth]
        }
    }
}

set sinks {}
walk [[$block findBTerm $clock] getNet] {} 0

# ------------------------------------------------------------------
# Latency of every register
# ------------------------------------------------------------------

set table [open $out_dir/clock_sinks_$stage.tsv w]
set latencies [dict create]
foreach sink $sinks {
    lassign $sink iterm gate leaf cell depth
    set name [get_full_name [sta::db_to_sta_pin $iterm]]
    set latency [clock_latency [sta::db_to_sta_pin $iterm] $clock $corner]
    if {$latency eq ""} {
        puts stderr "Error: no latency at $name"
        exit 1
    }
    lassign [$iterm getAvgXY] found x y
    dict set latencies $name [list $latency $gate $leaf $cell $depth [um $x] [um $y]]
    puts $table [join [list $name $latency $gate $leaf $cell $depth [um $x] [um $y]] \t]
}
close $table
set values [lmap {name entry} $latencies {lindex $entry 0}]
set register_mean [mean $values]
puts [format "%s %s: %d registers, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $stage [dict size $latencies] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $register_mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
if {$stage ne "final"} {
    exit 0
}

# ------------------------------------------------------------------
# Against the tree stage
# ------------------------------------------------------------------

set estimates [dict create]
set file [open $out_dir/clock_sinks_5_cts.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set estimates [lindex $fields 0] [lindex $fields 1]
}
close $file
set offsets {}
dict for {name entry} $latencies {
    if {![dict exists $estimates $name]} {
        puts stderr "Error: $name has no figure at the tree stage"
        exit 1
    }
    lappend offsets [expr {[lindex $entry 0] - [dict get $estimates $name]}]
}
set estimate_values [dict values $estimates]
puts [format "tree stage: mean %.3f ns, skew %.3f ns; routed minus estimate %.3f to %.3f ns, mean %.3f ns" \
    [mean $estimate_values] [expr {[tcl::mathfunc::max {*}$estimate_values] - [tcl::mathfunc::min {*}$estimate_values]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]

# ------------------------------------------------------------------
# Earliest and latest registers
# ------------------------------------------------------------------

set sorted [lsort -real -index 1 [lmap {name entry} $latencies {list $name {*}$entry}]]
proc sink_line {entry} {
    lassign $entry name latency gate leaf cell depth x y
    puts [format "%-52s %7.3f %7.3f %-40s %-24s %-13s %2d %7.1f %7.1f" [string range $name end-51 end] $latency \
        [dict get $::estimates $name] [string range $gate end-39 end] [string range $leaf end-23 end] $cell $depth $x $y]
}
puts ""
puts [format "%-52s %7s %7s %-40s %-24s %-13s %2s %7s %7s" register routed tree gate leaf cell lv x y]
foreach entry [lrange $sorted 0 19] {
    sink_line $entry
}
puts "..."
foreach entry [lrange $sorted end-19 end] {
    sink_line $entry
}

# ------------------------------------------------------------------
# By gate, leaf cell and level
# ------------------------------------------------------------------

proc group_table {title index} {
    set groups [dict create]
    dict for {name entry} $::latencies {
        dict lappend groups [lindex $entry $index] [list [lindex $entry 0] [dict get $::estimates $name] {*}[lrange $entry 5 6]]
    }
    set rows {}
    dict for {key members} $groups {
        set routed [lmap member $members {lindex $member 0}]
        set tree [lmap member $members {lindex $member 1}]
        set xs [lmap member $members {lindex $member 2}]
        set ys [lmap member $members {lindex $member 3}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend rows [list $key [llength $members] [tcl::mathfunc::min {*}$routed] [mean $routed] \
            [tcl::mathfunc::max {*}$routed] [mean $tree] $span]
    }
    puts ""
    puts [format "%-44s %6s %7s %7s %7s %7s %7s" $title registers min mean max tree span]
    return [lsort -real -index 3 $rows]
}

proc row_line {row} {
    lassign $row key count low average high tree span
    puts [format "%-44s %6d %7.3f %7.3f %7.3f %7.3f %7.0f" [string range $key end-43 end] $count $low $average $high $tree $span]
}

# Gates whose registers end either side of the spread, and the ungated
set rows [group_table gate 1]
foreach row [lrange $rows 0 9] {
    row_line $row
}
puts "..."
foreach row [lrange $rows end-9 end] {
    row_line $row
}
foreach row $rows {
    if {[lindex $row 0] eq "-"} {
        puts "ungated:"
        row_line $row
    }
}

foreach row [group_table "leaf cell" 3] {
    row_line $row
}
foreach row [lsort -integer -index 0 [group_table "buffers from the pin" 4]] {
    row_line $row
}
