# ------------------------------------------------------------------
# classes.tcl : unrepaired placement, SRAM lead bands and path classes
# ------------------------------------------------------------------

# The global placement with its scan flops, before any repair, given
# design repair (slew, capacitance, fanout) but no setup repair, which
# would size every class to a slack of zero and hide it. The path classes
# are read on it at the slow corner with the SRAM clock leads counted in,
# and each macro's lead band is derived from its own read and write paths.

source [file dirname [info script]]/../setup.tcl
load_design 3_1_placed

repair_design -case_ports
global_connect
detailed_placement
check_placement
save_design 3_classes

region_geometry
lassign [utilization] cells free share
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2) without setup repair" \
    [expr {100.0 * $share}] $cells $free]
report_regions

estimate_parasitics -placement

# ------------------------------------------------------------------
# Paths and their make-up
# ------------------------------------------------------------------

# Half-perimeter of a net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Stages (cell arcs), wire (sum of the driven nets' spans) and the three
# slowest cell arcs of a path, each as instance master and delay
proc path_makeup {path} {
    set points [get_property $path points]
    set stages 0
    set wire 0.0
    set arcs {}
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && $db_pin ne "" && [$db_pin isOutputSignal]} {
            incr stages
            set net [$db_pin getNet]
            if {$net ne "NULL"} {
                set wire [expr {$wire + [net_span $net]}]
            }
            set master [[[$db_pin getInst] getMaster] getName]
            regsub {^sg13g2_} $master {} master
            lappend arcs [list $master [expr {$arrival - $previous_arrival}]]
        }
        set previous_arrival $arrival
    }
    set slowest [lrange [lsort -real -decreasing -index 1 $arcs] 0 2]
    set limiting [join [lmap arc $slowest {format "%s %.2f" {*}$arc}] ", "]
    return [list $stages $wire $limiting]
}

# ------------------------------------------------------------------
# SRAM lead bands
# ------------------------------------------------------------------

# With the clock ideal, a lead L on a macro's clock adds L to the slack of
# its read paths and takes L from that of its write side (address, data,
# mask and enables into the macro). The band at zero slack is from minus
# the read slack to the write slack; the band with the specification's
# 0.5 ns in hand narrows it by 0.5 ns at each end. The tree can offer at
# most the mean insertion less the root's output and one buffer.
set macros [find_macros]
set lead_cap   [expr {$f1_tree_insertion - $f1_root_output - $sram_tap_delay}]

puts ""
puts "SRAM lead bands (slow corner, clock ideal, lead 0)"
puts [format "%-9s %9s %9s  %-15s %-15s %7s" macro "read ns" "write ns" "band at 0" "band at 0.5" "lead"]
set leads [dict create]
foreach role [lsort [dict keys $macros]] {
    set inst [dict get $macros $role]
    set name [$inst getName]
    set cell [get_cells $name]
    set read [lindex [find_timing_paths -path_delay max -from $cell -group_path_count 1] 0]
    set write [lindex [find_timing_paths -path_delay max -to $cell -group_path_count 1] 0]
    if {$read eq "" || $write eq ""} {
        puts stderr "Error: no read or write path at $role"
        exit 1
    }
    set r [get_property $read slack]
    set w [get_property $write slack]
    set low0 [expr {max(0.0, -$r)}]
    set high0 [expr {min($lead_cap, $w)}]
    set low5 [expr {max(0.0, 0.5 - $r)}]
    set high5 [expr {min($lead_cap, $w - 0.5)}]
    # The lead counted in is F1's lead (sram_clock_lead), which the
    # specification takes from these bands
    set lead $sram_clock_lead
    dict set leads $role $lead
    puts [format "%-9s %9.3f %9.3f  %5.2f to %5.2f  %5.2f to %5.2f  %7.2f" $role $r $w $low0 $high0 $low5 $high5 $lead]
}

# ------------------------------------------------------------------
# Path classes with the leads counted in
# ------------------------------------------------------------------

foreach role [dict keys $leads] {
    set inst [dict get $macros $role]
    foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set_clock_latency [expr {-[dict get $leads $role]}] [get_pins [$inst getName]/$pin_name]
        }
    }
}

