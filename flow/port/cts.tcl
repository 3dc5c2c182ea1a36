# Partition clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the placement
read_db $::env(IN_DIR)/$port_top.odb
set block [ord::get_db_block]
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
prepare_repair $port_layers

# Size the divider paths up and keep them
# The divider path sets how much of the offset between clk_core and the divided clocks is
# left for the divided trees, so its cells are made strong and kept out of repair.
# Synthesis and placement repair leave buffers and inverters between a divider and its mux,
# and their number changes from netlist to netlist. Each divider therefore gets one new cell
# of its own to the mux, an INVx4 where that chain inverts and a BUFx4 where it does not,
# and the old chain keeps only the divider's logic loads.
set divider_cells {}
set divider_nets {}
foreach mux {u_clocks.u_half_mux.u_mux u_clocks.u_bank_mux.u_mux} {
    replace_cell $mux $divider_cells_by_role(mux)
    set mux_input [[$block findInst $mux] findITerm A1]

    # Walk back to the divider register, counting inversions
    set net [$mux_input getNet]
    set inverted 0
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            flow_fail "$mux: no register drives [$net getName]"
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            break
        }
        set master_name [[$inst getMaster] getName]
        if {[string match INV* $master_name]} {
            incr inverted
        } elseif {![string match BUF* $master_name]} {
            flow_fail "$mux: $master_name [$inst getName] stands between the divider and the mux"
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    set divider $inst
    replace_cell [$divider getName] $divider_cells_by_role(register)

    # Drive the mux from the divider through one cell of the same polarity
    set master [expr {$inverted % 2 ? $divider_cells_by_role(inverter) : $divider_cells_by_role(buffer)}]
    set clock_cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$divider getName]_clock_driver]
    set clock_net [odb::dbNet_create $block [$divider getName]_clock]
    [$clock_cell findITerm A] connect $net
    [$clock_cell findITerm Y] connect $clock_net
    $mux_input disconnect
    $mux_input connect $clock_net
    $clock_cell setLocation {*}[$divider getLocation]
    $clock_cell setPlacementStatus PLACED
    puts "clock: [$divider getName] drives $mux through $master, [llength $chain] cells and $inverted inversions before"

    # Remove the cells of the old chain that now drive nothing
    foreach inst [lreverse $chain] {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Take the divider's other loads off the clock path
    # The divider's own logic and its scan neighbour stay behind a small buffer, so the output
    # wire and those gates do not slow the divided clock.
    set other_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_cell} {
            lappend other_loads [sta::db_to_sta_pin $iterm]
        }
    }
    if {[llength $other_loads] > 0} {
        insert_buffer -net [$net getName] -load_pins $other_loads -buffer_cell $delay_buffer \
            -buffer_name [$divider getName]_logic_driver -net_name [$divider getName]_logic
    }

    # Buffer the mux output to its port
    # The port keeps its net, and so its name, for the netlist and the parasitics alike.
    set mux_output [[$block findInst $mux] findITerm Y]
    set port_net [$mux_output getNet]
    set port [lindex [$port_net getBTerms] 0]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_cells_by_role(port)] [$port getName]_buffer]
    set mux_net [odb::dbNet_create $block [$port getName]_mux]
    $mux_output disconnect
    $mux_output connect $mux_net
    [$port_buffer findITerm A] connect $mux_net
    [$port_buffer findITerm Y] connect $port_net
    $port_buffer setLocation {*}[$divider getLocation]
    $port_buffer setPlacementStatus PLACED

    lappend divider_cells $mux [$clock_cell getName] [$divider getName] [$port_buffer getName]
    lappend divider_nets $mux_net $clock_net $port_net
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
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size \
    {*}$tree_options
attach_macro_clocks $detached

# Stitch the chains again by clock leaf
set ::env(SCAN_CHAINS) {0 1 2 3}
set ::env(SCAN_ORDER) leaf
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Clock the dividers from the root of the clk_core tree
# Their outputs start the divided clocks, which must trail clk_core by the insertion targets'
# offset only, so the dividers take the earliest edge in the partition.
# One buffer at the pin drives both, so they still have a tree of their own.
set root_net [[$block findBTerm clk_core] getNet]
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_cells_by_role(clock)] divider_clock_buffer]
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
save_hold_buffers $out/hold_alone.txt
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
