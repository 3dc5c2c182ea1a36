# Partition floorplan

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
set_thread_count $thread_count

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design $port_top
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Add up the cell area as it will be placed, with scan flops in place of plain ones
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {$cell_area * (1.0 + $placement_growth) / $port_utilization + $macro_area}]

# Size the partition for the top's rows and column
# Two partitions, a channel and the gap to the notch wall fill the 0.35 of the die width beside
# the column, and two rows and a channel fill its height, so the width follows from the height.
set m $port_core_margin
proc port_width_for {height} {
    global channel_width notch_wall_gap core_margin
    expr {0.7 * $height + (0.4 * $core_margin - 0.3 * $channel_width - $notch_wall_gap) / 2.0}
}
set low 40.0
set high 400.0
while {$high - $low > 0.001} {
    set height [expr {($low + $high) / 2.0}]
    if {([port_width_for $height] - 2 * $m) * ($height - 2 * $m) < $core_target} {
        set low $height
    } else {
        set high $height
    }
}
set port_height [expr {ceil($high / 1.08) * 1.08}]
set port_width [expr {floor([port_width_for $port_height] / 0.432) * 0.432}]

# Keep the released outline
# A partition laid out again must still fit the top's floorplan, so its die comes from the
# released layout and not from its own cell area.
set released_def ""
if {[info exists ::env(RELEASED_DEF)] && $::env(RELEASED_DEF) ne ""} {
    set released_def $::env(RELEASED_DEF)
    set channel [open $released_def]
    set released [read $channel]
    close $channel
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $released -> released_dbu] ||
        ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $released -> released_width released_height]} {
        puts "floorplan: no units or die area in $released_def"
        exit 1
    }
    set port_width [expr {$released_width / double($released_dbu)}]
    set port_height [expr {$released_height / double($released_dbu)}]
    puts [format "floorplan: outline %.3f x %.3f um from %s" $port_width $port_height $released_def]
}
puts [format "floorplan: %.1f um2 of cells with scan, %.1f um2 of macros, core of %.1f um2 wanted" \
    $cell_area $macro_area $core_target]

# Size the die and rows
set die [list 0 0 $port_width $port_height]
initialize_floorplan -site $site_name -die_area $die \
    -core_area [list $m $m [expr {$port_width - $m}] [expr {$port_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $port_layers -] -clock $clock_layers_low-[lindex $port_layers 1]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the two buffer macros, ingress to the west of egress
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend buffers $inst
    }
}
proc buffer_rank {inst} {
    set name [$inst getName]
    if {[string match *ingress* $name]} { return 0 }
    if {[string match *egress* $name]} { return 1 }
    return 2
}
set buffers [lsort -command {apply {{a b} {
    set order [expr {[buffer_rank $a] - [buffer_rank $b]}]
    expr {$order != 0 ? $order : [string compare [$a getName] [$b getName]]}
}}} $buffers]
if {[llength $buffers] != 2} {
    flow_fail "expected two buffer macros, found [llength $buffers]"
}

# Place the buffers back to back across a logic gap, pin edges facing the gap
set site_width 0.054
set macro_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]
set gap_centre [expr {$core_x + 0.45 * $core_width}]
set west_x [expr {$gap_centre - $port_macro_gap / 2.0 - $macro_width}]
set east_x [expr {$gap_centre + $port_macro_gap / 2.0}]
set macro_y [expr {$core_y + round(($core_height - $macro_height) / 2.0 / $row_height) * $row_height}]
# The placer moves each buffer by under a track so that its M4 pins lie on the router's tracks.
foreach inst $buffers x [list $west_x $east_x] orient {MY R0} {
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
    set location [$inst getLocation]
    puts "macro [$inst getName] at [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $orient"
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $port_macro_halo -halo_width_y $port_macro_halo

# Place pins by interface
set east_end [expr {$port_width - $port_corner_reach}]
for {set link 0} {$link < 8} {incr link} {
    set lo [expr {32 * $link}]
    set hi [expr {32 * $link + 31}]
    set link_pins {}
    foreach name {bank_rx_valid bank_rx_ready bank_rx_admit bank_tx_valid bank_tx_ready} {
        lappend link_pins "$name\[$link\]"
    }
    for {set bit $lo} {$bit <= $hi} {incr bit} {
        lappend link_pins "bank_rx_data\[$bit\]" "bank_tx_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $link_pins \
        -region top:[expr {$link * $port_width / 8.0}]-[expr {($link + 1) * $port_width / 8.0}]
}
set xbar_pins [get_ports xbar_*]
set_io_pin_constraint -pin_names $xbar_pins -region right:1-$port_corner_reach
set control_pins [get_ports {clk_* sync_* scan_* port_id*}]
set_io_pin_constraint -pin_names $control_pins -region bottom:$east_end-[expr {$port_width - 1}]
set_io_pin_constraint -pin_names [get_ports ring_*] -region bottom:[expr {0.25 * $port_width}]-[expr {$east_end - 1}]
if {$released_def eq ""} {
    place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer -corner_avoidance 1.0
} else {
    # Copy the released pins, shape for shape
    set section [string range $released [string first "\nPINS " $released] [string first "\nEND PINS" $released]]
    set copied 0
    foreach entry [lrange [split $section ";"] 1 end] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
            ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> status x y]} {
            puts "floorplan: pin $name of $released_def has no single shape facing north"
            exit 1
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            puts "floorplan: released pin $name is not a port of the netlist"
            exit 1
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[$db getTech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {$copied != $ports} {
        puts "floorplan: $copied pins copied for $ports signal ports"
        exit 1
    }
    puts "floorplan: $copied pins copied from $released_def"
}

# Swap in scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Build the power grid
source $::env(FLOW_DIR)/port/pdn.tcl

# Report the utilization before placement
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $port_width $port_height $core_width $core_height]
report_utilization

# Check macros and supplies
check_macros
check_supplies
finish_checks floorplan

# Save the stage
set out $::env(OUT_DIR)
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
write_sdc $out/$port_top.sdc
