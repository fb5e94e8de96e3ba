# ------------------------------------------------------------------
# place.tcl : global placement of the standard cells
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 2_2_pdn

# Synthesis leaves one tie cell for each level, with thousands of loads;
# each load gets its own so that the ties do not pull cells together.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target \
    -density $place_density -random_seed $place_seed

# A first legalization gives the spare and scan steps the cells' real rows
detailed_placement

save_design 3_1_global
