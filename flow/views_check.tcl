# ------------------------------------------------------------------
# views_check.tcl : hand-off views against the routed layout
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_OUT)
set corner    $::env(VIEWS_CORNER)
set check     $::env(VIEWS_CHECK)
set failures  0
set_thread_count $thread_count

# ------------------------------------------------------------------
# Constraints in a fresh session
# ------------------------------------------------------------------

# The netlist view, the cell and macro views at the corner the
# constraints were written at, and the parasitics view. The lines
# between the two markers are what reading the constraints printed.
if {$check eq "constraints"} {
    set mode $::env(VIEWS_MODE)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [macro_lef $master]
    }
    foreach master $macro_masters {
        set lib $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
        require_file $lib
        read_liberty $lib
    }
    set lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
    require_file $lib
    read_liberty $lib
    require_file $views_dir/rscp.v
    read_verilog $views_dir/rscp.v
    link_design rscp

    set sdc_file $views_dir/rscp_$mode.sdc
    require_file $sdc_file
    puts "constraints read: begin"
    read_sdc $sdc_file
    puts "constraints read: end"
    read_spef $views_dir/rscp_$corner.spef

    foreach clock [all_clocks] {
        puts [format "clock %s period %.4f" [get_name $clock] [get_property $clock period]]
    }
    puts [format "constraints %s at %s: setup wns %.4f  hold wns %.4f" $mode $corner \
        [worst_slack -max] [worst_slack -min]]
    puts "views check: done"
    exit 0
}

# ------------------------------------------------------------------
# Verdicts and model reading
# ------------------------------------------------------------------

proc judge {passed text {faults {}}} {
    if {[llength $faults] > 0} {
        append text ": [join [lrange $faults 0 4] {, }]"
    }
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Delay of a table row at a load, linear between its two nearest points
proc row_delay {loads delays load} {
    set last [expr {[llength $loads] - 2}]
    set segment 0
    while {$segment < $last && $load > [lindex $loads [expr {$segment + 1}]]} {
        incr segment
    }
    lassign [lrange $loads $segment $segment+1] load0 load1
    lassign [lrange $delays $segment $segment+1] delay0 delay1
    return [expr {$delay0 + ($delay1 - $delay0) * ($load - $load0) / ($load1 - $load0)}]
}

# Pins of a timing model: direction, clock flag, the checks and edges of
# its timing groups, and the late clock-to-output at the least input slew
# and the given load
proc read_timing_view {path load} {
    set pins [dict create]
    set load_index [dict create]
    set depth 0
    set template ""
    set pin ""
    set pin_depth -1
    set group {}
    set group_depth -1
    set table ""
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
        } elseif {$template ne "" && [regexp {index_2\("([^"]*)"\)} $line -> values]} {
            dict set load_index $template [split $values ,]
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set pin_depth $depth
            dict set pins $pin [dict create direction "" clock 0 arcs {} output_delay {}]
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
            dict set pins $pin clock 1
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
            set group [dict create related "" type "" early 0]
            set group_depth $depth
        } elseif {$group_depth >= 0 && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            dict set group related $related
        } elseif {$group_depth >= 0 && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict set group type $type
        } elseif {$group_depth >= 0 && [regexp {^\s*sdf_cond\s*:} $line]} {
            dict set group early 1
        } elseif {$group_depth >= 0 && [regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge table]} {
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"} $line -> row]} {
            if {[dict get $group type] eq "rising_edge" && ![dict get $group early]} {
                set delay [row_delay [dict get $load_index $table] [split $row ,] $load]
                set current [dict get $pins $pin output_delay]
                if {$current eq "" || $delay > $current} {
                    dict set pins $pin output_delay $delay
                }
            }
            set table ""
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$group_depth >= 0 && $depth <= $group_depth} {
            dict set pins $pin arcs [lsort -unique [concat [dict get $pins $pin arcs] \
                [list [list [dict get $group type] [dict get $group related]]]]]
            set group_depth -1
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
    }
    close $file
    return $pins
}

# ------------------------------------------------------------------
# Abstract against database, netlist and floorplan
# ------------------------------------------------------------------

require_file $out_dir/final.odb
read_db $out_dir/final.odb
set block [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set supply_pin_layer TopMetal1

# Ports of the netlist, bit by bit, with their direction
set ports [dict create]
set file [open $views_dir/rscp.v r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        continue
    }
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $file

# Size, pins with direction, use and shapes, and obstructions of the abstract
set abstract [dict create size {} pins {} obstructions {}]
set pin ""
set in_obstruction 0
set layer ""
set file [open $views_dir/rscp.lef r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        dict set abstract size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set abstract pins $pin [dict create direction "" use "" shapes {}]
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
        if {$pin ne ""} {
            set shapes [dict get $abstract pins $pin shapes]
            lappend shapes $shape
            dict set abstract pins $pin shapes $shapes
        } elseif {$in_obstruction} {
            dict lappend abstract obstructions $shape
        }
    } elseif {$pin ne "" && [regexp {^\s*(DIRECTION|USE)\s+(\S+)} $line -> key value]} {
        dict set abstract pins $pin [string tolower $key] $value
    }
}
close $file

lassign [dict get $abstract size] lef_width lef_height
judge [expr {abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001}] \
    "abstract size $lef_width x $lef_height um, die $die_width x $die_height um"

set lef_signals [lsort [lmap {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] in {POWER GROUND}} continue
    set name
}]]
judge [expr {$lef_signals eq [lsort [dict keys $ports]]}] \
    "abstract signal pins ([llength $lef_signals]) equal the netlist ports ([dict size $ports])"

