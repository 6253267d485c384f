# Picture of a metal-only change: its nets highlighted over the cells, around the nets' extent

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $build/final.def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $build/reports/metal_eco_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

set boxes {}
foreach name $names {
    select -type Net -name $name -highlight 0
    set box [[$block findNet $name] getTermBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]

# Two microns round the nets' pins
set area [lmap value [list [expr {double($x1) / $units - 2}] [expr {double($y1) / $units - 2}] [expr {double($x2) / $units + 2}] \
    [expr {double($y2) / $units + 2}]] { expr {max($value, 0)} }]
save_image -area $area -resolution 0.05 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $build/metal_eco.png
exit
