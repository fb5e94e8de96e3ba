# ------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_OUT)
set work_dir  $views_dir/work
set corner    $::env(VIEWS_CORNER)
set step      model
if {[info exists ::env(VIEWS_STEP)]} {
    set step $::env(VIEWS_STEP)
}
set revision  a0
if {[info exists ::env(VIEWS_REVISION)]} {
    set revision $::env(VIEWS_REVISION)
}
file mkdir $work_dir

# ------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------

# Macro Liberty corner and the factor on the nominal wire capacitance of
# each view corner. Sign-off extracts the slow corner with 12 % more and
# the fast corner with 12 % less capacitance than the nominal rules, and
# the views follow it. The SRAMs' fast view is characterized at -55 C.
set view_corners {
    slow_1p08V_125C  {slow_1p08V_125C  1.12}
    typ_1p20V_25C    {typ_1p20V_25C    1.00}
    fast_1p32V_m40C  {fast_1p32V_m55C  0.88}
}
if {![dict exists $view_corners $corner]} {
    puts stderr "Error: no view corner $corner"
    exit 1
}
lassign [dict get $view_corners $corner] macro_corner capacitance_factor

set_thread_count $thread_count
require_file $out_dir/final.odb
read_db $out_dir/final.odb

foreach master $macro_masters {
    set lib $kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
    require_file $lib
    read_liberty $lib
}

# The cells are timed with the flow platform's Liberty, as in sign-off.
# The kit's later revision, which the layout stages read, gave 0.14 ns
# less setup slack on the worst path at the slow corner.
set lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
require_file $lib
read_liberty $lib

set spef_file $views_dir/rscp_$corner.spef

# ------------------------------------------------------------------
# Abstract settings
# ------------------------------------------------------------------

# The abstract writer leaves 8 to 18 % of Metal2 to Metal5 open inside
# the die, where a wire of the chip would couple into the block's nets
# unseen by its sign-off. Those layers are closed inside a band along
# the edges, and the pins keep their detail in the band.
set supply_pin_layer TopMetal1
set closed_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set edge_band        10.0

