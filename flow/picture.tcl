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

# Outline each spare group on M8, which neither level routes on, so the groups show above the wires
# The box exists in this session only and reaches no layout.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set groups $group $bounds
    }
}
set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
dict for {group bounds} $groups {
    lassign $bounds x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
        [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Draw the routing of a routed layout, or the cell density of a placed one
# A routed picture shows the blocks, the memories and the signal wires, without the supply grid.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED) eq "1"}]
set options {}
foreach {control value} [list \
    "Layers/*" $routed \
    "Layers/M8" true \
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
