# ------------------------------------------------------------------
# pictures.tcl : layout and congestion pictures of the placed block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
read_def $out_dir/3_place.def

# The congestion picture is the placement-based estimate (RUDY); the
# router's own overflow figures are in the global-route log.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1400 $out_dir/3_place.png

    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    gui::set_heatmap RUDY rebuild
    save_image -width 1400 $out_dir/3_place_congestion.png
} false
