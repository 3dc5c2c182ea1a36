# Spare cells, placed into a finished layout
#
# The stage reads a level's layout, finds its standard-cell area and the registers of the units
# that a late fix is likely to touch, and puts groups of spare cells on a regular pitch over
# that area, with a second, offset lattice where those units' registers lie dense. Every start
# cell stays where it is: only the new cells are legalized, into the room that the fill leaves.
# Each group's inputs are tied low through a tie cell of its own, outputs stay open, and a
# spare flop's clock is held low with the rest. The spares and their tie nets are marked
# don't-touch and locked in place.
#
# Variables: LEVEL (port or top), IN_DIR, OUT_DIR, SDC, and SPARES_ROUTE=0 for a layout that is
# only placed, which then gets no routing and no fill.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_plan.tcl

# Time the clock nets at the corner that sign-off judges clock slew at
set ::env(CORNERS) $spare_clock_corner
source $::env(FLOW_DIR)/common/stage.tcl

# Stop the stage on a failed check
proc spare_fail {message} {
    flow_fail $message
    exit 1
}

set level $::env(LEVEL)
if {$level ni {port top}} {
    spare_fail "LEVEL is port or top, not $level"
}
set design [expr {$level eq "port" ? $port_top : $noc_top}]
set layers [expr {$level eq "port" ? $port_layers : $noc_layers}]
set pitch [expr {$level eq "port" ? $port_spare_pitch : $noc_spare_pitch}]
set dense_registers [expr {$level eq "port" ? $port_spare_dense_registers : $noc_spare_dense_registers}]
set units [expr {$level eq "port" ? $port_spare_units : $noc_spare_units}]
set spare_group [expr {$level eq "port" ? $port_spare_group : $noc_spare_group}]
set spare_clock_candidates [expr {$level eq "port" ? $port_spare_clock_candidates : $noc_spare_clock_candidates}]
set spare_clock_reach [expr {$level eq "port" ? $port_spare_clock_reach : $noc_spare_clock_reach}]
set route [expr {![info exists ::env(SPARES_ROUTE)] || $::env(SPARES_ROUTE) ne "0"}]

# Load the layout
read_db $::env(IN_DIR)/$design.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $layers

foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        spare_fail "the layout already holds a cell named [$inst getName]"
    }
}

# Logic cells and their area before the spares, for the shares
proc is_physical {master} {
    expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}
set logic_before 0
set area_before 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical $master] && [string match CORE* [$master getType]]} {
        incr logic_before
        set area_before [expr {$area_before + [master_area $master]}]
    }
}

# Standard-cell area: the rows, less the macros with their keep-out and the placement blockages
# At the top the rows also run in the channels between the partitions, which stay clear: only
# the column between the partitions' inner edges takes spares.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
set halo [expr {round(($level eq "port" ? $port_macro_halo : $noc_macro_halo) * $dbu)}]
set column_west -1e18
set column_east 1e18
set core [$block getCoreArea]
set core_mid [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[[$inst getMaster] getName] eq $port_top} {
            if {[$box xMax] <= $core_mid} {
                set column_west [expr {max($column_west, [$box xMax] + $halo)}]
            } else {
                set column_east [expr {min($column_east, [$box xMin] - $halo)}]
            }
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {round($spare_clearance * $dbu)}]

proc in_rows {x y} {
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
proc group_fits {x y} {
    set c $::clearance
    if {$x - $c < $::column_west || $x + $c > $::column_east} {
        return 0
    }
    foreach {dx dy} [list [expr {-$c}] [expr {-$c}] $c [expr {-$c}] [expr {-$c}] $c $c $c 0 0] {
        if {![in_rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
            return 0
        }
    }
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $c > $x0 && $x - $c < $x1 && $y + $c > $y0 && $y - $c < $y1} {
            return 0
        }
    }
    return 1
}

# Registers of the units that a late fix is likely to touch
set unit_registers [dict create]
set all_unit_registers {}
foreach {unit patterns} $units {
    dict set unit_registers $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    foreach {unit patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
                dict lappend unit_registers $unit $point
                lappend all_unit_registers $point
                break
            }
        }
    }
}
dict for {unit points} $unit_registers {
    if {[llength $points] == 0} {
        spare_fail "no register of unit $unit matches [dict get $units $unit]"
    }
    puts "spares: unit $unit has [llength $points] registers"
}

# Logic cells, for the part of the rows that the level's placement uses
set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical $master] && [string match CORE* [$master getType]]} {
        lassign [$inst getLocation] x y
        lappend logic_points [list $x $y]
    }
}
proc count_near {points x y half} {
    set near 0
    foreach point $points {
        lassign $point px py
        if {abs($px - $x) <= $half && abs($py - $y) <= $half} {
            incr near
        }
    }
    return $near
}

