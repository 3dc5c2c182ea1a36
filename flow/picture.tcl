# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros and the cell density, without the supply grid and signal routing
set options {}
foreach {control value} {
    "Layers/*" false
    "Nets/Power" false
    "Nets/Ground" false
    "Nets/Signal" false
    "Instances/*" true
    "Misc/Instances/Names" true
    "Heat Maps/Placement Density" true
    "Misc/Instances/Pins" false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
