# Partition clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the placement
read_db $::env(IN_DIR)/$port_top.odb
set block [ord::get_db_block]
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $port_layers -] -clock $clock_layers_low-[lindex $port_layers 1]
set_global_routing_layer_adjustment [join $port_layers -] $routing_adjustment
source_hook repair

# Size the divider paths up and keep them
# The divider path sets how much of the offset between clk_core and the divided clocks is
# left for the divided trees, so its cells are made strong and kept out of repair.
set divider_cells {}
set divider_nets {}
foreach mux {u_clocks.u_half_mux.u_mux u_clocks.u_bank_mux.u_mux} {
    replace_cell $mux AO22x2_ASAP7_75t_R
    lappend divider_cells $mux
    lappend divider_nets [[[$block findInst $mux] findITerm Y] getNet]
    set clock_net [[[$block findInst $mux] findITerm A1] getNet]
    set driver [[$clock_net getFirstOutput] getInst]
    replace_cell [$driver getName] INVx4_ASAP7_75t_R
    lappend divider_cells [$driver getName]
    lappend divider_nets $clock_net
    set divider [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    replace_cell [$divider getName] SDFHx4_ASAP7_75t_R
    lappend divider_cells [$divider getName]

    # Give the divider's logic loads an inverter of their own
    # The clock inverter then drives the mux alone, and hold repair on the logic loads
    # cannot delay the divided clock.
    set others {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $mux} {
            lappend others $iterm
        }
    }
    if {[llength $others] > 0} {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] [$driver getName]_logic]
        set copy_net [odb::dbNet_create $block [$clock_net getName]_logic]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
    }
}
puts "clock: [llength $divider_cells] divider path cells sized"

# Move the divider paths next to the clock pins
# The dividers are clocked straight from the clk_core pin, so their clock wire and their
# outputs to clk_half_o and clk_bank_o stay short only there.
set dbu [$block getDbUnitsPerMicron]
set clock_pin [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set step [expr {round(1.0 * $dbu)}]
set column 0
foreach name $divider_cells {
    set inst [$block findInst $name]
    $inst setLocation [expr {[$clock_pin xCenter] - 3 * $step + ($column % 3) * 2 * $step}] \
        [expr {[$core yMin] + ($column / 3) * $step}]
    incr column
}
detailed_placement
global_connect

# Build the trees with the memories off them
set detached [detach_macro_clocks]
set tree_options {}
source_hook tree
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$tree_options
attach_macro_clocks $detached

# Clock the dividers from the root of the clk_core tree
# Their outputs start the divided clocks, which must trail clk_core by the insertion targets'
# offset only, so the dividers take the earliest edge in the partition.
# One buffer at the pin drives both, so they still have a tree of their own.
set root_net [[$block findBTerm clk_core] getNet]
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $root_net
[$divider_buffer findITerm Y] connect $divider_net
$divider_buffer setLocation [expr {round([$clock_pin xCenter])}] [expr {[$core yMin] + 2 * $step}]
$divider_buffer setPlacementStatus PLACED
foreach name $divider_cells {
    set divider_clock [[$block findInst $name] findITerm CLK]
    if {$divider_clock ne "NULL"} {
        $divider_clock disconnect
        $divider_clock connect $divider_net
    }
}
lappend divider_cells divider_clock_buffer
lappend divider_nets $divider_net
set_dont_touch [get_cells $divider_cells]
foreach net $divider_nets {
    set_dont_touch [get_nets [$net getName]]
}

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_figures $out tree

# Delay each divided tree to its offset behind clk_core
foreach {clock input output} {clk_half clk_half_i clk_half_o clk_bank clk_bank_i clk_bank_o} {
    set added 0
    set offset [divided_clock_offset $clock $output]
    while {$offset < $divided_clock_offset - 8 && $added < 16} {
        set port [$block findBTerm $input]
        set box [$port getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 1.0}]]
        insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_buffer \
            -buffer_name ${clock}_delay -net_name ${clock}_delayed -location $location
        estimate_parasitics -placement
        incr added
        set offset [divided_clock_offset $clock $output]
    }
    puts [format "clock: %s trails clk_core by %.1f ps in the die, %d delay buffers" $clock $offset $added]
}
detailed_placement
estimate_parasitics -placement

# Repair as standing alone and as in the die
report_partition_views tree
repair_partition_views
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# Report both views of the clocks
report_partition_views "clock tree"
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.rpt
report_clock_figures $out "clock tree"
foreach {clock output} {clk_half clk_half_o clk_bank clk_bank_o} {
    puts [format "clock: %s trails clk_core by %.1f ps in the die" $clock [divided_clock_offset $clock $output]]
}
report_utilization
report_placement $out

# Save the stage
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
