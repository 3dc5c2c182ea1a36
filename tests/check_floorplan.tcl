# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_plan.tcl
set level $::env(CHECK_LEVEL)
set spare_group [expr {$level eq "port" ? $port_spare_group : $noc_spare_group}]
read_lef $tech_lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checks 0

proc check {condition message} {
    global failures checks
    incr checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}
proc um {value} {
    expr {$value / $::dbu}
}

# Flow settings
puts "settings"
if {$level eq "port"} {
    check {$port_utilization == 0.54} "partition utilization target is 54% ($port_utilization)"
    check {[lindex $port_layers 1] eq "M6"} "partition routes up to M6 ([join $port_layers -])"
} else {
    check {[lindex $noc_layers 1] eq "M7"} "top routes up to M7 ([join $noc_layers -])"
    check {$channel_width <= 12.0} "channels are at most 12 um ($channel_width)"
}
check {$thread_count == 4} "flow runs on 4 threads"

# Sort instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match CORE* [$master getType]]} {
        lappend cells $inst
    }
}

# The floorplan, layer, pin, macro and scan parts read a placed layout. CHECK_PARTS=spares runs
# the spare part alone, on a routed layout.
set parts [expr {[info exists ::env(CHECK_PARTS)] ? $::env(CHECK_PARTS) : "all"}]
if {$parts ni {all spares}} {
    puts "check_floorplan: FAIL, CHECK_PARTS is all or spares, not $parts"
    exit 1
}
if {$parts eq "all"} {
    # Highest layer used by pins and the supply grid
    puts "layers"
    set top_layer [expr {$level eq "port" ? "M6" : "M7"}]
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set highest 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    set highest [expr {max($highest, [$layer getRoutingLevel])}]
                }
            }
        }
        foreach wire [list [$net getWire]] {
            if {$wire ne "NULL"} {
                foreach shape [$wire getShapes] {
                    set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    check {$highest <= $top_level} "pins and wires stay at or below $top_layer (highest M$highest)"

    # Utilization of the free core, taps and placement buffers included
    puts "utilization"
    set cell_area 0.0
    set macro_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    foreach inst $macros {
        if {[$inst getPlacementStatus] ne "NONE"} {
            set box [$inst getBBox]
            set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$level eq "port"} {
        set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
        check {abs($utilization - 100.0 * $port_utilization) <= 3.0} \
            [format "partition utilization %.1f%% is within 3 points of %.0f%%" $utilization [expr {100.0 * $port_utilization}]]
    }

    # Keep-outs around macros
    puts "keep-outs"
    set halo [expr {$level eq "port" ? $port_macro_halo : $noc_macro_halo}]
    set intruders 0
    foreach macro $macros {
        set box [$macro getBBox]
        set reach [expr {round($halo * $dbu) - 1}]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                incr intruders
            }
        }
    }
    check {$intruders == 0} "no standard cell within $halo um of a macro ($intruders found)"

    # Return the side of a box on which a macro's signal pins lie
    proc pin_side {inst} {
        set box [$inst getBBox]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set distances [list \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set best west
        foreach {side distance} $distances {
            if {$distance < [dict get $distances $best]} {
                set best $side
            }
        }
        return $best
    }

    # Return the die edge that a port pin lies on, and its place along that edge
    proc port_edge {bterm} {
        global die
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} { return [list north $x $y] }
        if {[$box yMin] <= [$die yMin]} { return [list south $x $y] }
        if {[$box xMax] >= [$die xMax]} { return [list east $x $y] }
        if {[$box xMin] <= [$die xMin]} { return [list west $x $y] }
        return [list inside $x $y]
    }

    # Count pins of a pattern that fail a rule
    proc pins_outside {pattern rule} {
        global block
        set total 0
        set bad 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
                continue
            }
            lassign [port_edge $bterm] edge x y
            incr total
            if {![apply [list {edge x y} $rule] $edge [um $x] [um $y]]} {
                incr bad
                if {$bad <= 3} {
                    puts "        [$bterm getName] on $edge at [format {%.2f %.2f} [um $x] [um $y]]"
                }
            }
        }
        list $total $bad
    }

    if {$level eq "port"} {
        set width [um [$die xMax]]
        set reach $port_corner_reach

        puts "pins"
        foreach {pattern rule text} [list \
            bank_* {expr {$edge eq "north"}} "on the north edge" \
            xbar_* [list expr "\$edge eq \"east\" && \$y <= $reach"] "on the east edge within $reach um of the south-east corner" \
            ring_* [list expr "\$edge eq \"south\" && \$x < $width - $reach"] "on the south edge, west of the east end" \
            clk_* [list expr "\$edge eq \"south\" && \$x >= $width - $reach"] "on the south edge at the east end" \
            sync_* [list expr "\$edge eq \"south\" && \$x >= $width - $reach"] "on the south edge at the east end" \
            scan_* [list expr "\$edge eq \"south\" && \$x >= $width - $reach"] "on the south edge at the east end" \
            port_id* [list expr "\$edge eq \"south\" && \$x >= $width - $reach"] "on the south edge at the east end"] {
            lassign [pins_outside $pattern $rule] total bad
            check {$total > 0 && $bad == 0} "$pattern: $total pins $text ($bad misplaced)"
        }

        puts "macros"
        check {[llength $macros] == 2} "two buffer macros ([llength $macros])"
        if {[llength $macros] == 2} {
            set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
            lassign $ordered west east
            check {[pin_side $west] eq "east" && [pin_side $east] eq "west"} \
                "buffers face each other ([$west getName] pins [pin_side $west], [$east getName] pins [pin_side $east])"
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            check {$gap >= 2 * $halo} [format "logic gap between the buffers is %.2f um" $gap]
        }
    } else {
        set width [um [$die xMax]]
        set height [um [$die yMax]]
        puts "outline"
        check {abs($width - 2 * $height) < 0.5} [format "die is 2:1 (%.3f x %.3f um)" $width $height]
        set outline [$block getDieAreaPolygon]
        set vertices [$outline getPoints]
        set points {}
        for {set index 0} {$index < [$vertices size]} {incr index} {
            set point [$vertices get $index]
            lappend points [list [um [$point getX]] [um [$point getY]]]
        }
        set notch_x {}
        set notch_y 0
        foreach point $points {
            lassign $point x y
            if {$x > 0.01 && $x < $width - 0.01 && $y < $height - 0.01} {
                lappend notch_x $x
                set notch_y [expr {max($notch_y, $y)}]
            }
        }
        set notch_x [lsort -real -unique $notch_x]
        set notch_width [expr {[llength $notch_x] == 2 ? [lindex $notch_x 1] - [lindex $notch_x 0] : 0}]
        check {abs($notch_width - 0.3 * $width) <= 1.0 && abs($notch_y - 0.35 * $height) <= 1.0} \
            [format "notch is %.2f x %.2f um, for 30%% and 35%%" $notch_width $notch_y]
        set centre [expr {$width / 2.0}]

        puts "partitions"
        set expected {0 R0 1 R0 2 MY 3 MY 4 MX 5 MX 6 R180 7 R180}
        set partitions [dict create]
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $port_top && [regexp {(\d+)$} [$inst getName] -> index]} {
                dict set partitions $index $inst
            }
        }
        check {[dict size $partitions] == 8} "eight partitions ([dict size $partitions])"
        dict for {index inst} $partitions {
            set box [$inst getBBox]
            set north [expr {[um [$box yMax]] > $height / 2.0}]
            set west [expr {[um [$box xMax]] < $centre}]
            set row_ok [expr {$index < 4 ? $north : !$north}]
            set side_ok [expr {($index % 4) < 2 ? $west : !$west}]
            check {[$inst getOrient] eq [dict get $expected $index] && $row_ok && $side_ok} \
                "[$inst getName] is [$inst getOrient] in the [expr {$north ? "north" : "south"}] row"
        }
        if {[dict size $partitions] == 8} {
            foreach {a b} {0 1 2 3 4 5 6 7} {
                set gap [um [expr {abs([[[dict get $partitions $b] getBBox] xMin] - [[[dict get $partitions $a] getBBox] xMax])}]]
                if {$a >= 2 && $a != 4 && $a != 5} {
                    set gap [um [expr {[[[dict get $partitions $b] getBBox] xMin] - [[[dict get $partitions $a] getBBox] xMax]}]]
                }
                check {$gap <= 12.0 + 1e-6} [format "channel between ports %d and %d is %.3f um" $a $b $gap]
            }
            foreach {a b} {0 4 1 5 2 6 3 7} {
                set gap [um [expr {[[[dict get $partitions $a] getBBox] yMin] - [[[dict get $partitions $b] getBBox] yMax]}]]
                check {$gap <= 12.0 + 1e-6} [format "channel between ports %d and %d is %.3f um" $a $b $gap]
            }
        }

        puts "memories"
        set memories [lmap inst $macros {expr {[[$inst getMaster] getName] ne $port_top ? $inst : [continue]}}]
        check {[llength $memories] == 3} "three mailbox memories ([llength $memories])"
        foreach inst $memories {
            set box [$inst getBBox]
            set side [pin_side $inst]
            set facing [expr {([um [$box xMax]] <= $centre && $side eq "east") || ([um [$box xMin]] >= $centre && $side eq "west")}]
            check {$facing} "[$inst getName] pins face the column centre ($side)"
            check {[um [$box yMin]] >= $notch_y && [um [$box yMin]] <= $notch_y + 0.5 * ($height - $notch_y)} \
                "[$inst getName] stands in the lower half of the column, above the notch"
        }

        puts "pins"
        if {[dict size $partitions] == 8} {
            dict for {index inst} $partitions {
                set box [$inst getBBox]
                set edge [expr {$index < 4 ? "north" : "south"}]
                set rule [list expr "\$edge eq \"$edge\" && \$x >= [um [$box xMin]] && \$x <= [um [$box xMax]]"]
                lassign [pins_outside bank${index}_* $rule] total bad
                check {$total > 0 && $bad == 0} "bank${index}_*: $total pins on the $edge edge beside the partition ($bad misplaced)"
            }
        }
        set notch_west [lindex $notch_x 0]
        set notch_east [lindex $notch_x end]

        # Accept pin centres up to 0.25 um from a wall
        # A notch pin stands 0.2 um inside its wall so that its shape keeps the spacing rule to the wall.
        set wall_rule [list expr "\$edge eq \"inside\" && (abs(\$x - $notch_west) < 0.25 || abs(\$x - $notch_east) < 0.25) && \$y <= $notch_y"]
        foreach pattern {axi_* irq align rst_* scan_*} {
            lassign [pins_outside $pattern $wall_rule] total bad
            check {$total > 0 && $bad == 0} "$pattern: $total pins on the notch walls ($bad misplaced)"
        }
        set ceiling_rule [list expr "\$edge eq \"inside\" && abs(\$y - $notch_y) < 0.25 && abs(\$x - $centre) < 10"]
        foreach pattern {clk_core clk_scan} {
            lassign [pins_outside $pattern $ceiling_rule] total bad
            check {$total > 0 && $bad == 0} "$pattern on the notch ceiling near the centre"
        }
    }

    # Trace each scan chain from its input port to its output port
    puts "scan"
    set chain_ports [expr {$level eq "port" ? {0 1 2 3} : {32 33}}]
    # Spare flops stay off the chains, as the spare plan has it: their clocks are held off
    set scan_flops 0
    set spare_flops 0
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[string match $spare_prefix* [$inst getName]]} {
                incr spare_flops
            } else {
                incr scan_flops
            }
        }
    }
    puts "        $spare_flops spare flops left off the chains, as the spare plan has it"
    # Return the scan inputs and ports that a net reaches through buffers, inverters and lockup latches
    proc reached {net} {
        set pins {}
        set ports {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend pins $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]
                    || ([string match DLL* $master] && [[$iterm getMTerm] getName] eq "D")} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        list $pins $ports
    }

    set lengths {}
    set visited [dict create]
    foreach port $chain_ports {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= $scan_flops} {
            lassign [reached $net] pins ports
            if {[llength $pins] == 0} {
                set ended [expr {[lsearch -exact $ports "scan_out\[$port\]"] >= 0}]
                break
            }
            if {[llength $pins] > 1} {
                puts "        chain $port forks after [llength $pins] flops"
                break
            }
            set last [lindex $pins 0]
            if {[dict exists $visited [$last getName]]} {
                break
            }
            dict set visited [$last getName] 1
            incr length
            set net [[$last findITerm QN] getNet]
        }
        check {$ended} "chain $port runs from scan_in\[$port\] to scan_out\[$port\] through $length flops"
        if {$last ne ""} {
            check {![string match *first_stage* [$last getName]]} "chain $port does not end on a synchronizer's first stage"
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {$longest - $shortest <= 1} "chains are balanced ($shortest to $longest flops)"
    check {[dict size $visited] == $scan_flops} "every scan flop is on a chain ([dict size $visited] of $scan_flops)"

    # Scan enable reaches its flops through a buffer tree
    set enable_net [[$block findBTerm scan_en] getNet]
    set direct [llength [$enable_net getITerms]]
    check {$direct <= 64} "scan_en drives $direct pins directly, through a buffer tree"
}