# Classes by start and end, tried in this order; a path that no rule
# takes counts under its endpoint's unit.
set class_rules {
    {residual          {u_cmul}                     {wr_data_a}}
    {bank_to_cmul      {bank_a|bank_b}              {u_cmul}}
    {bank_read         {bank_a|bank_b}              {.}}
    {spectra_read      {u_spectra\.spec[0-9]+\.u_}  {.}}
    {spectra_reg       {u_spectra}                  {.}}
    {capture_read      {cap_mid[0-9]+\.u_|cap_dw[0-9]+\.u_} {.}}
    {res_ready         {^res_ready$}                {.}}
    {sample_inputs     {^smp_}                      {.}}
    {sram_write        {.}                          {bank_a\.u_|bank_b\.u_|spec[0-9]+\.u_|cap_mid[0-9]+\.u_|cap_dw[0-9]+\.u_}}
    {outputs           {.}                          {^res_|^irq$}}
}

proc path_class {start end} {
    foreach rule $::class_rules {
        lassign $rule name from to
        if {[regexp -- $from $start] && [regexp -- $to $end]} {
            return $name
        }
    }
    set levels [name_levels $end]
    set unit [lindex $levels 0]
    if {[regexp {^spare_} $unit]} {
        set unit spares
    } elseif {[regexp {^scan_out} $unit]} {
        set unit scan_out
    }
    if {[llength $levels] > 2 && [regexp {^g_lane} [lindex $levels 1]]} {
        set unit $unit.[lindex $levels 1]
    }
    return "unit:$unit"
}

set endpoints $f1_class_endpoints
set paths [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set count [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class [string map {\\ ""} $start] [string map {\\ ""} $end]]
    if {$slack < 0} {
        dict incr count $class
    }
    if {![dict exists $worst $class]} {
        dict set worst $class $path
    }
}

puts ""
puts "path classes (slow corner, $endpoints worst endpoints, period [get_property [get_clocks clk_core] period] ns)"
puts [format "%-22s %8s %6s %7s %8s  %-40s %s" class "slack" "fail" "stages" "wire um" "limiting cells (ns)" "start -> end"]
set order {}
dict for {class path} $worst {
    lappend order [list $class [get_property $path slack]]
}
foreach entry [lsort -real -index 1 $order] {
    lassign $entry class slack
    set path [dict get $worst $class]
    lassign [path_makeup $path] stages wire limiting
    set fails [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    puts [format "%-22s %8.3f %6d %7d %8.0f  %-40s %s -> %s" $class $slack $fails $stages $wire $limiting \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Named classes that no path among the worst endpoints fell into are
# read on their own, so that each has its figure.
puts ""
puts "named classes read alone"
foreach rule $class_rules {
    lassign $rule name from to
    if {[dict exists $worst $name]} {
        continue
    }
    puts [format "%-22s not among the %d worst endpoints" $name $endpoints]
}
set alone [list \
    residual      [get_cells -hierarchical *u_cmul.p_*]            [get_cells -hierarchical *wr_data_a*] \
    bank_to_cmul  [get_cells -hierarchical *bank_?.rd_data*]       [get_cells -hierarchical *u_cmul.*] \
    spectra_read  [get_cells -hierarchical *spec?.u_macro]         [get_cells -hierarchical *spec?.rdata*] \
    spectra_reg   [get_cells -hierarchical *u_spectra.spec?.rdata*] [all_registers] \
    res_ready     [get_ports res_ready]                            [all_registers] \
    sample_inputs [get_ports smp_*]                                [all_registers]]
foreach {name from to} $alone {
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts stderr "Error: class $name finds no start or no end"
        exit 1
    }
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
    if {$path eq ""} {
        puts stderr "Error: no path from $name"
        exit 1
    }
    lassign [path_makeup $path] stages wire limiting
    puts [format "%-22s %8.3f %7d %8.0f  %-40s %s -> %s" $name [get_property $path slack] $stages $wire $limiting \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts ""
report_wns
report_tns
foreach class [lrange [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}] 0 3] {
    report_checks -path_delay max -from [get_property [dict get $worst $class] startpoint] \
        -to [get_property [dict get $worst $class] endpoint] -fields {slew cap fanout} -digits 3
}