# Group places: the base lattice on the pitch, where the pitch's square around a point holds at
# least spare_used_cells logic cells, then the offset lattice where the units' registers are
# dense, that is where at least dense_registers of them lie in the pitch's square around it
set step [expr {round($pitch * $dbu)}]
set x_first [expr {[$core xMin] + $step / 2}]
set y_first [expr {[$core yMin] + $step / 2}]
set places {}
set base_count 0
for {set y $y_first} {$y < [$core yMax]} {incr y $step} {
    for {set x $x_first} {$x < [$core xMax]} {incr x $step} {
        if {[group_fits $x $y] && [count_near $logic_points $x $y [expr {$step / 2}]] >= $spare_used_cells} {
            lappend places [list $x $y base]
            incr base_count
        }
    }
}
set dense_count 0
set half [expr {$step / 2}]
for {set y [expr {$y_first + $half}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {$x_first + $half}]} {$x < [$core xMax]} {incr x $step} {
        if {[count_near $all_unit_registers $x $y $half] >= $dense_registers && [group_fits $x $y]} {
            lappend places [list $x $y dense]
            incr dense_count
        }
    }
}
if {[llength $places] == 0} {
    spare_fail "no place for a spare group"
}
puts "spares: [llength $places] groups, $base_count on the $pitch um pitch and $dense_count between them over the units"

# Time the routed clock wires, so that each gate joins the nearby leaf with the most slew in hand
# A leaf near its slew limit goes over it with one more load: the first top with gates on the
# nearest leaves failed sign-off's clock slew at one leaf, 65.7 ps against 60 ps at TT.
# The stage times at TT alone, so slew_max is the TT slew.
proc joined_leaves_worst {slew_before} {
    set worst 0
    dict for {name before} $slew_before {
        set after [tcl::mathfunc::max 0 {*}[clock_pin_slews $name]]
        set worst [expr {max($worst, $after)}]
        puts [format "spares: leaf %s, clock pins at %.1f ps at most before the gate and %.1f ps after" $name $before $after]
    }
    return $worst
}

proc clock_pin_slews {net_name} {
    set slews {}
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_register_clock]} {
                lappend slews [get_property $pin slew_max]
            }
        }
    }
    return $slews
}
set timed [expr {$route && $spare_flop_clock eq "gate"}]
if {$timed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/start.spef
    foreach corner $corners {
        read_spef -corner $corner $out/start.spef
    }

    # Take the worst clock-pin slew of the level before any spare
    set level_worst 0
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            set level_worst [expr {max($level_worst, [get_property $pin slew_max])}]
        }
    }
    puts [format "spares: worst clock pin of the level at %.1f ps before the spares, at %s" $level_worst $corners]
}

# Take the fill out, and start the incremental route before any edit
remove_fillers
if {$route} {
    global_route -start_incremental
}

# Create each group's cells around its place, with the tie cell in the middle
set db [ord::get_db]
set spares {}
set tie_nets [dict create]
set index 0
foreach place $places {
    lassign $place cx cy kind
    set group [format "%sg%02d" $spare_prefix $index]
    incr index
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_tie_lo]
    dict set tie_nets [$net getName] $net
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $net
        }
    }
    set cells [list $tie]
    foreach {type count} $spare_group {
        for {set k 0} {$k < $count} {incr k} {
            set master [$db findMaster ${type}_ASAP7_75t_R]
            if {$master eq "NULL"} {
                spare_fail "no master ${type}_ASAP7_75t_R"
            }
            set inst [odb::dbInst_create $block $master ${group}_[string tolower $type]_$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
            lappend cells $inst
        }
    }
    # Rows of about spare_row_span around the place, for the legalizer to start from
    set span [expr {round($spare_row_span * $dbu)}]
    set row_height_dbu [expr {round($row_height * $dbu)}]
    set x [expr {$cx - $span / 2}]
    set y [expr {$cy - $row_height_dbu}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setOrient R0
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$x > $cx + $span / 2} {
            set x [expr {$cx - $span / 2}]
            incr y $row_height_dbu
        }
        lappend spares [list $inst $group $kind]
    }
}