set wrong_direction {}
dict for {name direction} $ports {
    if {[dict exists $abstract pins $name] && [string tolower [dict get $abstract pins $name direction]] ne $direction} {
        lappend wrong_direction $name
    }
}
judge [expr {[llength $wrong_direction] == 0}] "pin directions match the netlist" $wrong_direction

# Every pin shape of the abstract equals a pin shape of the database, to
# a nanometre, and no pin shape of the database is missing.
proc database_pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return [lsort $shapes]
}

set moved_pins {}
set compared 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set wanted [lsearch -all -inline -glob [database_pin_shapes $bterm] "$supply_pin_layer *"]
    } else {
        set wanted [database_pin_shapes $bterm]
    }
    set found {}
    if {[dict exists $abstract pins $name]} {
        set found [lsort [lmap shape [dict get $abstract pins $name shapes] {
            lassign $shape layer x0 y0 x1 y1
            format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1
        }]]
    }
    incr compared [llength $wanted]
    if {$found ne $wanted} {
        lappend moved_pins $name
    }
}
judge [expr {[llength $moved_pins] == 0}] \
    "pin shapes equal the database's ($compared shapes of [llength [$block getBTerms]] pins)" $moved_pins

# Every signal pin lies on the edge of its group and on that edge's
# layers, and the supply pins lie on TopMetal1 only.
set edge_layers [dict create \
    west $pin_layers_horizontal east $pin_layers_horizontal \
    north $pin_layers_vertical south $pin_layers_vertical]
set misplaced {}
dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] in {POWER GROUND}} continue
    set wanted ""
    foreach group $pin_groups {
        lassign $group group_name side patterns
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x0 y0 x1 y1
        set edges {}
        if {abs($x0) < 0.001} { lappend edges west }
        if {abs($x1 - $die_width) < 0.001} { lappend edges east }
        if {abs($y0) < 0.001} { lappend edges south }
        if {abs($y1 - $die_height) < 0.001} { lappend edges north }
        if {$edges ne $wanted || $layer ni [dict get $edge_layers $wanted]} {
            lappend misplaced "$name ($layer, [join $edges /] for $wanted)"
        }
    }
}
judge [expr {[llength $misplaced] == 0}] "signal pins on the edge and layers of their group" $misplaced

foreach {name use} {VDD POWER VSS GROUND} {
    set layers {}
    if {[dict exists $abstract pins $name]} {
        set layers [lsort -unique [lmap shape [dict get $abstract pins $name shapes] {lindex $shape 0}]]
    }
    judge [expr {$layers eq $supply_pin_layer && [dict get $abstract pins $name use] eq $use}] \
        "supply pin $name on [join $layers /] with [llength [dict get $abstract pins $name shapes]] shapes"
}

