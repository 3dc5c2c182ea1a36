# Top floorplan

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
set_thread_count $thread_count

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design $noc_top
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Derive the die from the partition's abstract
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
set port_master [[ord::get_db] findMaster $port_top]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set c $core_margin
set die_height [expr {floor((2 * $port_height + $channel_width + 2 * $c) / 1.08 + 1e-6) * 1.08}]
set die_width [expr {2 * $die_height}]
set notch_west [snap [expr {(1.0 - $notch_width_share) / 2.0 * $die_width}] 0.432]
set notch_east [expr {$die_width - $notch_west}]
set notch_top [snap [expr {$notch_height_share * $die_height}] 1.08]
set wall_gap [expr {$notch_west - $c - $channel_width - 2 * $port_width}]
if {$wall_gap < $notch_wall_gap_least} {
    flow_fail [format "partitions leave %.3f um to the notch wall, less than %.3f um" $wall_gap $notch_wall_gap_least]
}
puts [format "top: die %.3f x %.3f um, notch %.3f to %.3f um wide and %.3f um high, %.3f um to the notch walls" \
    $die_width $die_height $notch_west $notch_east $notch_top $wall_gap]

# Outline the die with the notch in the south edge
set die [list 0 0 $notch_west 0 $notch_west $notch_top $notch_east $notch_top \
    $notch_east 0 $die_width 0 $die_width $die_height 0 $die_height]
set core [list $c $c [expr {$notch_west - $c}] $c [expr {$notch_west - $c}] [expr {$notch_top + $c}] \
    [expr {$notch_east + $c}] [expr {$notch_top + $c}] [expr {$notch_east + $c}] $c \
    [expr {$die_width - $c}] $c [expr {$die_width - $c}] [expr {$die_height - $c}] $c [expr {$die_height - $c}]]
initialize_floorplan -site $site_name -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $noc_layers -] -clock $clock_layers_low-[lindex $noc_layers 1]

# Place the partitions in two rows beside the centre column
# Each corner moves onto the grid that puts the partition's M5 pins on the top's M5 tracks and
# its M4 pins on the top's M4 tracks, and keeps x on the site grid. A pin on a track at p from
# the corner lands on a track when the corner is a whole number of pitches from the origin, or
# 2 origin - size from it where that axis is mirrored, which changes with the partition's size.
# The rounding keeps every channel at or under its width.
proc track_origin_pitch {layer_name vertical} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]
}
proc corner_on_tracks {value size mirrored layer_name vertical step round} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [track_origin_pitch $layer_name $vertical] origin pitch
    set target [expr {$mirrored ? (2 * $origin - $size) % $pitch : 0}]
    set period $pitch
    while {$period % $step != 0} {
        incr period $pitch
    }
    set residue 0
    while {($residue - $target) % $pitch != 0} {
        incr residue $step
    }
    set steps [expr {(round($value * $dbu) - $residue) / double($period)}]
    set steps [expr {$round eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {(int($steps) * $period + $residue) / double($dbu)}
}
set site_step [expr {round(0.054 * $dbu)}]
set pair_x [expr {$c + $port_width + $channel_width}]
set nominal_x [list $c $pair_x [expr {$die_width - $pair_x - $port_width}] [expr {$die_width - $c - $port_width}]]
set port_places {}
foreach index {0 1 2 3 4 5 6 7} orient {R0 R0 MY MY MX MX R180 R180} {
    set mirror_x [expr {$orient in {MY R180}}]
    set mirror_y [expr {$orient in {MX R180}}]
    set column [expr {$index % 4}]
    set round [expr {$column % 2 == 0 ? "ceil" : "floor"}]
    set x [corner_on_tracks [lindex $nominal_x $column] [$port_master getWidth] $mirror_x \
        $pin_vertical_layer 1 $site_step $round]
    set y [expr {$index < 4 ? $die_height - $c - $port_height : $c}]
    set y [corner_on_tracks $y [$port_master getHeight] $mirror_y $pin_horizontal_layer 0 1 \
        [expr {$index < 4 ? "floor" : "ceil"}]]
    lappend port_places $index [list $x $y $orient]
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $port_top && [regexp {(\d+)$} [$inst getName] -> index]} {
        lassign [dict get $port_places $index] x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    flow_fail "expected eight partitions, found [llength $partitions]"
}

# Stand the mailbox memories on the notch ceiling, largest first, pin edges toward the column centre
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $port_top} {
        lappend memories [list [expr {[$master getWidth] * [$master getHeight]}] [$inst getName] $inst]
    }
}
set memories [lmap entry [lsort -integer -decreasing -index 0 [lsort -index 1 $memories]] {lindex $entry 2}]
set centre [expr {$die_width / 2.0}]
set ceiling [expr {$notch_top + $c + $noc_macro_halo}]
set memory_gap 16.0
set west_stack_y $ceiling
set east_stack_y $ceiling
foreach inst $memories {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$west_stack_y <= $east_stack_y} {
        set x [snap [expr {$centre - $memory_gap / 2.0 - $width}] 0.054]
        set y [snap $west_stack_y $row_height]
        set orient MY
        set west_stack_y [expr {$y + $height + 2 * $noc_macro_halo}]
    } else {
        set x [snap [expr {$centre + $memory_gap / 2.0}] 0.054]
        set y [snap $east_stack_y $row_height]
        set orient R0
        set east_stack_y [expr {$y + $height + 2 * $noc_macro_halo}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Keep global placement out of a strip in front of a stacked memory's pin edge
# The placer packed logic against the completion log's pins, and global routing overflowed
# there. The blockage is soft because taps stand in the strip, and detailed placement may
# still use it.
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box yMin] < round($ceiling * $dbu) + $dbu} {
        continue
    }
    set low_y [expr {[$box yMin] / double($dbu)}]
    set high_y [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set near_x [expr {[$box xMax] / double($dbu) + $noc_macro_halo}]
        set region [list $near_x $low_y [expr {$near_x + 4.0}] $high_y]
    } else {
        set near_x [expr {[$box xMin] / double($dbu) - $noc_macro_halo}]
        set region [list [expr {$near_x - 4.0}] $low_y $near_x $high_y]
    }
    create_blockage -region $region -soft
    puts "top: soft blockage beside the pins of [$inst getName], [format {%.3f %.3f %.3f %.3f} {*}$region]"
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $noc_macro_halo -halo_width_y $noc_macro_halo