# Clock the spare flops through a clock gate held off
# With spare_flop_clock "gate", each group's flops take their clock from a gate of their own whose
# enable and test enable are tied low, on a nearby leaf net of the level's clock trees, so the
# flops' clocks stay low while the timer still finds a clock at them. With "tie", the tie net
# holds them.
set clock_nets [dict create]
set slew_before [dict create]
if {$spare_flop_clock eq "gate"} {
    # Leaf nets: the clock nets at the level's registers, from a buffer, the dividers' aside
    # A layout without its tree, such as CI's placed partition, has none, and then the gate joins
    # the clock net of the nearest register.
    set leaves {}
    set untreed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match $spare_prefix* $name]} {
            continue
        }
        set divider 0
        foreach pattern $clock_registers {
            if {[string match $pattern $name]} {
                set divider 1
            }
        }
        set net [[$inst findITerm CLK] getNet]
        if {$divider || $net eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set driver [$net getFirstOutput]
        if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list $x $y $net]
        } else {
            lappend untreed [list $x $y $net]
        }
    }
    if {[llength $leaves] == 0} {
        set leaves $untreed
        puts "spares: no clock tree in the layout, so the gates join the registers' own clock nets"
    }
    if {[llength $leaves] == 0} {
        spare_fail "no clock net of the level's registers found for the spare flops' clock gates"
    }
    set gate_ranked [dict create]
    set gate_choice [dict create]
    set gate_inst [dict create]
    foreach spare $spares {
        lassign $spare inst group kind
        if {![string match *_tie [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] gx gy
        set by_distance {}
        foreach leaf $leaves {
            lassign $leaf x y net
            lappend by_distance [list [expr {abs($x - $gx) + abs($y - $gy)}] $net]
        }
        set candidates {}
        set nearest ""
        foreach entry [lsort -real -index 0 $by_distance] {
            lassign $entry distance net
            if {$nearest eq ""} {
                set nearest $distance
            }
            if {$distance > $nearest + $spare_clock_reach * $dbu} {
                break
            }
            if {[lsearch -exact -index 1 $candidates $net] < 0} {
                lappend candidates [list $distance $net]
            }
            if {[llength $candidates] >= ($timed ? $spare_clock_candidates : 1)} {
                break
            }
        }
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate distance net
            set slew [expr {$timed ? [tcl::mathfunc::max 0 {*}[clock_pin_slews [$net getName]]] : 0}]
            lappend ranked [list $slew $distance $net]
        }
        set ranked [lsort -real -index 0 $ranked]
        lassign [lindex $ranked 0] best_slew best_distance best
        dict set gate_ranked $group $ranked
        dict set gate_choice $group 0
        if {$timed} {
            puts [format "spares: gate of %s joins %s, %.1f um away, its clock pins at %.1f ps at most" \
                $group [$best getName] [expr {$best_distance / $dbu}] $best_slew]
            dict set slew_before [$best getName] $best_slew
        }
        set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate_master] ${group}_icg]
        dict set gate_inst $group $gate
        $gate setLocation $gx $gy
        $gate setOrient R0
        $gate setPlacementStatus PLACED
        set tie_net [$block findNet ${group}_tie_lo]
        set gated [odb::dbNet_create $block ${group}_gclk]
        $gated setSigType CLOCK
        [$gate findITerm ENA] connect $tie_net
        [$gate findITerm SE] connect $tie_net
        [$gate findITerm CLK] connect $best
        [$gate findITerm GCLK] connect $gated
        dict set clock_nets [$best getName] $best
        dict set tie_nets [$gated getName] $gated
        foreach other $spares {
            lassign $other flop other_group
            if {$other_group eq $group && [string match SDF* [[$flop getMaster] getName]]} {
                set pin [$flop findITerm CLK]
                $pin disconnect
                $pin connect $gated
            }
        }
        lappend spares [list $gate $group $kind]
    }
}

# Legalize the spares alone, with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach spare $spares {
    set inst [lindex $spare 0]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
global_connect
check_placement

# Route the tie nets, and the clock leaf nets that the gates join, and fill the rows again
if {$route} {
    route_again $out [dict merge $tie_nets $clock_nets] $layers
}

