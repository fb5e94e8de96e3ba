# ------------------------------------------------------------------
# synth_units.tcl : gatesyn synthesis of rscp grouped by unit
# ------------------------------------------------------------------

set lanes   [expr {[info exists env(LANES)] ? $env(LANES) : 2}]
set out_dir [expr {[info exists env(SIZE_DIR)] ? $env(SIZE_DIR) : "build/size"}]
set rtl_dir [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
file mkdir $out_dir

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries and cells kept out
# ------------------------------------------------------------------

set kit  $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

set_dont_use -quiet {sg13g2_IOPad*}
set_dont_use sg13g2_sighold
set_dont_use sg13g2_lgcp_1
set_dont_use sg13g2_dfrbp_2
set_dont_use {sg13g2_sdf*}
set_dont_use {sg13g2_dlygate*}
unset_dont_use sg13g2_slgcp_1

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_rtl -top rscp -parameter LANES=$lanes [lsort [glob $rtl_dir/*.v]]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Same optimization as the flat netlist of synth.tcl, with the cells then
# grouped back into the modules of the RTL for counting.
set_keep_hierarchy -ports rscp_round_carry
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/rscp_func.sdc

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_nets u_corr.u_energy.corr_sat]

# ------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------

# Options from the environment measure how far settings move the count.
set options [expr {[info exists env(SIZE_OPTIONS)] ? $env(SIZE_OPTIONS) : ""}]
synthesize {*}$options

write_netlist $out_dir/rscp_units.v
write_netlist -flat -paths $out_dir/rscp_units_flat.v

report_results          > $out_dir/results.txt
report_cell_usage       > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
