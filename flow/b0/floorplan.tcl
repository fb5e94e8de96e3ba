# ------------------------------------------------------------------
# floorplan.tcl : B0 floorplan, A0's with fixed pins and the window
# ------------------------------------------------------------------

source [file dirname [info script]]/../floorplan.tcl

# ------------------------------------------------------------------
# Pins of release 1.0
# ------------------------------------------------------------------

# The pin placer follows the netlist, so each pin is put back where the
# table has it and then compared with it. The pins stay movable as in A0,
# because the grid cut two TopMetal1 strap ends short at fixed pins.
proc read_pin_table {path} {
    require_file $path
    set pins [dict create]
    set table [open $path]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        lassign [split $line \t] name direction layer x0 y0 x1 y1
        dict set pins $name [list $direction $layer $x0 $y0 $x1 $y1]
    }
    close $table
    return $pins
}

set pins [read_pin_table $pin_table]
set block [ord::get_db_block]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$signal_ports != [dict size $pins]} {
    puts stderr "Error: the netlist has $signal_ports signal ports, the pin table [dict size $pins]"
    exit 1
}

dict for {name pin} $pins {
    lassign $pin direction layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
}

set moved {}
dict for {name pin} $pins {
    lassign $pin direction layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shapes ne [list [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]] || [$bterm getIoType] ne $direction} {
        lappend moved "$name $shapes"
    }
}
if {[llength $moved]} {
    puts stderr "Error: [llength $moved] pins differ from $pin_table: [lrange $moved 0 3]"
    exit 1
}
puts "pins: [dict size $pins] placed as in $pin_table"

# ------------------------------------------------------------------
# Process-monitor window
# ------------------------------------------------------------------

foreach layer $window_layers {
    create_obstruction -region $window_box -layer $layer
}
puts [format "window %.3f %.3f %.3f %.3f on %s" {*}$window_box [join $window_layers /]]

save_design 1_floorplan
