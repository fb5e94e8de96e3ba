# ------------------------------------------------------------------
# eco_netlist.tcl : A1 spare connections on A0's routed layout
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set a1_dir $out_dir
set out_dir $::env(ECO_BASE)
load_corners final
set out_dir $a1_dir

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ------------------------------------------------------------------
# Global route session
# ------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion

# ------------------------------------------------------------------
# Spare connections
# ------------------------------------------------------------------

# Each line of the plan connects or frees one pin. The nets that lose or
# gain a pin are kept, so that their old wires can be taken off. Spares
# and the kept saturation net are dont_touch, which odb enforces on every
# edit, so the mark is lifted for the edit and set again after it.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        puts stderr "Error: no instance $name"
        exit 1
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list [db_name $name] $name] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return "NULL"
}

set plan_file $out_dir/spare_plan.tsv
require_file $plan_file
set plan [open $plan_file]
gets $plan
set touched [dict create]
set steps 0
set new_nets 0
while {[gets $plan line] >= 0} {
    lassign [split $line \t] change action inst_name pin net_name
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        puts stderr "Error: $inst_name has no pin $pin"
        exit 1
    }
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getSigType] eq "CLOCK" || [$old getSigType] eq "POWER" || [$old getSigType] eq "GROUND"} {
            puts stderr "Error: the plan would move $inst_name/$pin off [$old getName]"
            exit 1
        }
        dict set touched [$old getName] 1
        set held_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_net
    }
    if {$action eq "connect"} {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            incr new_nets
        }
        set held_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held_net
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch $held_inst
    incr steps
}
close $plan
puts "plan: $steps pin changes, $new_nets new nets, [dict size $touched] nets touched"

# ------------------------------------------------------------------
# Old wires of the touched nets
# ------------------------------------------------------------------

set destroyed 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "wires taken off: $destroyed nets"

global_route -end_incremental

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# A1 adds, removes and moves no cell, so the instance count must hold.
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    puts stderr "Error: the ECO changed the instance count from $cells_before to $cells_after"
    exit 1
}

set touched_file [open $out_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $touched_file $name
}
close $touched_file

global_connect
save_design 7_1_eco

estimate_parasitics -global_routing
report_corners eco