# Time the joined leaves again, against the plan's limit
if {$timed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/spares.spef
    foreach corner $corners {
        read_spef -corner $corner $out/spares.spef
    }
    set worst_after [joined_leaves_worst $slew_before]

    # Move the gate of a leaf that ends over the bar to the group's next candidate, and route again
    # The slew that a gate adds grows with the wire to it, while a plain reroute of a leaf hardly
    # moves its slew, so the next candidate is judged on its own routed slew.
    set round 0
    while {$worst_after > $spare_clock_slew_limit && $round < $spare_clock_rounds} {
        incr round
        remove_fillers
        global_route -start_incremental
        set moved [dict create]
        dict for {group gate} $gate_inst {
            set ranked [dict get $gate_ranked $group]
            set choice [dict get $gate_choice $group]
            set net [lindex $ranked $choice 2]
            if {[tcl::mathfunc::max 0 {*}[clock_pin_slews [$net getName]]] <= $spare_clock_slew_limit} {
                continue
            }
            incr choice
            if {$choice >= [llength $ranked]} {
                spare_fail "the gate of $group has no candidate net left under $spare_clock_slew_limit ps"
            }
            lassign [lindex $ranked $choice] slew distance next
            dict set gate_choice $group $choice
            $gate setDoNotTouch 0
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $next
            $gate setDoNotTouch 1
            dict set moved [$net getName] $net
            dict set moved [$next getName] $next
            puts [format "spares: gate of %s moves from %s to %s, %.1f um away, its clock pins at %.1f ps at most" \
                $group [$net getName] [$next getName] [expr {$distance / $dbu}] $slew]
        }
        set slew_before [dict create]
        dict for {group choice} $gate_choice {
            lassign [lindex [dict get $gate_ranked $group] $choice] slew distance net
            dict set slew_before [$net getName] $slew
        }
        route_again $out $moved $layers
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out/spares.spef
        foreach corner $corners {
            read_spef -corner $corner $out/spares.spef
        }
        set worst_after [joined_leaves_worst $slew_before]
    }
    puts [format "spares: joined leaves at %.1f ps at most, against the plan's %.1f ps" $worst_after $spare_clock_slew_limit]
    if {$worst_after > $spare_clock_slew_limit} {
        spare_fail [format "a joined leaf reaches %.1f ps, over the plan's %.1f ps" $worst_after $spare_clock_slew_limit]
    }
}

# List the spares
set handle [open $out/spares.csv w]
puts $handle "name,master,group,kind,x_um,y_um"
set by_type [dict create]
set spare_area 0.0
set positions [dict create]
foreach spare $spares {
    lassign $spare inst group kind
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    set type [regsub {_ASAP7_75t_R$} [$master getName] {}]
    set role [expr {[string match *_tie [$inst getName]] ? "tie" : [string match *_icg [$inst getName]] ? "clock gate" : "spare"}]
    dict incr by_type "$type $role"
    dict lappend positions $type [list $cx $cy]
    set spare_area [expr {$spare_area + [master_area $master]}]
    puts $handle [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] [$master getName] $group $kind \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $handle
dict for {key count} $by_type {
    puts "spares: type $key $count"
}
puts [format "spares: %d cells, %.2f um2, %.2f%% of the level's %d logic cells and %.2f%% of their %.1f um2" \
    [llength $spares] $spare_area [expr {100.0 * [llength $spares] / $logic_before}] $logic_before \
    [expr {100.0 * $spare_area / $area_before}] $area_before]

# Largest distance from a unit's register to the nearest spare of each type, Manhattan
set handle [open $out/spare_distance.csv w]
puts $handle "unit,registers,[join [dict keys $positions] ,]"
dict for {unit points} $unit_registers {
    set row [list $unit [llength $points]]
    set worst_all 0
    dict for {type places_of_type} $positions {
        set worst 0
        foreach point $points {
            lassign $point px py
            set best 1e18
            foreach place $places_of_type {
                lassign $place sx sy
                set d [expr {abs($px - $sx) + abs($py - $sy)}]
                if {$d < $best} {
                    set best $d
                }
            }
            if {$best > $worst} {
                set worst $best
            }
        }
        lappend row [format %.1f [expr {$worst / $dbu}]]
        set worst_all [expr {max($worst_all, $worst)}]
    }
    puts $handle [join $row ,]
    puts [format "spares: unit %s, every register within %.1f um of a spare of each type" $unit [expr {$worst_all / $dbu}]]
}
close $handle

# Partition utilization with the spares, as the targets check counts it
if {$level eq "port"} {
    set cell_area 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        } elseif {[string match TAPCELL* [$master getName]]} {
            set taps [expr {$taps + [master_area $master]}]
        } elseif {![is_physical $master] && [string match CORE* [$master getType]]} {
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
            set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
            set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
            set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
            set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $taps) / ($core_area - $macro_area)}]
    set before [expr {100.0 * ($cell_area + $taps - $spare_area) / ($core_area - $macro_area)}]
    puts [format "spares: partition utilization %.2f%% before and %.2f%% with the spares, cap %.2f%%" \
        $before $utilization $port_spare_utilization_cap]
    if {$utilization > $port_spare_utilization_cap} {
        spare_fail [format "the spares take the partition to %.2f%%, over the plan's cap of %.2f%%" \
            $utilization $port_spare_utilization_cap]
    }
}

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat $tap_master [physical_cells]] $out/$design.v
