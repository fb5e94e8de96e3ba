# ------------------------------------------------------------------
# setup.tcl : libraries, stage databases and floorplan queries
# ------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set out_dir build/flow
if {[info exists ::env(FLOW_OUT)]} {
    set out_dir $::env(FLOW_OUT)
}
file mkdir $out_dir

# Options that only the installed layout tool takes stand in a hook file
# outside the flow; without it every command runs with its plain options.
array set tool_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc tool_options {command} {
    if {[info exists ::tool_options($command)]} {
        return $::tool_options($command)
    }
    return {}
}

# ------------------------------------------------------------------
# Loading and saving stages
# ------------------------------------------------------------------

proc require_file {path} {
    if {![file exists $path]} {
        puts stderr "Error: $path is missing"
        exit 1
    }
}

proc macro_lef {master} {
    if {[file exists $::platform_dir/lef/$master.lef]} {
        return $::platform_dir/lef/$master.lef
    }
    return $::kit_dir/sg13g2_sram/lef/$master.lef
}

proc read_libraries {} {
    foreach master $::macro_masters {
        set lib $::kit_dir/sg13g2_sram/lib/${master}_$::slow_corner.lib
        require_file $lib
        read_liberty $lib
    }
    read_liberty $::cell_lib_slow
    set_dont_use $::dont_use_cells
}

# Stage "netlist" reads the synthesized netlist, any other the database
# that an earlier stage saved.
proc load_design {stage} {
    set_thread_count $::thread_count
    if {$stage eq "netlist"} {
        require_file $::env(RSCP_NETLIST)
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach master $::macro_masters {
            read_lef [macro_lef $master]
        }
        read_libraries
        read_verilog $::env(RSCP_NETLIST)
        link_design rscp
    } else {
        require_file $::out_dir/$stage.odb
        read_db $::out_dir/$stage.odb
        read_libraries
    }
    require_file $::env(RSCP_SDC)
    read_sdc $::env(RSCP_SDC)
    source $::layer_rc_file
}

# Stages after the clock tree time both corners, with propagated clocks
proc load_corners {stage} {
    set_thread_count $::backend_thread_count
    define_corners {*}[dict keys $::timing_corners]
    require_file $::out_dir/$stage.odb
    read_db $::out_dir/$stage.odb
    dict for {corner views} $::timing_corners {
        lassign $views cell_corner macro_corner
        foreach master $::macro_masters {
            set lib $::kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
            require_file $lib
            read_liberty -corner $corner $lib
        }
        set lib $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
        require_file $lib
        read_liberty -corner $corner $lib
    }
    set_dont_use $::dont_use_cells
    set ::clock_tree_built 1
    require_file $::env(RSCP_SDC)
    read_sdc $::env(RSCP_SDC)
    source $::layer_rc_file
}

