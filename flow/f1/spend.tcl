# ------------------------------------------------------------------
# spend.tcl : cells, connections and endpoint slack of one stage
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

set stage $::env(SPEND_STAGE)
set wires $::env(SPEND_WIRES)
set mode  $::env(SPEND_MODE)
set spend_dir $::env(SPEND_DIR)
file mkdir $spend_dir
set view $spend_dir/$stage.$wires.$mode

# Stages before the tree are timed as their own repair saw them: the slow
# corner with ideal clocks. Later ones get both corners and the tree.
if {$stage in {3_1_placed 3_1_global 3_3_scan 3_place}} {
    load_design $stage
} else {
    load_corners $stage
}

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

# A database saved before the global route stage holds no routes, and the
# stage's repair started from a fresh route of it, made as route_global.tcl
# makes it.
switch -- $wires {
    placement {
        estimate_parasitics -placement
    }
    groute {
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} {
                set routed 1
                break
            }
        }
        if {!$routed} {
            foreach {layer adjustment} $route_adjustments {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            set_routing_layers -signal $signal_layers -clock $clock_layers
            global_route -allow_congestion -critical_nets_percentage 0
        }
        estimate_parasitics -global_routing
    }
    default {
        require_file $out_dir/$wires.spef
        read_spef $out_dir/$wires.spef
    }
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set block [ord::get_db_block]
lassign [utilization] cells free share
set summary [open $view.summary w]
puts $summary "stage $stage"
puts $summary "wires $wires"
puts $summary "mode $mode"
puts $summary [format "utilization %.1f %.3f %.6f" $cells $free $share]
puts $summary [format "setup %.4f %.4f" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold %.4f %.4f" [worst_slack -min] [total_negative_slack -min]]
close $summary

# ------------------------------------------------------------------
# Cells and their connections
# ------------------------------------------------------------------

# Fill and decap carry no signal and are left out. The tables are
# compressed, since a routed database gives about 20 MB of them.
set cell_file [open $view.cells.tsv.gz w]
zlib push gzip $cell_file
set pin_file [open $view.pins.tsv.gz w]
zlib push gzip $pin_file
set cell_count 0
set pin_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![counted_cell $inst]} {
        continue
    }
    lassign [inst_center $inst] x y
    puts $cell_file [format "%s\t%s\t%.4f\t%.2f\t%.2f" [$inst getName] [$master getName] \
        [expr {[um [$master getWidth]] * [um [$master getHeight]]}] $x $y]
    incr cell_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $pin_file [format "%s\t%s\t%s\t%s\t%d" [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [$iterm getIoType] [$net isDoNotTouch]]
        incr pin_count
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $pin_file [format "%s\t%s\t%s\t%s\t%d" PORT [$bterm getName] [$net getName] [$bterm getIoType] [$net isDoNotTouch]]
    incr pin_count
}
puts $cell_file "end\t$cell_count"
puts $pin_file "end\t$pin_count"
close $cell_file
close $pin_file

# ------------------------------------------------------------------
# Endpoint slack
# ------------------------------------------------------------------

# Register and macro inputs, clock-gate enables and output ports, each
# with its worst setup and hold slack over the corners that are loaded
set endpoints [all_registers -data_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        lappend endpoints [get_pins [$inst getName]/GATE]
    }
}
lappend endpoints {*}[all_outputs]

set slack_file [open $view.slack.tsv.gz w]
zlib push gzip $slack_file
set slack_count 0
foreach endpoint $endpoints {
    set setup [get_property $endpoint slack_max]
    set hold [get_property $endpoint slack_min]
    puts $slack_file [format "%s\t%s\t%s" [get_full_name $endpoint] $setup $hold]
    incr slack_count
}
puts $slack_file "end\t$slack_count"
close $slack_file

# ------------------------------------------------------------------
# Worst hold path
# ------------------------------------------------------------------

# Only the routed database is asked for its worst hold path, at the fast
# corner of the mode whose constraints were read.
if {![info exists ::env(SPEND_PATHS)] || !$::env(SPEND_PATHS)} {
    exit 0
}

set paths [open $view.paths.txt w]
set path [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0]
if {$path eq ""} {
    puts stderr "Error: no hold path at the fast corner"
    exit 1
}
set endpoint [get_property $path endpoint]
set startpoint [get_property $path startpoint]
puts $paths [format "worst hold %s %s -> %s slack %.4f" $mode [get_full_name $startpoint] [get_full_name $endpoint] \
    [get_property $path slack]]
with_output_to_variable text {
    report_checks -path_delay min -corner fast -from $startpoint -to $endpoint -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 3
}
puts $paths $text

# Every pin of the data path, then the net that leaves the start pin:
# its loads, where they stand and whether repair may touch it
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    puts $paths [format "point %s %.4f" [get_full_name $pin] [get_property $point arrival]]
}
set first [get_property [lindex [get_property $path points] 0] pin]
set net [$block findNet [get_full_name [get_nets -of_objects $first]]]
puts $paths [format "net %s kept %d" [$net getName] [$net isDoNotTouch]]
foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    puts $paths [format "load %s/%s %s %.2f %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$iterm getIoType] $x $y]
}
foreach bterm [$net getBTerms] {
    puts $paths "load [$bterm getName] port"
}
puts $paths "end"
close $paths