# Put each bank link pin on the die edge straight across from its partition pin
set die_top [expr {round($die_height * $dbu)}]
foreach bterm [$block getBTerms] {
    if {![string match bank* [$bterm getName]]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_top} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        flow_fail "[$bterm getName] reaches no partition pin"
        continue
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] > $die_top / 2 ? $die_height : 0.0}]
    place_pin -pin_name [$bterm getName] -layer $pin_vertical_layer -location [list $x $y] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}

# Spread the host, reset and scan pins along the notch walls and the clocks on its ceiling
# Each pin sits on a track of its layer, one wire wide, and 0.2 um inside the wall. The notch
# is outside the die, and pins on the wall left the router's wire ends touching it.
proc track_position {layer_name vertical value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($value * $dbu)}]
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $target) < abs($best - $target)} {
            set best $position
        }
    }
    return [expr {$best / double($dbu)}]
}
proc spread_pins {names layer x0 y0 x1 y1 inward_x inward_y} {
    set count [llength $names]
    set index 0
    foreach name $names {
        set share [expr {($index + 0.5) / $count}]
        set x [expr {$x0 + $share * ($x1 - $x0) + 0.2 * $inward_x}]
        set y [expr {$y0 + $share * ($y1 - $y0) + 0.2 * $inward_y}]
        if {$inward_x != 0} {
            set y [track_position $layer 0 $y]
            set size {0.096 0.024}
        } else {
            set x [track_position $layer 1 $x]
            set size {0.024 0.096}
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr index
    }
}
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}
set wall_low [expr {$c + 2.0}]
set wall_high [expr {$notch_top - 2.0}]

# Put each partition's scan pins on the wall on its own side
# Every wire from a wall leaves through the strip between the wall and the partition next to
# it, and with all scan pins on the east wall that strip overflowed at its upper end.
set west_scan {}
set east_scan {}
foreach name [port_names {scan_in* scan_out*}] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit < 32 && ($bit / 4) % 4 < 2} {
        lappend west_scan $name
    } else {
        lappend east_scan $name
    }
}
set west_pins [lsort -dictionary [concat [port_names {axi_aw* axi_w* axi_b* align rst_*}] $west_scan]]
set east_pins [lsort -dictionary [concat [port_names {axi_ar* axi_r* irq scan_en scan_mode}] $east_scan]]
puts "top: [llength $west_pins] pins on the west notch wall, [llength $east_pins] on the east"
spread_pins $west_pins $pin_horizontal_layer $notch_west $wall_low $notch_west $wall_high -1 0
spread_pins $east_pins $pin_horizontal_layer $notch_east $wall_low $notch_east $wall_high 1 0
spread_pins [port_names {clk_core clk_scan}] $pin_vertical_layer \
    [expr {$centre - 4.0}] $notch_top [expr {$centre + 4.0}] $notch_top 0 1

# Swap in scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Build the power grid
source $::env(FLOW_DIR)/top/pdn.tcl

# Check macros and supplies
check_macros
check_supplies
finish_checks floorplan

# Save the stage
set out $::env(OUT_DIR)
write_db $out/$noc_top.odb
write_def $out/$noc_top.def
write_verilog $out/$noc_top.v
