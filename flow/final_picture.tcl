# ------------------------------------------------------------------
# final_picture.tcl : picture of the routed block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
read_def $out_dir/final.def

# Fill and the supply grid are left out, so that the cells and the signal
# wires between the macros stay visible.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 $out_dir/final.png
} false
