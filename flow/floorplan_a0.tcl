# ------------------------------------------------------------------
# floorplan_a0.tcl : A0 floorplan with release 1.0's pins
# ------------------------------------------------------------------

source [file dirname [info script]]/floorplan.tcl

# ------------------------------------------------------------------
# Pins of release 1.0
# ------------------------------------------------------------------

# The pin placer follows the netlist, so any change of the netlist moves
# pins that the chip has already routed to. Each pin is put back where
# release 1.0's abstract has it and then compared with it, as in B0.
set pin_table [file join [file dirname [file normalize [info script]]] b0 pins_a0.tsv]
require_file $pin_table

set pins [dict create]
set table [open $pin_table]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name direction layer x0 y0 x1 y1
    dict set pins $name [list $direction $layer $x0 $y0 $x1 $y1]
}
close $table

set block [ord::get_db_block]
set signal_ports [llength [lsearch -all -not -inline -regexp \
    [lmap bterm [$block getBTerms] {$bterm getSigType}] {^(POWER|GROUND)$}]]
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
    set shapes [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {$shapes ne [list [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]] || [$bterm getIoType] ne $direction} {
        lappend moved "$name $shapes"
    }
}
if {[llength $moved]} {
    puts stderr "Error: [llength $moved] pins differ from $pin_table: [lrange $moved 0 3]"
    exit 1
}
puts "pins: [dict size $pins] placed as in $pin_table"

save_design 1_floorplan
