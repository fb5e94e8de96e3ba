# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of rscp at the slow corner
# ------------------------------------------------------------------

set lanes      [expr {[info exists env(LANES)] ? $env(LANES) : 2}]
set out_dir    [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/synth"}]
set rtl_dir    [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set carry_gate [expr {[info exists env(CARRY_GATE)] ? $env(CARRY_GATE) : "nor2"}]
set threads    [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set sdc        [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/rscp_func.sdc"}]
file mkdir $out_dir

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
set kit  $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the LEFs the wire estimate falls back on the wire-load model,
# which about doubles the area.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ------------------------------------------------------------------
# Cells kept out of the netlist
# ------------------------------------------------------------------

# Pads would be taken as buffers if a pad library were ever read.
set_dont_use -quiet {sg13g2_IOPad*}
# The bus keeper has no logic function.
set_dont_use sg13g2_sighold
# Every clock gate needs the scan enable, so only sg13g2_slgcp_1 is used.
set_dont_use sg13g2_lgcp_1
# The router's platform for this kit bars the double-drive reset flop.
set_dont_use sg13g2_dfrbp_2
# Scan flops are swapped in by the scan step after the floorplan, so that
# every register leaves synthesis as a plain flop.
set_dont_use {sg13g2_sdf*}
# Delay cells are left to hold repair in the layout.
set_dont_use {sg13g2_dlygate*}
# The Liberty bars the scan-enabled clock gate, which the clock gate wrapper
# instantiates by name.
unset_dont_use sg13g2_slgcp_1

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_rtl -top rscp -parameter LANES=$lanes [lsort [glob $rtl_dir/*.v]]

# Registers keep their names and polarity, so that the equivalence check
# and the sign-off comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The A1 rounding fix swaps the one NOR2 inside each instance for a NAND2
# from the spares, so the module must reach the layout whole.
set_keep_hierarchy -ports rscp_round_carry

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# An always-enabled clock gate would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The A1 saturation flag taps the energy unit's one saturation net, so the
# net must reach the layout under its own name.
set_dont_touch [get_nets u_corr.u_energy.corr_sat]

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/rscp.v
write_reference -findings $out_dir/ref.findings $out_dir/ref.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------
# Rounding carry check
# ------------------------------------------------------------------

# Each lane needs its two rscp_round_carry instances, each holding exactly
# one gate of the revision (NOR2 in A0, NAND2 in A1), or the A1 change can
# no longer be made by one gate swap.
set netlist [open $out_dir/rscp.v r]
set text    [read $netlist]
close $netlist

regexp {module rscp_round_carry\(.*?endmodule} $text carry_module
set carry_cells     [regexp -all -line {^\s*sg13g2_\w+ } $carry_module]
set carry_gates     [regexp -all -line "^\\s*sg13g2_${carry_gate}_\\d+ " $carry_module]
set carry_instances [regexp -all -line {^\s*rscp_round_carry } $text]
if {$carry_cells != 1 || $carry_gates != 1 || $carry_instances != 2 * $lanes} {
    error "rscp_round_carry holds $carry_cells cells ($carry_gates $carry_gate) in $carry_instances instances, expected one $carry_gate in [expr {2 * $lanes}]"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_results                  > $out_dir/results.txt
report_cell_usage -flat         > $out_dir/cells.txt
report_checks -group_count 5    > $out_dir/paths.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_check_types              > $out_dir/checks.txt

report_checks -group_count 2000 -format end > $out_dir/endpoints.txt

# Cell classes for the cell-count table
set count [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 logic 0]
set area  [dict create cells 0.0 macros 0.0]
foreach flop [all_registers -cells] {
    set is_flop([get_full_name $flop]) 1
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set class macros
    } elseif {[get_property $cell is_buffer]} {
        set class buffers
    } elseif {[string match sg13g2_tie* $name]} {
        set class ties
    } elseif {[string match sg13g2_*lgcp* $name]} {
        set class clock_gates
    } elseif {[info exists is_flop([get_full_name $cell])]} {
        set class flops
    } else {
        set class logic
    }
    dict incr count cells
    dict incr count $class
    dict set area [expr {$class eq "macros" ? "macros" : "cells"}] \
        [expr {[dict get $area [expr {$class eq "macros" ? "macros" : "cells"}]] + [get_property $cell area]}]
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-26s %d" lanes $lanes]
dict for {key value} $count {
    puts $summary [format "%-26s %d" $key $value]
}
puts $summary [format "%-26s %d" cells_without_buffers_ties [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]]
puts $summary [format "%-26s %.1f" cell_area_um2 [dict get $area cells]]
puts $summary [format "%-26s %.1f" macro_area_um2 [dict get $area macros]]
puts $summary [format "%-26s %.4f" worst_slack_ns [worst_slack -max]]
puts $summary [format "%-26s %.4f" total_negative_slack_ns [total_negative_slack -max]]
close $summary
