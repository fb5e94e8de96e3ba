# ------------------------------------------------------------------
# port_branch.tcl : output registers, their port buffers and branches
# ------------------------------------------------------------------

# Each output named by f1_port_register_ports leaves its register through
# one port buffer and nothing else:
#
#     register Q --(register net)--> port buffer --(port net)--> pin
#                        \
#                         +--> branch buffer --(branch net)--> internal
#                                                      and scan loads
#
# The register net joins only the register, the port buffer and the
# branch buffer; the port net only the port buffer and the pin. Both nets
# and the port buffer are dont_touch, so no repair adds a cell on them or
# sizes the port buffer. The branch buffer and its net stay free, so that
# repair may buffer the register's internal and scan fanout and pad its
# hold. f1_port_branch builds that shape at the registers' move in the
# placement stage and restores it in every later F1 stage that changes
# connections: a load found on the register net moves to the branch, and
# any cell found between the register and its port buffer is taken out.
# It prints one line per call and stops the stage on a shape it cannot
# restore.

# Buffers, inverters and the delay cells that hold repair uses
proc f1_is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc f1_is_inverter {inst} {
    return [regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]
}

proc f1_port_tag {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# The register behind an output: its instance, the repeaters between it
# and the pin (nearest the pin first), and their inverter count
proc f1_port_register {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list NULL {} 0]
    }
    set driver [$net getFirstDriverInst]
    set chain {}
    set inverters 0
    while {$driver ne "NULL" && [f1_is_repeater $driver]} {
        lappend chain $driver
        if {[f1_is_inverter $driver]} {
            incr inverters
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list NULL $chain $inverters]
        }
        set driver [$net getFirstDriverInst]
    }
    if {$driver eq "NULL" || [[$driver getMaster] findMTerm Q] eq "NULL"} {
        return [list NULL $chain $inverters]
    }
    return [list $driver $chain $inverters]
}

# Takes out repeaters whose output drives nothing, and then the repeaters
# that fed only them
proc f1_remove_unloaded {names} {
    set block [ord::get_db_block]
    set removed 0
    set queue [lsort -unique $names]
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [string match f1_port_* $name] || ![f1_is_repeater $inst]} {
            continue
        }
        set out [$inst findITerm [expr {[f1_is_inverter $inst] ? "Y" : "X"}]]
        set net [$out getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        set in_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        if {$in_net ne "NULL"} {
            set driver [$in_net getFirstDriverInst]
            if {$driver ne "NULL"} {
                lappend queue [$driver getName]
            }
        }
    }
    return $removed
}

proc f1_new_inst {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts stderr "Error: no cell $master_name"
        exit 1
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        puts stderr "Error: cannot create $name"
        exit 1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc f1_new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        puts stderr "Error: net $name exists already"
        exit 1
    }
    return [odb::dbNet_create $block $name]
}

