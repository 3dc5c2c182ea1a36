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

# Draw the routing of a routed layout, or the cell density of a placed one
# A routed picture shows the blocks, the memories and the signal wires, without the supply grid.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED) eq "1"}]
set options {}
foreach {control value} [list \
    "Layers/*" $routed \
    "Nets/Power" false \
    "Nets/Ground" false \
    "Nets/Clock" $routed \
    "Nets/Signal" $routed \
    "Instances/*" true \
    "Misc/Instances/Names" true \
    "Heat Maps/Placement Density" [expr {!$routed}] \
    "Misc/Instances/Pins" false \
] {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
