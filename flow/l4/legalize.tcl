# ------------------------------------------------------------------
# legalize.tcl : L4 repair and legal placement, spare cells as built
# ------------------------------------------------------------------

source [file dirname [info script]]/../legalize.tcl

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Placement repair sized a spare flop up on the long scan net behind it,
# and a group is then no longer the one that the spare checks and an A1
# type change count on, so every spare cell gets its group's cell back.
set cells [dict create]
foreach {cell count} $spare_group {
    dict set cells [regsub {^sg13g2_} [regsub {_[0-9]+$} $cell ""] ""] $cell
}
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+?)[0-9]+$} [$inst getName] -> kind] || ![dict exists $cells $kind]} {
        continue
    }
    set cell [dict get $cells $kind]
    if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        incr restored
    }
}
puts "spare cells restored to their group's cell: $restored"

if {$restored > 0} {
    detailed_placement
    check_placement
    save_design 3_place
    write_verilog $out_dir/3_place.v
}