# Spare cells against the spare plan
# CHECK_SPARES names the list that the spare stage wrote for this layout. Without it the layout
# must hold no cell with the spare prefix. CHECK_SPARE_GROUPS=plan also holds the layout to the
# number of groups that the plan gives the released layout.
puts "spares"
set spare_insts [dict create]
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        dict set spare_insts [$inst getName] $inst
    }
}
if {![info exists ::env(CHECK_SPARES)] || $::env(CHECK_SPARES) eq ""} {
    check {[dict size $spare_insts] == 0} "no spare cells asked for, and none in the layout ([dict size $spare_insts])"
} elseif {![file readable $::env(CHECK_SPARES)]} {
    check 0 "spare list $::env(CHECK_SPARES) is readable"
} else {
    # The stage's list, one cell a row
    set listed [dict create]
    set handle [open $::env(CHECK_SPARES)]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name master group kind
        dict set listed $name [list $master $group $kind]
    }
    close $handle
    set missing 0
    set wrong_master 0
    dict for {name entry} $listed {
        if {![dict exists $spare_insts $name]} {
            incr missing
        } elseif {[[[dict get $spare_insts $name] getMaster] getName] ne [lindex $entry 0]} {
            incr wrong_master
        }
    }
    check {$missing == 0 && $wrong_master == 0} \
        "every listed spare is in the layout with its master ([dict size $listed] listed, $missing missing, $wrong_master with another master)"

    # Names: spare_gNN_tie or spare_gNN_TYPE_K, and every group complete
    set type_names [dict create]
    foreach {type count} $spare_group {
        dict set type_names [string tolower $type] [list $type $count]
    }
    set groups [dict create]
    set bad_names {}
    dict for {name inst} $spare_insts {
        set master [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]
        if {[regexp "^${spare_prefix}(g\\d\\d)_tie$" $name -> group] && "${master}_ASAP7_75t_R" eq $spare_tie_master} {
            dict lappend groups $group tie
        } elseif {$spare_flop_clock eq "gate" && [regexp "^${spare_prefix}(g\\d\\d)_icg$" $name -> group]
            && "${master}_ASAP7_75t_R" eq $spare_clock_gate_master} {
            dict lappend groups $group icg
        } elseif {[regexp "^${spare_prefix}(g\\d\\d)_(\[a-z0-9\]+)_(\\d+)$" $name -> group type k]
            && [dict exists $type_names $type] && [lindex [dict get $type_names $type] 0] eq $master
            && $k < [lindex [dict get $type_names $type] 1]} {
            dict lappend groups $group $master
        } else {
            lappend bad_names $name
        }
    }
    check {[llength $bad_names] == 0} "every spare is named by the plan's prefix, group and type ([llength $bad_names] not: [lrange $bad_names 0 4])"
    set incomplete {}
    dict for {group members} $groups {
        set want [expr {$spare_flop_clock eq "gate" ? {tie icg} : {tie}}]
        foreach {type count} $spare_group {
            lappend want {*}[lrepeat $count $type]
        }
        if {[lsort $members] ne [lsort $want]} {
            lappend incomplete $group
        }
    }
    check {[llength $incomplete] == 0} "each of the [dict size $groups] groups holds the whole mix and its tie cell ([llength $incomplete] not: [lrange $incomplete 0 4])"
    set listed_groups [lsort -unique [lmap {name entry} $listed {lindex $entry 1}]]
    check {[llength $listed_groups] == [dict size $groups]} "the layout holds the listed groups ([dict size $groups] of [llength $listed_groups])"
    if {[info exists ::env(CHECK_SPARE_GROUPS)] && $::env(CHECK_SPARE_GROUPS) eq "plan"} {
        set planned [expr {$level eq "port" ? $port_spare_groups : $noc_spare_groups}]
        check {[dict size $groups] == $planned} "the plan's $planned groups for the released layout ([dict size $groups])"
    }

    # Count by type
    set by_type [dict create]
    dict for {name inst} $spare_insts {
        dict incr by_type [[$inst getMaster] getName]
    }
    set count_text {}
    foreach {type count} $spare_group {
        set want [expr {$count * [llength $listed_groups]}]
        if {"${type}_ASAP7_75t_R" eq $spare_tie_master} {
            incr want [llength $listed_groups]
        }
        set have [expr {[dict exists $by_type ${type}_ASAP7_75t_R] ? [dict get $by_type ${type}_ASAP7_75t_R] : 0}]
        check {$have == $want} "$type: $have spares, $want by the plan"
    }
    if {$spare_flop_clock eq "gate"} {
        set have [expr {[dict exists $by_type $spare_clock_gate_master] ? [dict get $by_type $spare_clock_gate_master] : 0}]
        check {$have == [llength $listed_groups]} "[regsub {_ASAP7_75t_R$} $spare_clock_gate_master {}]: $have clock gates, [llength $listed_groups] by the plan"
    }

    # Places: each group compact, fixed, and on the base or the offset lattice of the pitch
    set pitch [expr {$level eq "port" ? $port_spare_pitch : $noc_spare_pitch}]
    set step [expr {$pitch * $dbu}]
    set off_lattice {}
    set loose {}
    set unfixed 0
    set centres [dict create]
    dict for {group members} $groups {
        set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
        dict for {name inst} $spare_insts {
            if {[string match ${spare_prefix}${group}_* $name]} {
                set box [$inst getBBox]
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
                if {![$inst isFixed]} {
                    incr unfixed
                }
            }
        }
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        dict set centres $group [list $cx $cy]
        if {$x1 - $x0 > 3 * $spare_row_span * $dbu || $y1 - $y0 > $spare_row_span * $dbu} {
            lappend loose $group
        }
        set fx [expr {($cx - [$core xMin]) / ($step / 2.0) - 1}]
        set fy [expr {($cy - [$core yMin]) / ($step / 2.0) - 1}]
        set nx [expr {round($fx)}]
        set ny [expr {round($fy)}]
        set near [expr {abs($fx - $nx) * $step / 2.0 <= $spare_row_span * $dbu && abs($fy - $ny) * $step / 2.0 <= $spare_row_span * $dbu}]
        # Base points have both indices even, offset points both odd
        if {!$near || ($nx % 2) != ($ny % 2)} {
            lappend off_lattice $group
        }
    }
    check {[llength $loose] == 0} "each group lies within [expr {3 * $spare_row_span}] x $spare_row_span um ([llength $loose] not: [lrange $loose 0 4])"
    check {[llength $off_lattice] == 0} "each group stands within $spare_row_span um of a point of the $pitch um lattice or its offset ([llength $off_lattice] not: [lrange $off_lattice 0 4])"
    check {$unfixed == 0} "every spare is fixed in place ($unfixed not)"

    # Every lattice point that the plan's rule selects holds a group, and no group stands elsewhere
    # The rule, as the spare plan gives it: a point of the base lattice takes a group where a square
    # of spare_clearance around it lies in the rows, clear of the macros' keep-outs, the placement
    # blockages and, at the top, the channels beside the partitions, and the pitch's square around it
    # holds spare_used_cells logic cells; a point of the offset lattice takes one where the pitch's
    # square holds the level's dense count of the units' registers.
    set rule_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rule_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rule_halo [expr {round(($level eq "port" ? $port_macro_halo : $noc_macro_halo) * $dbu)}]
    set rule_blocked {}
    set rule_west -1e18
    set rule_east 1e18
    set rule_mid [expr {([$core xMin] + [$core xMax]) / 2.0}]
    foreach inst $macros {
        set box [$inst getBBox]
        lappend rule_blocked [list [expr {[$box xMin] - $rule_halo}] [expr {[$box yMin] - $rule_halo}] \
            [expr {[$box xMax] + $rule_halo}] [expr {[$box yMax] + $rule_halo}]]
        if {[[$inst getMaster] getName] eq $port_top} {
            if {[$box xMax] <= $rule_mid} {
                set rule_west [expr {max($rule_west, [$box xMax] + $rule_halo)}]
            } else {
                set rule_east [expr {min($rule_east, [$box xMin] - $rule_halo)}]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend rule_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    proc rule_fits {x y} {
        set c [expr {round($::spare_clearance * $::dbu)}]
        if {$x - $c < $::rule_west || $x + $c > $::rule_east} {
            return 0
        }
        foreach {dx dy} [list [expr {-$c}] [expr {-$c}] $c [expr {-$c}] [expr {-$c}] $c $c $c 0 0] {
            set inside 0
            foreach row $::rule_rows {
                lassign $row x0 y0 x1 y1
                if {$x + $dx >= $x0 && $x + $dx <= $x1 && $y + $dy >= $y0 && $y + $dy <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
        foreach box $::rule_blocked {
            lassign $box x0 y0 x1 y1
            if {$x + $c > $x0 && $x - $c < $x1 && $y + $c > $y0 && $y - $c < $y1} {
                return 0
            }
        }
        return 1
    }
    proc rule_count {points x y half} {
        set near 0
        foreach point $points {
            lassign $point px py
            if {abs($px - $x) <= $half && abs($py - $y) <= $half} {
                incr near
            }
        }
        return $near
    }
    set logic_points {}
    set register_points {}
    set unit_patterns [concat {*}[dict values [expr {$level eq "port" ? $port_spare_units : $noc_spare_units}]]]
    foreach inst $cells {
        set master [$inst getMaster]
        if {[string match $spare_prefix* [$inst getName]] || [$master getType] eq "CORE_SPACER"
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend logic_points [list $x $y]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            foreach pattern $unit_patterns {
                if {[string match $pattern [$inst getName]]} {
                    lappend register_points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
                    break
                }
            }
        }
    }
    set dense [expr {$level eq "port" ? $port_spare_dense_registers : $noc_spare_dense_registers}]
    set istep [expr {round($pitch * $dbu)}]
    set selected {}
    for {set y [expr {[$core yMin] + $istep / 2}]} {$y < [$core yMax]} {incr y $istep} {
        for {set x [expr {[$core xMin] + $istep / 2}]} {$x < [$core xMax]} {incr x $istep} {
            if {[rule_fits $x $y] && [rule_count $logic_points $x $y [expr {$istep / 2}]] >= $spare_used_cells} {
                lappend selected [list $x $y]
            }
        }
    }
    for {set y [expr {[$core yMin] + $istep / 2 + $istep / 2}]} {$y < [$core yMax]} {incr y $istep} {
        for {set x [expr {[$core xMin] + $istep / 2 + $istep / 2}]} {$x < [$core xMax]} {incr x $istep} {
            if {[rule_count $register_points $x $y [expr {$istep / 2}]] >= $dense && [rule_fits $x $y]} {
                lappend selected [list $x $y]
            }
        }
    }
    set empty {}
    set matched [dict create]
    foreach point $selected {
        lassign $point x y
        set found 0
        dict for {group centre} $centres {
            lassign $centre cx cy
            if {abs($cx - $x) <= $spare_row_span * $dbu && abs($cy - $y) <= $spare_row_span * $dbu} {
                set found 1
                dict set matched $group 1
            }
        }
        if {!$found} {
            lappend empty [format "(%.1f, %.1f)" [um $x] [um $y]]
        }
    }
    set stray [lmap group [dict keys $centres] {expr {[dict exists $matched $group] ? [continue] : $group}}]
    check {[llength $empty] == 0} "each of the [llength $selected] points that the plan's rule selects holds a group ([llength $empty] empty: [lrange $empty 0 4])"
    check {[llength $stray] == 0} "no group stands off the selected points ([llength $stray]: [lrange $stray 0 4])"

    # Connections: every input on its group's tie net, driven by the group's tie cell alone; outputs open
    # With the flops clocked through a gate held off, the flops' clocks are on the gate's output,
    # and the gate takes a net that clocks the level's registers and its two enables from the tie net.
    set badly_tied 0
    set driven_outputs 0
    set badly_clocked 0
    set register_clocks [dict create]
    foreach inst $cells {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL"} {
                dict set register_clocks [$net getName] 1
            }
        }
    }
    dict for {name inst} $spare_insts {
        regexp "^${spare_prefix}(g\\d\\d)_" $name -> group
        set tie_net ${spare_prefix}${group}_tie_lo
        set gated_net ${spare_prefix}${group}_gclk
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            set pin [$mterm getName]
            if {$spare_flop_clock eq "gate" && [string match *_icg $name] && $pin in {CLK GCLK}} {
                if {$pin eq "CLK" && ($net eq "NULL" || ![dict exists $register_clocks [$net getName]])} {
                    incr badly_clocked
                }
                if {$pin eq "GCLK" && ($net eq "NULL" || [$net getName] ne $gated_net)} {
                    incr badly_clocked
                }
            } elseif {$spare_flop_clock eq "gate" && [string match SDF* [[$inst getMaster] getName]] && $pin eq "CLK"} {
                if {$net eq "NULL" || [$net getName] ne $gated_net} {
                    incr badly_clocked
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || [$net getName] ne $tie_net} {
                    incr badly_tied
                }
            } elseif {[string match *_tie $name]} {
                if {$net eq "NULL" || [$net getName] ne $tie_net} {
                    incr badly_tied
                }
            } elseif {$net ne "NULL"} {
                incr driven_outputs
            }
        }
    }
    set foreign_loads 0
    dict for {group members} $groups {
        set net [$block findNet ${spare_prefix}${group}_tie_lo]
        if {$net eq "NULL"} {
            incr foreign_loads
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match ${spare_prefix}${group}_* [[$iterm getInst] getName]]} {
                incr foreign_loads
            }
        }
    }
    if {$spare_flop_clock eq "gate"} {
        check {$badly_tied == 0} "every spare input but the flops' clocks is on its group's tie net ($badly_tied pins not)"
        check {$badly_clocked == 0} "each group's flops are clocked by its own gate, held off, from a net that clocks the level's registers ($badly_clocked pins not)"
    } else {
        check {$badly_tied == 0} "every spare input, flop clocks included, is on its group's tie net ($badly_tied pins not)"
    }
    check {$driven_outputs == 0} "every spare output is open ($driven_outputs connected)"
    check {$foreign_loads == 0} "each tie net reaches its own group alone ($foreign_loads pins or nets not)"

    # Reach: every register of the plan's units within the plan's distance of a spare of each type
    set units [expr {$level eq "port" ? $port_spare_units : $noc_spare_units}]
    set reach [expr {$level eq "port" ? $port_spare_reach : $noc_spare_reach}]
    set by_type_places [dict create]
    dict for {name inst} $spare_insts {
        set box [$inst getBBox]
        dict lappend by_type_places [[$inst getMaster] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach {unit patterns} $units {
        set registers {}
        foreach inst $cells {
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set box [$inst getBBox]
                    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    break
                }
            }
        }
        set worst 0
        foreach {type count} $spare_group {
            set places [expr {[dict exists $by_type_places ${type}_ASAP7_75t_R] ? [dict get $by_type_places ${type}_ASAP7_75t_R] : {}}]
            foreach point $registers {
                lassign $point px py
                set best 1e18
                foreach place $places {
                    lassign $place sx sy
                    set best [expr {min($best, abs($px - $sx) + abs($py - $sy))}]
                }
                set worst [expr {max($worst, $best)}]
            }
        }
        check {[llength $registers] > 0 && $worst <= $reach * $dbu} \
            [format "unit %s: its %d registers lie within %.1f um of a spare of each type, at most %.1f" $unit [llength $registers] [um $worst] $reach]
    }
}

puts "check_floorplan: $level, [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
