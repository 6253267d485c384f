# Picture of the placed layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(FLOW_DIR)/placed.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(FLOW_DIR)/placed.png
