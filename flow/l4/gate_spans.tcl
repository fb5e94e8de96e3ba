# ------------------------------------------------------------------
# gate_spans.tcl : clock gates and where their registers lie
# ------------------------------------------------------------------

# Reads a placed stage (GATE_SPAN_STAGE, default 3_place) and writes one
# line per clock gate: its instance, the registers it drives, their
# bounding box and span (width plus height), and the gate's own place.
# A gate whose span passes gate_span_limit is flagged, since its branch
# then reaches far over the die.
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
set stage 3_place
if {[info exists ::env(GATE_SPAN_STAGE)]} {
    set stage $::env(GATE_SPAN_STAGE)
}
load_design $stage
set block [ord::get_db_block]

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]]
}

# Sinks behind a net, through buffers and inverters
proc net_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    lappend found {*}[net_sinks [$other getNet]]
                }
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        puts stderr "Error: [$inst getName] drives nothing"
        exit 1
    }
    set sinks [net_sinks $gclk]
    if {![llength $sinks]} {
        puts stderr "Error: [$inst getName] has no sinks"
        exit 1
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [inst_xy $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [inst_xy $inst] gx gy
    if {$width + $height > $gate_span_limit} {
        set gate_name [string map {\\ ""} [$inst getName]]
        foreach sink $sinks {
            regsub {(\[[0-9]+\])*(\$_[A-Z0-9_]+_)?$} [string map {\\ ""} [$sink getName]] "" register
            dict lappend members($gate_name) $register [inst_xy $sink]
        }
    }
    lappend rows [list [string map {\\ ""} [$inst getName]] [llength $sinks] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
        $width $height [expr {$width + $height}] $gx $gy]
}

if {![llength $rows]} {
    puts stderr "Error: no clock gate found in $stage"
    exit 1
}

set out $out_dir/gate_spans.txt
if {[info exists ::env(GATE_SPAN_OUT)]} {
    set out $::env(GATE_SPAN_OUT)
}
set file [open $out w]
puts $file "# clock gates of stage $stage, span = width + height of their sinks' box (um)"
puts $file [format "%-58s %6s %8s %8s %8s %8s %7s %7s %7s %8s %8s  %s" \
    gate sinks x_min y_min x_max y_max width height span gate_x gate_y flag]
set over 0
foreach row [lsort -real -decreasing -index 8 $rows] {
    set flag [expr {[lindex $row 8] > $gate_span_limit ? "over" : ""}]
    if {$flag ne ""} {
        incr over
    }
    puts $file [format "%-58s %6d %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f %8.1f %8.1f  %s" {*}$row $flag]
}
puts $file [format "gates %d, over %.0f um: %d" [llength $rows] $gate_span_limit $over]
close $file

# Registers behind each gate over the limit, bits of one register taken
# together, so that a split can follow the RTL's structure
set file [open [file rootname $out]_members.txt w]
foreach gate [lsort [array names members]] {
    puts $file "gate $gate"
    dict for {register places} $members($gate) {
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        puts $file [format "  %-70s %4d  x %7.1f %7.1f %7.1f  y %7.1f %7.1f %7.1f" $register [llength $places] \
            [tcl::mathfunc::min {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [tcl::mathfunc::max {*}$ys]]
    }
}
close $file
puts [format "gate spans: %d gates, %d over %.0f um, written to %s" [llength $rows] $over $gate_span_limit $out]
