# ------------------------------------------------------------------
# floorplan.tcl : F1 floorplan, B0's with no cell under an edge pin
# ------------------------------------------------------------------

# B0's floorplan, pins, straps, keep-out and window unchanged. The core
# reaches the die's edge, so the cells of the outermost rows lie under
# the north and south pins. On F1's layout at the change to the tree stage
# an a21o_1 in the top row under ahb_hwdata[0] and [1] had no access to
# its pin A2 and the detailed router stopped (DRT-0073). Each run of
# north and south pins gets a placement blockage one row deep over its
# width and a track on either side, so that no cell stands under a pin.

source [file join [file dirname [info script]] .. b0 floorplan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [um [$die yMax]]
set die_bottom [um [$die yMin]]
set row_depth [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Pin spans on the two edges, widened by a track each side and merged
set spans [dict create north {} south {}]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set xlo [expr {[um [$box xMin]] - $f1_pin_clearance}]
            set xhi [expr {[um [$box xMax]] + $f1_pin_clearance}]
            if {[um [$box yMax]] >= $die_top} {
                dict lappend spans north [list $xlo $xhi]
            } elseif {[um [$box yMin]] <= $die_bottom} {
                dict lappend spans south [list $xlo $xhi]
            }
        }
    }
}

set blockages 0
set blocked 0.0
dict for {edge list} $spans {
    set merged {}
    foreach span [lsort -real -index 0 $list] {
        lassign $span xlo xhi
        if {[llength $merged] && $xlo <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $xhi)}]
        } else {
            lappend merged [list $xlo $xhi]
        }
    }
    foreach span $merged {
        lassign $span xlo xhi
        if {$edge eq "north"} {
            set region [list $xlo [expr {$die_top - $row_depth}] $xhi $die_top]
        } else {
            set region [list $xlo $die_bottom $xhi [expr {$die_bottom + $row_depth}]]
        }
        create_blockage -region $region
        incr blockages
        set blocked [expr {$blocked + ($xhi - $xlo) * $row_depth}]
    }
}
puts [format "pin blockages %d on the north and south edges, %.0f um2" $blockages $blocked]

save_design 1_floorplan
