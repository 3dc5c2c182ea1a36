# Utilization, channel, threshold and layer targets

source $::env(FLOW_DIR)/settings.tcl
foreach name {TARGETS_LEVEL TARGETS_DEF TARGETS_LEFS} {
    if {![info exists ::env($name)]} {
        puts "check_targets: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(TARGETS_LEVEL)
if {$level ni {port top}} {
    puts "check_targets: FAIL, TARGETS_LEVEL is port or top, not $level"
    exit 1
}
foreach file [concat $::env(TARGETS_DEF) $::env(TARGETS_LEFS)] {
    if {![file readable $file]} {
        puts "check_targets: FAIL, $file is missing"
        exit 1
    }
}

# Load the layout
read_lef $tech_lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
}
read_def $::env(TARGETS_DEF)
puts "check_targets: $level on $::env(TARGETS_DEF)"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

# Sort instances into macros, logic cells and physical cells
set macros {}
set logic {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
    } elseif {[string match CORE* [$master getType]]} {
        lappend logic $inst
    }
}
puts "  [llength $logic] logic cells, $physical taps, fillers and decaps, [llength $macros] macros"
if {[llength $logic] == 0} {
    puts "check_targets: FAIL, no logic cells in the layout"
    exit 1
}

# Share of super-low threshold cells
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst $logic {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        incr other
    }
}
judge {$other == 0} "every logic cell has a threshold flavor ($other without)"
set share [expr {100.0 * [dict get $counts SL] / [llength $logic]}]
judge {$share <= 32.0} [format "SLVT share %.1f%% of %d logic cells, at most 32%% (RVT %d, LVT %d, SLVT %d)" \
    $share [llength $logic] [dict get $counts R] [dict get $counts L] [dict get $counts SL]]

# Highest layer in pins and wires
set limit [expr {$level eq "port" ? [lindex $port_layers 1] : [lindex $noc_layers 1]}]
set limit_level [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]
set highest [dict create pins 0 signal 0 supply 0]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set highest pins [expr {max([dict get $highest pins], [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set routed 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set highest supply [expr {max([dict get $highest supply], [$layer getRoutingLevel])}]
            }
        }
    }
}

# Read the signal layers from the routed nets of the DEF
# The database's wire stream has no shape list in Tcl, so the DEF's routing statements are read.
set handle [open $::env(TARGETS_DEF)]
set in_nets 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {!$in_nets} {
        continue
    }
    if {[regexp {\+ ROUTED } $line]} {
        incr routed
    }
    foreach {match layer_level} [regexp -all -inline {(?:ROUTED|NEW) M(\d+)} $line] {
        dict set highest signal [expr {max([dict get $highest signal], $layer_level)}]
    }
}
close $handle
# A placed layout has no signal wires, so its signal layers are not checked and the check fails
judge {$routed > 0} "$routed nets carry signal routing"
dict for {kind top} $highest {
    if {$kind ne "signal" || $routed > 0} {
        judge {$top <= $limit_level} "$kind reach M$top, at most $limit"
    }
}

# Partition utilization over the core less macros and their halos
if {$level eq "port"} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst $logic {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set taps 0.0
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            set master [$inst getMaster]
            set taps [expr {$taps + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set blocked 0.0
    set halo [expr {round($port_macro_halo * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
        set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    set utilization [expr {100.0 * ($cell_area + $taps) / ($core_area - $blocked)}]
    puts [format "  cells %.1f um2, taps %.1f um2, core %.1f um2, macros with %.1f um halos %.1f um2" \
        $cell_area $taps $core_area $port_macro_halo $blocked]
    judge {abs($utilization - 54.0) <= 3.0} [format "partition utilization %.1f%%, within 3 points of 54%%" $utilization]
}

# Channels between partitions and beside the notch
if {$level eq "top"} {
    set partitions [dict create]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $port_top && [regexp {^u_port(\d)$} [$inst getName] -> index]} {
            dict set partitions $index [$inst getBBox]
        }
    }
    judge {[dict size $partitions] == 8} "eight placed partitions ([dict size $partitions])"
    if {[dict size $partitions] != 8} {
        puts "check_targets: FAIL, channels cannot be measured"
        exit 1
    }
    proc edge {index side} {
        set box [dict get $::partitions $index]
        expr {[$box $side] / $::dbu}
    }

    # Find the notch walls in the die outline
    set outline [$block getDieAreaPolygon]
    set die [$block getDieArea]
    set notch_x {}
    foreach point [$outline getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y < [$die yMax]} {
            lappend notch_x [expr {$x / $dbu}]
        }
    }
    set notch_x [lsort -real -unique $notch_x]
    if {[llength $notch_x] != 2} {
        puts "check_targets: FAIL, no notch found in the die outline"
        exit 1
    }
    lassign $notch_x west_wall east_wall

    # Measure each channel that the floorplan plans
    set channels [list \
        "pair channel, ports 0 and 1" [expr {[edge 1 xMin] - [edge 0 xMax]}] \
        "pair channel, ports 2 and 3" [expr {[edge 3 xMin] - [edge 2 xMax]}] \
        "pair channel, ports 4 and 5" [expr {[edge 5 xMin] - [edge 4 xMax]}] \
        "pair channel, ports 6 and 7" [expr {[edge 7 xMin] - [edge 6 xMax]}]]
    foreach {north south} {0 4 1 5 2 6 3 7} {
        lappend channels "row channel, ports $north and $south" [expr {[edge $north yMin] - [edge $south yMax]}]
    }
    lappend channels "port 5 to the west notch wall" [expr {$west_wall - [edge 5 xMax]}]
    lappend channels "port 6 to the east notch wall" [expr {[edge 6 xMin] - $east_wall}]
    foreach {name width} $channels {
        judge {$width > 0.0 && $width <= 12.0 + 1e-6} [format "%s is %.3f um, at most 12 um" $name $width]
    }
}

puts "check_targets: $level, $failures failed"
exit [expr {$failures > 0}]