# Shapes beyond the die are reported with their reach, since they belong
# to the layout rather than to the abstract.
set reach 0.0
set outside 0
foreach shape [concat [dict get $abstract obstructions] \
        {*}[lmap {name pin} [dict get $abstract pins] {dict get $pin shapes}]] {
    lassign $shape layer x0 y0 x1 y1
    set beyond [expr {max(-$x0, -$y0, $x1 - $die_width, $y1 - $die_height)}]
    if {$beyond > 0.0005} {
        incr outside
        set reach [expr {max($reach, $beyond)}]
    }
}
puts [format "note: %d abstract shapes reach up to %.2f um beyond the die" $outside $reach]

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# Inputs with fewer checks than setup and hold in this mode: scan_en and
# test_mode are held at 0, ahb_htrans[0] is not read by the slave (only
# bit 1 tells a transfer from idle), and the hold of rst_core_n is cut
# because its synchronizer releases the reset.
set partly_checked_inputs {
    scan_en        {}
    test_mode      {}
    ahb_htrans[0]  {}
    rst_core_n     {setup_rising}
}
set clocks {clk_core clk_fabric}

# Clock-to-output is compared at the output load of the constraints
set compare_load 0.020

# Each model must read in the timer, and its text gives the pins and arcs
set delays [dict create]
foreach view_corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set path $views_dir/rscp_$view_corner.lib
    require_file $path
    read_liberty $path
    set model [read_timing_view $path $compare_load]

    set missing {}
    set wrong {}
    dict for {name direction} $ports {
        if {![dict exists $model $name]} {
            lappend missing $name
            continue
        }
        set pin [dict get $model $name]
        set checks [lsort -unique [lmap arc [dict get $pin arcs] {
            lassign $arc type related
            if {$related ni $clocks} continue
            set type
        }]]
        if {[dict get $pin direction] ne $direction || [dict get $pin clock] != ($name in $clocks)} {
            lappend wrong "$name (direction)"
        } elseif {$direction eq "output"} {
            if {$checks ne "rising_edge"} {
                lappend wrong "$name ($checks)"
            }
            dict set delays $name $view_corner [dict get $pin output_delay]
        } elseif {$name ni $clocks} {
            set expected {hold_rising setup_rising}
            if {[dict exists $partly_checked_inputs $name]} {
                set expected [dict get $partly_checked_inputs $name]
            }
            if {$checks ne $expected} {
                lappend wrong "$name ($checks)"
            }
        }
    }
    judge [expr {[llength $missing] == 0 && [llength $wrong] == 0}] \
        "rscp_$view_corner.lib: [dict size $model] pins, clocks [join $clocks /], checks on inputs, clock-to-output on outputs" \
        [concat $missing $wrong]
}

# The fast view must be faster than the typical one, and that faster than
# the slow one, on every output. Several corners in one session give the
# fast view the slow clock-to-output, which this catches.
set out_of_order {}
dict for {name by_corner} $delays {
    set slow    [dict get $by_corner slow_1p08V_125C]
    set typical [dict get $by_corner typ_1p20V_25C]
    set fast    [dict get $by_corner fast_1p32V_m40C]
    if {!($fast < $typical && $typical < $slow)} {
        lappend out_of_order $name
    }
}
judge [expr {[llength $out_of_order] == 0}] \
    "clock-to-output falls from slow to typical to fast on all [dict size $delays] outputs" $out_of_order

puts [format "%-16s %8s %8s %8s   (ns at %.3f pF)" output slow typ fast $compare_load]
foreach name {res_valid res_data[0] irq ahb_hreadyout ahb_hrdata[0] scan_out[8]} {
    set by_corner [dict get $delays $name]
    puts [format "%-16s %8.3f %8.3f %8.3f" $name \
        [dict get $by_corner slow_1p08V_125C] \
        [dict get $by_corner typ_1p20V_25C] \
        [dict get $by_corner fast_1p32V_m40C]]
}

puts "views check: done"
if {$failures > 0} {
    exit 1
}
