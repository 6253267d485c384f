# Picture of a layout stage: cells, SRAMs, pins and the M9 straps, from its DEF

set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_DIR)/placed.def"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $def

save_image -resolution 0.2 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M8 false} [file rootname $def].png
