# ------------------------------------------------------------------
# pdn.tcl : power grid of the core and the macros
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 2_1_scan

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails follow the rows, which stop at the macro halos and at the keep-out,
# so no Metal1 reaches the keep-out. TopMetal1 straps carry the block's
# supply pins and cross everything.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4;
# horizontal Metal5 straps cross all of them and meet the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_design 2_2_pdn