# Builds or restores the shape above for every output register. With
# move given, each register and its port buffer go beside the pin, one
# cell in from the core's edge, as the placement stage does.
proc f1_port_branch {stage {move 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set outputs 0
    set built 0
    set cells_removed 0
    set loads_moved 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp $::f1_port_register_ports $name]} {
            continue
        }
        incr outputs
        set tag [f1_port_tag $name]
        lassign [f1_port_register $bterm] register chain inverters
        if {$register eq "NULL"} {
            puts stderr "Error: no register drives $name"
            exit 1
        }
        if {$inverters % 2} {
            puts stderr "Error: $name is its register's output inverted ($inverters inverters)"
            exit 1
        }
        set port_buffer [$block findInst f1_port_buffer_$tag]
        set branch_buffer [$block findInst f1_port_branch_$tag]
        set q [$register findITerm Q]
        set register_net [$q getNet]

        if {$move} {
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set width [[$register getMaster] getWidth]
            set height [[$register getMaster] getHeight]
            set x [expr {min(max($pin_x, [$core xMin] + $width), [$core xMax] - 2 * $width)}]
            set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $height), [$core yMax] - 2 * $height)}]
            lassign [inst_center $register] old_x old_y
            $register setLocation $x $y
            $register setPlacementStatus PLACED
            lassign [inst_center $register] new_x new_y
            set farthest [expr {max($farthest, abs($new_x - $old_x) + abs($new_y - $old_y))}]
        }
        lassign [list [[$register getBBox] xMin] [[$register getBBox] yMin]] rx ry

        # The register gets a net of its own where it drove the pin's net
        set port_net [$bterm getNet]
        if {$register_net eq $port_net} {
            $q disconnect
            set register_net [f1_new_net f1_port_q_$tag]
            $q connect $register_net
        }
        if {$port_buffer eq "NULL"} {
            set port_buffer [f1_new_inst $::f1_port_buffer_cell f1_port_buffer_$tag $rx $ry]
            incr built
        }
        if {$branch_buffer eq "NULL"} {
            set branch_buffer [f1_new_inst $::f1_port_branch_cell f1_port_branch_$tag $rx $ry]
            [$branch_buffer findITerm X] connect [f1_new_net f1_port_branch_net_$tag]
            incr built
        }
        set port_out [$port_buffer findITerm X]
        set port_in [$port_buffer findITerm A]
        set branch_in [$branch_buffer findITerm A]
        set branch_net [[$branch_buffer findITerm X] getNet]

        # The port net keeps the pin and takes the port buffer's output.
        # Whatever drove it before is cut off and taken out once unloaded;
        # a load on it carries the register's value and joins the branch.
        set cut {}
        foreach iterm [$port_net getITerms] {
            if {$iterm eq $port_out} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend cut [[$iterm getInst] getName]
                $iterm disconnect
            } else {
                $iterm disconnect
                $iterm connect $branch_net
                incr loads_moved
            }
        }
        if {[$port_out getNet] ne $port_net} {
            if {[$port_out getNet] ne "NULL"} {
                $port_out disconnect
            }
            $port_out connect $port_net
        }
        # The register net: the register's Q, the port buffer and the
        # branch buffer, nothing else
        foreach iterm [$register_net getITerms] {
            if {$iterm eq $q || $iterm eq $port_in || $iterm eq $branch_in} {
                continue
            }
            $iterm disconnect
            $iterm connect $branch_net
            incr loads_moved
        }
        foreach iterm [list $port_in $branch_in] {
            if {[$iterm getNet] ne $register_net} {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $register_net
            }
        }
        # Repeaters that fed the pin and now drive nothing
        incr cells_removed [f1_remove_unloaded [concat $cut [lmap inst $chain {$inst getName}]]]

        if {$move} {
            $port_buffer setLocation $rx $ry
            $branch_buffer setLocation $rx $ry
        }
        foreach inst [list $port_buffer $branch_buffer] {
            $inst setPlacementStatus PLACED
        }
        $port_buffer setDoNotTouch 1
        $register_net setDoNotTouch 1
        $port_net setDoNotTouch 1
    }
    if {$outputs == 0} {
        puts stderr "Error: no output matches $::f1_port_register_ports"
        exit 1
    }
    global_connect
    puts [format "port branches (%s): %d outputs, %d cells built, %d cells removed, %d loads moved to branches%s" \
        $stage $outputs $built $cells_removed $loads_moved \
        [expr {$move ? [format ", registers moved at most %.0f um" $farthest] : ""}]]
}

# Scan stitching joins the next flop's scan input to each register's Q
# net, which a kept net refuses: the spare stage, the last before it,
# opens the register nets, and the scan stage keeps them again once the
# scan inputs have moved to the branches.
proc f1_port_open {stage} {
    set block [ord::get_db_block]
    set opened 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp $::f1_port_register_ports $name]} {
            continue
        }
        lassign [f1_port_register $bterm] register chain inverters
        if {$register eq "NULL"} {
            puts stderr "Error: no register drives $name"
            exit 1
        }
        [[$register findITerm Q] getNet] setDoNotTouch 0
        incr opened
    }
    puts "port branches ($stage): $opened register nets opened for the scan stitch"
}