set die        [[ord::get_db_block] getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set closed_box [list $edge_band $edge_band [expr {$die_width - $edge_band}] [expr {$die_height - $edge_band}]]

# The process monitor of the chip stands in the keep-out, so its layers
# stay open there. Its place follows the floorplan's own rounding.
set keepout_x [expr {round(($keepout_x_fraction * $die_width - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout_y [expr {round(($keepout_y_fraction * $die_height - $keepout_size / 2.0) / 0.005) * 0.005}]
set keepout   [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# Pieces of a rectangle that lie outside the keep-out
proc outside_keepout {rect} {
    lassign $rect x0 y0 x1 y1
    lassign $::keepout kx0 ky0 kx1 ky1
    if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
        return [list $rect]
    }
    set pieces {}
    if {$y0 < $ky0} { lappend pieces [list $x0 $y0 $x1 $ky0] }
    if {$y1 > $ky1} { lappend pieces [list $x0 $ky1 $x1 $y1] }
    if {$x0 < $kx0} { lappend pieces [list $x0 [expr {max($y0, $ky0)}] $kx0 [expr {min($y1, $ky1)}]] }
    if {$x1 > $kx1} { lappend pieces [list $kx1 [expr {max($y0, $ky0)}] $x1 [expr {min($y1, $ky1)}]] }
    return $pieces
}

if {$step eq "model"} {

    # --------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------

    # The abstract does not depend on the corner, so one session writes
    # it, ahead of extraction, which drops the router's patches.
    if {[info exists ::env(VIEWS_LEF)]} {
        write_abstract_lef $work_dir/rscp.abstract.lef

        # The writer also gives VDD and VSS the ends of the Metal1 rails at
        # the west edge as ports. They are moved into the obstructions, so
        # that the supply pins stand on TopMetal1 alone and the chip joins
        # them from above only. Obstructions on the keep-out's layers are
        # cut back to its edges.
        set in  [open $work_dir/rscp.abstract.lef r]
        set out [open $::env(VIEWS_LEF) w]
        set supply ""
        set layer ""
        set moved [dict create]
        set obstructions_written 0
        set in_obstructions 0
        while {[gets $in line] >= 0} {
            if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
                set in_obstructions 0
            } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            } elseif {$in_obstructions && $layer in $keepout_layers &&
                      [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                foreach rect [outside_keepout [list $x0 $y0 $x1 $y1]] {
                    puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
                }
                continue
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set supply [expr {$name in [list $power_net $ground_net] ? $name : ""}]
                set layer ""
            } elseif {$supply ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $supply} {
                set supply ""
            } elseif {$supply ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                if {$layer ne $supply_pin_layer} {
                    continue
                }
            } elseif {$supply ne "" && $layer ne $supply_pin_layer && [regexp {^\s*RECT\s} $line]} {
                dict lappend moved $layer [string trim $line]
                continue
            } elseif {[regexp {^\s*OBS\s*$} $line]} {
                puts $out $line
                foreach layer $closed_layers {
                    puts $out "    LAYER $layer ;"
                    set rects [list $closed_box]
                    if {$layer in $keepout_layers} {
                        set rects [outside_keepout $closed_box]
                    }
                    foreach rect $rects {
                        puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
                    }
                }
                dict for {layer rects} $moved {
                    puts $out "    LAYER $layer ;"
                    foreach rect $rects {
                        puts $out "     $rect"
                    }
                }
                set obstructions_written 1
                set in_obstructions 1
                set layer ""
                continue
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$obstructions_written} {
            puts stderr "Error: the abstract has no obstructions"
            exit 1
        }
    }

    # --------------------------------------------------------------
    # Spare cells
    # --------------------------------------------------------------

    # A spare is free while its inputs hang on a tie cell (through the
    # buffers and inverter pairs that repair put on some tie nets) and its
    # output reaches nothing but the scan chain. Any other spare is listed
    # as used, with every signal pin and its net.
    if {[info exists ::env(VIEWS_SPARES)]} {
        proc tied {net} {
            for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
                set driver [$net getFirstDriverInst]
                if {$driver eq "NULL"} {
                    return 0
                }
                set master [[$driver getMaster] getName]
                if {$master eq [lindex $::spare_tie_cell 0]} {
                    return 1
                }
                if {![regexp {^sg13g2_(buf|dly|inv)} $master]} {
                    return 0
                }
                set net [[$driver findITerm A] getNet]
            }
            return 0
        }

        # Hold buffers and repair buffers or inverters on a chain are
        # followed to the next flop.
        proc scan_only {net inst {depth 0}} {
            if {$net eq "NULL"} {
                return 1
            }
            foreach bterm [$net getBTerms] {
                if {![string match scan_out* [$bterm getName]]} {
                    return 0
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst} continue
                set master [[$load getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} continue
                if {$depth < 8 && [regexp {^sg13g2_(buf|dly|inv)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                    set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
                    if {[scan_only [[$load findITerm $output] getNet] $load [expr {$depth + 1}]]} continue
                }
                return 0
            }
            return 1
        }

        set spare_counts [dict create free 0 used 0]
        set out [open $::env(VIEWS_SPARES) w]
        puts $out "# Spare cells of revision $revision, written by flow/views.tcl from the routed database"
        puts $out [join {instance master x_um y_um state connections} "\t"]
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
            set name [$inst getName]
            if {![regexp {^spare_[0-9]+_} $name]} continue
            set master [[$inst getMaster] getName]
            if {$master eq [lindex $spare_tie_cell 0]} continue
            set free 1
            set connections {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                lappend connections "$pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
                if {[is_scan_flop $inst]} {
                    if {$pin eq "D" && ![tied $net]} {
                        set free 0
                    } elseif {$pin eq "Q" && ![scan_only $net $inst]} {
                        set free 0
                    }
                } elseif {[$iterm isInputSignal] && ![tied $net]} {
                    set free 0
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set free 0
                }
            }
            set state [expr {$free ? "free" : "used"}]
            dict incr spare_counts $state
            lassign [inst_center $inst] x y
            puts $out [join [list $name $master [format %.2f $x] [format %.2f $y] $state \
                [expr {$free ? "" : [join $connections " "]}]] "\t"]
        }
        close $out
        puts "spares: [dict get $spare_counts free] free, [dict get $spare_counts used] used"
    }

    # --------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------

    # The corner's capacitance is the nominal extraction with the unit of
    # the SPEF header scaled, so every capacitance in the file scales alike.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $work_dir/rscp_$corner.nominal.spef

    set nominal [open $work_dir/rscp_$corner.nominal.spef r]
    set scaled  [open $spef_file w]
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit_value unit_name]} {
            puts $scaled [format "*C_UNIT %g %s" [expr {$unit_value * $capacitance_factor}] $unit_name]
            break
        }
        puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    file delete $work_dir/rscp_$corner.nominal.spef
    read_spef $spef_file

    # --------------------------------------------------------------
    # Constraints without port drivers
    # --------------------------------------------------------------

    # write_timing_model counts a port's driving cell into every arc, the
    # clock ports' too, so the model is written from a copy of the mode's
    # constraints without set_driving_cell. The chip's own drivers then
    # add their delay once.
    #
    # A speed grade's constraints stand in a folder below A0's and source
    # A0's clock and port files from there, so the copy keeps that folder
    # below VIEWS_SDC_ROOT, the folder of A0's files.
    set sdc_dir  $work_dir/sdc_$corner
    set sdc_root [file dirname $::env(RSCP_SDC)]
    if {[info exists ::env(VIEWS_SDC_ROOT)]} {
        set sdc_root $::env(VIEWS_SDC_ROOT)
    }
    set root_parts [file split [file normalize $sdc_root]]
    set sdc_parts  [file split [file normalize $::env(RSCP_SDC)]]
    if {[lrange $sdc_parts 0 [llength $root_parts]-1] ne $root_parts} {
        puts stderr "Error: $::env(RSCP_SDC) is not inside $sdc_root"
        exit 1
    }
    set sdc_relative [file join {*}[lrange $sdc_parts [llength $root_parts] end]]

    set sdc_copies {}
    foreach folder [lsort -unique [list . [file dirname $sdc_relative]]] {
        set source_dir [expr {$folder eq "." ? $sdc_root : [file join $sdc_root $folder]}]
        set copy_dir   [expr {$folder eq "." ? $sdc_dir : [file join $sdc_dir $folder]}]
        file mkdir $copy_dir
        foreach source_file [glob $source_dir/*.sdc] {
            lappend sdc_copies $source_file $copy_dir/[file tail $source_file]
        }
    }
    set dropped 0
    foreach {source_file copy} $sdc_copies {
        set in  [open $source_file r]
        set out [open $copy w]
        puts $out "# Copy of $source_file without set_driving_cell, written by flow/views.tcl"
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                incr dropped
            } else {
                puts $out $line
            }
        }
        close $in
        close $out
    }
    puts "constraints: $dropped set_driving_cell lines left out"

    # The parasitics are read again after the constraints, since the
    # timer keeps the wrong load on a net whose set_load came after them.
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$sdc_relative
    read_spef $spef_file

    # --------------------------------------------------------------
    # Timing model
    # --------------------------------------------------------------

    puts [format "view %-16s setup wns %7.3f  hold wns %7.3f" $corner \
        [worst_slack -max] [worst_slack -min]]
    write_timing_model -library_name rscp_$corner -cell_name rscp $views_dir/rscp_$corner.lib
    exit 0
}

# ------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------

# Each mode's constraints as signed off, port drivers included, written
# flat in a session of its own with the reference pins that the port
# budgets chose at this corner. The written file reads no other file.
if {$step ne "constraints"} {
    puts stderr "Error: no views step $step"
    exit 1
}
set mode $::env(VIEWS_MODE)
require_file $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(RSCP_SDC)
read_spef $spef_file
puts [format "constraints %s at %s: setup wns %.4f  hold wns %.4f" $mode $corner \
    [worst_slack -max] [worst_slack -min]]

write_sdc -digits 4 $work_dir/rscp_$mode.sdc
set in  [open $work_dir/rscp_$mode.sdc r]
set out [open $views_dir/rscp_$mode.sdc w]
puts $out "# Generated by flow/views.tcl from $::env(RSCP_SDC), revision $revision, on the routed block at $corner"
fcopy $in $out
close $in
close $out
