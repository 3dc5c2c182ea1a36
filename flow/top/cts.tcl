# Top clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the placement
read_db $::env(IN_DIR)/$noc_top.odb
set block [ord::get_db_block]
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
prepare_repair $noc_layers

# Build the trees with the memories off them
# The partitions' clock pins stay on the tree, which reads their inner insertion delay from
# their timing views and so gives near and far partitions the same arrival at their registers.
set detached [detach_macro_clocks]
set tree_options {}
source_hook tree
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$tree_options
attach_macro_clocks $detached

# Stitch the chains again by clock leaf
set ::env(SCAN_CHAINS) {32 33}
set ::env(SCAN_ORDER) leaf
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Clock the top's divider as the partitions clock theirs
# Each partition clocks its dividers through one buffer at its clk_core pin. The top's divider
# takes a buffer on the net that reaches the nearest partition's clk_core pin, and the same
# super-low Vt cells on its path, so that the seventeen divider outputs leave together.
set block [ord::get_db_block]
set divider ""
foreach inst [$block getInsts] {
    if {[string match u_clocks.half_divider* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set divider $inst
    }
}
if {$divider eq ""} {
    flow_fail "no top divider register found"
}
lassign [[$divider findITerm CLK] getAvgXY] found x y
set nearest ""
set nearest_distance 1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_top} {
        continue
    }
    set pin [$inst findITerm clk_core]
    lassign [$pin getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $nearest_distance} {
        set nearest $pin
        set nearest_distance $distance
    }
}
replace_cell [$divider getName] $divider_cells_by_role(register)
replace_cell u_clocks.u_half_buffer.u_buffer $divider_cells_by_role(buffer)
replace_cell u_clocks.u_half_mux.u_mux $divider_cells_by_role(mux)
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_cells_by_role(clock)] divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect [$nearest getNet]
[$divider_buffer findITerm Y] connect $divider_net
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $divider_net
$divider_buffer setLocation {*}[$divider getLocation]
$divider_buffer setPlacementStatus PLACED
set_dont_touch [get_cells [list [$divider getName] divider_clock_buffer u_clocks.u_half_buffer.u_buffer]]
set_dont_touch [get_nets divider_clock]
puts [format "clock: %s clocked from the net of %s/clk_core, %.1f um away" [$divider getName] \
    [[$nearest getInst] getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Delay the top's divided tree to its offset behind clk_core
# The insertion targets put divided-clock leaves 119 ps behind clk_core leaves, at the top as in
# the partitions, so delay buffers go on the divided clock where it leaves its mux.
set mux_net [[[$block findInst u_clocks.u_half_mux.u_mux] findITerm Y] getNet]
set added 0
set offset [expr {[mean_register_latency clk_half] - [mean_register_latency clk_core]}]
while {$offset < $divided_clock_offset - 8 && $added < 16} {
    lassign [[[$block findInst u_clocks.u_half_mux.u_mux] findITerm Y] getAvgXY] found mx my
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [$mux_net getName] -buffer_cell $delay_buffer -buffer_name clk_half_delay \
        -net_name clk_half_delayed -location [list [expr {$mx / double($dbu)}] [expr {$my / double($dbu) + 1.0}]]
    estimate_parasitics -placement
    incr added
    set offset [expr {[mean_register_latency clk_half] - [mean_register_latency clk_core]}]
}
puts [format "clock: clk_half trails clk_core by %.1f ps at the top, %d delay buffers" $offset $added]
set_dont_touch [get_cells u_clocks.u_half_mux.u_mux]
detailed_placement
estimate_parasitics -placement
report_clock_figures $out tree
report_partition_clocks $out tree

# Repair setup and hold at both corners
report_corner_slack tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
save_hold_buffers $out/hold_top.txt
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# Report the stage
report_corner_slack "clock tree"
report_clock_figures $out "clock tree"
report_partition_clocks $out "clock tree"
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.rpt
report_utilization
report_placement $out

# Save the stage
write_db $out/$noc_top.odb
write_def $out/$noc_top.def
write_verilog $out/$noc_top.v
