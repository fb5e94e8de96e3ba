# ------------------------------------------------------------------
# place.tcl : F1 global placement, output registers beside their pins
# ------------------------------------------------------------------

# A0's global placement, then each register that drives a result output
# or irq is moved beside its pin with its port buffer, and legalized
# there. F1's layout at the
# change to the floorplan stage (make f1-final) left u_regs.irq 1,250 um
# from its pin on the east edge, where its output path kept +0.272 ns,
# under the 0.5 ns to hold in hand, and the result port registers 246 um
# in from the edge. The specification has each output registered next to
# its pin with no logic after the register.

source [file join [file dirname [info script]] .. place.tcl]
source [file join [file dirname [info script]] port_branch.tcl]

set block [ord::get_db_block]

# Each output register goes beside its pin with its port buffer and a
# branch buffer for its internal and scan loads (flow/f1/port_branch.tcl).
# The repeaters that placement left between the register and the pin stay
# where they are for the loads they serve and are taken out where they
# served only the pin. The first layout moved them to the pin with the
# register and kept their nets from repair but not their cells from
# sizing: a buffer that placement had put on irq's path (rebuffer19045,
# in the database 3_1_placed of a7b23b1) was sized to a delay cell by the
# global-route stage's hold repair.
f1_port_branch place 1

# The logic between res_ready and its registers, which are the result
# port registers just moved, follows them: each cell of res_ready's
# forward cone, up to the registers, goes to the centre of the registers
# it reaches. That path has 1.88 ns inside the port budget; with the
# registers beside their pins and the logic left inside, it read -0.296
# ns after the tree (make f1-final with the synthesis constraints of
# rscp_f1_synth.sdc), of which about 0.5 ns was wire out and back.
proc cone_cells {net} {
    set cells {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] findMTerm Q] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            lappend cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $cells
}

proc cone_registers {inst} {
    set found {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach out [$cell getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$out getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $seen [$load getName]]} {
                    continue
                }
                dict set seen [$load getName] 1
                if {[[$load getMaster] findMTerm Q] ne "NULL"} {
                    lappend found $load
                } elseif {![[$load getMaster] isBlock]} {
                    lappend queue $load
                }
            }
        }
    }
    return $found
}

set cone [cone_cells [[$block findBTerm res_ready] getNet]]
set followed 0
foreach inst $cone {
    set registers [cone_registers $inst]
    if {[llength $registers] == 0} {
        continue
    }
    set xs [lmap register $registers {lindex [inst_center $register] 0}]
    set ys [lmap register $registers {lindex [inst_center $register] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [expr {[dbu $y] - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr followed
}
detailed_placement
puts [format "res_ready cone beside its registers: %d of %d cells moved" $followed [llength $cone]]

# The placement without repair, which the path classes are read on
# (flow/f1/classes.tcl)
save_design 3_1_placed

# ------------------------------------------------------------------
# Port buffers before the spare step
# ------------------------------------------------------------------

# Every other switching port gets its buffer here, as the tree stage's
# port step would give it later, and the buffers are kept dont_touch as
# there. Buffers of inputs and outputs stand at their pins, and the spare
# groups are then placed to cover them: on F1's trial of A0's 95 um
# radius, eleven ahb_hrdata output buffers that the tree stage put at the
# north edge lay 102.1 to 102.8 um from the nearest group (make
# f1-spare-reach), which is why the first layout took a radius of 91 um.
if {$f1_port_buffers_early} {
    # The scan ports keep their buffers for later: the scan stitch takes
    # out what drove scan_out in the netlist, and the tree stage rebuilds
    # scan_en from its pin. Kept nets are passed over by buffer_ports.
    set held {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [regexp $f1_port_buffers_late [$bterm getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    buffer_ports
    foreach net $held {
        $net setDoNotTouch 0
    }
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [regexp $f1_port_buffers_late [$bterm getName]]} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
    # A port whose buffer drives a wide fanout gets a larger buffer
    dict for {port cell} $f1_port_buffer_sizes {
        set net [[$block findBTerm $port] getNet]
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[llength [$net getITerms]] != 1 || ![$inst isDoNotTouch]} {
            puts stderr "Error: no port buffer on $port"
            exit 1
        }
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $cell]
        $inst setDoNotTouch 1
    }
    detailed_placement
    puts "port buffers before the spare step: $port_buffers of [llength [$block getBTerms]] ports, [dict size $f1_port_buffer_sizes] resized"
}

# ------------------------------------------------------------------
# Design repair before the spare step
# ------------------------------------------------------------------

# F1's 1.0 ns slew limit and period buffer long nets at the placement
# stage's repair, and the buffers of inputs then move to their pins; on
# F1's layout of 0d93a76 such buffers on rst_core_n at the north edge lay
# 132 um from the nearest spare group. The same repairs run here, before
# the spare step, so that the groups are placed to cover them.
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

save_design 3_1_global