# Setup and hold at each corner, one line each, for the run records
proc report_corners {stage} {
    puts [format "%-12s %-6s %9s %10s %9s %10s" stage corner "setup wns" "setup tns" "hold wns" "hold tns"]
    foreach corner [dict keys $::timing_corners] {
        puts [format "%-12s %-6s %9.3f %10.3f %9.3f %10.3f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Latency of a clock pin for the rising edge of its clock, midway between
# early and late; empty where the pin sees the falling edge
proc clock_latency {pin clock {corner ""}} {
    set scene {}
    if {$corner ne ""} {
        set scene [list -scene $corner]
    }
    with_output_to_variable text {report_arrival {*}$scene -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Extracted parasitics of the routed wires, read back for timing
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::rcx_rules {*}[tool_options extract_parasitics]
    write_spef $::out_dir/$name.spef
    read_spef $::out_dir/$name.spef
}

proc save_design {stage} {
    write_db $::out_dir/$stage.odb
    write_def $::out_dir/$stage.def
}

proc lookup {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc dbu {microns} {
    return [expr {round($microns * 1000.0)}]
}

# ------------------------------------------------------------------
# Macro roles
# ------------------------------------------------------------------

# Hierarchy names reach the layout with "/" or "." between levels and with
# escaped brackets, so both are taken apart the same way.
proc name_levels {name} {
    set plain [string map {\\ ""} $name]
    return [split [string map {. /} $plain] /]
}

# Role of a macro from its wrapper: cap_mid0, spec2, or bankN for the banks
# of lane l (bank_a is bank 2l, bank_b bank 2l+1).
proc macro_role {inst} {
    set levels [name_levels [$inst getName]]
    set wrapper [lindex $levels end-1]
    if {[regexp {^(cap_mid|cap_dw|spec)[0-9]+$} $wrapper]} {
        return $wrapper
    }
    if {[regexp {^bank_([ab])$} $wrapper -> side]} {
        foreach level [lreverse [lrange $levels 0 end-2]] {
            if {[regexp {([0-9]+)[^0-9]*$} $level -> lane]} {
                return bank[expr {2 * $lane + ($side eq "b")}]
            }
        }
    }
    return ""
}

proc find_macros {} {
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set role [macro_role $inst]
        if {$role eq "" || [dict exists $macros $role]} {
            puts stderr "Error: no single role for macro [$inst getName]"
            exit 1
        }
        dict set macros $role $inst
    }
    return $macros
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Rows of placed macros give the regions: a street or the centre band
# between two rows whose pins face each other, and row-end gaps at the west
# and east ends of the rows. The narrow strips beside the shorter macro of a
# row count with the street that its pins face.
proc region_geometry {} {
    set macros [find_macros]
    set rows {}
    foreach row $::macro_rows {
        lassign $row row_name members
        set xlo 1e9
        set ylo 1e9
        set xhi -1e9
        set yhi -1e9
        foreach role $members {
            set box [[dict get $macros $role] getBBox]
            set xlo [expr {min($xlo, [um [$box xMin]])}]
            set ylo [expr {min($ylo, [um [$box yMin]])}]
            set xhi [expr {max($xhi, [um [$box xMax]])}]
            set yhi [expr {max($yhi, [um [$box yMax]])}]
        }
        lappend rows [list $row_name $xlo $ylo $xhi $yhi]
    }
    set ::region_rows $rows
    set core [[ord::get_db_block] getCoreArea]
    set ::core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc facing_region {row_name} {
    switch -- $row_name {
        S1 - S2 { return street_s }
        A - B   { return band }
        N2 - N1 { return street_n }
    }
}

# Region of a point, from the row slab or street that holds it
proc region_of {x y} {
    set previous ""
    foreach row $::region_rows {
        lassign $row row_name xlo ylo xhi yhi
        if {$y < $ylo} {
            if {$previous ne "" && [facing_region $previous] eq [facing_region $row_name]} {
                return [facing_region $row_name]
            }
            return [expr {$x < [lindex $::core_box 2] / 2.0 ? "gap_west" : "gap_east"}]
        }
        if {$y <= $yhi} {
            if {$x < $xlo} {
                return gap_west
            }
            if {$x > $xhi} {
                return gap_east
            }
            return [facing_region $row_name]
        }
        set previous $row_name
    }
    return [expr {$x < [lindex $::core_box 2] / 2.0 ? "gap_west" : "gap_east"}]
}

# Row area by region, splitting each row at the ends of the macro rows
proc region_row_area {} {
    set area [dict create street_s 0.0 band 0.0 street_n 0.0 gap_west 0.0 gap_east 0.0]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set height [expr {[um [$box yMax]] - [um [$box yMin]]}]
        set cuts [list $x0 $x1]
        foreach macro_row $::region_rows {
            lassign $macro_row name xlo ylo xhi yhi
            foreach x [list $xlo $xhi] {
                if {$x > $x0 && $x < $x1} {
                    lappend cuts $x
                }
            }
        }
        set cuts [lsort -real $cuts]
        for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
            set a [lindex $cuts $i]
            set b [lindex $cuts [expr {$i + 1}]]
            set region [region_of [expr {($a + $b) / 2.0}] $y]
            dict set area $region [expr {[dict get $area $region] + ($b - $a) * $height}]
        }
    }
    return $area
}

# Standard cells that count towards utilization: all but fill and decap
proc counted_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
        return 0
    }
    return [expr {![string match "sg13g2_fill_*" [$master getName]] && ![string match "sg13g2_decap_*" [$master getName]]}]
}

proc region_cell_area {} {
    set area [dict create street_s 0.0 band 0.0 street_n 0.0 gap_west 0.0 gap_east 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted_cell $inst] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set cell [expr {[um [$box getDX]] * [um [$box getDY]]}]
        dict set area $region [expr {[dict get $area $region] + $cell}]
    }
    return $area
}

# Utilization as the specification defines it: counted cells over the
# core less the macros and the keep-out
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $::keepout_size * $::keepout_size}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } elseif {[counted_cell $inst]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $free [expr {$cells / $free}]]
}

proc report_regions {} {
    set rows [region_row_area]
    set cells [region_cell_area]
    puts [format "%-10s %12s %12s %8s" region "row um2" "cell um2" util]
    foreach region [dict keys $rows] {
        set free [dict get $rows $region]
        set used [dict get $cells $region]
        set share [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        puts [format "%-10s %12.0f %12.0f %7.1f%%" $region $free $used $share]
    }
}

# ------------------------------------------------------------------
# Clocks and scan flops
# ------------------------------------------------------------------

# Clock port behind a clock net, through buffers, inverters and clock
# gates. The second element tells whether a clock gate lies on the way.
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            break
        }
        set master [$driver getMaster]
        set clock_pin [$driver findITerm CLK]
        set input_pin [$driver findITerm A]
        if {[$master getName] eq "sg13g2_slgcp_1" || [$master getName] eq "sg13g2_lgcp_1"} {
            set gated 1
            set net [$clock_pin getNet]
        } elseif {$input_pin ne "NULL" && [llength [$master getMTerms]] <= 4} {
            set net [$input_pin getNet]
        } else {
            break
        }
    }
    return [list "" $gated]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# First stage of an rscp_sync synchronizer
proc is_sync_first_stage {inst} {
    foreach level [name_levels [$inst getName]] {
        if {[regexp "^${::sync_first_stage}(\\\[|\\\$|$)" $level]} {
            return 1
        }
    }
    return 0
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
