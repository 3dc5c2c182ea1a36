# Top routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the clock tree
read_db $::env(IN_DIR)/$noc_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $noc_layers

# Buffer the ports of the top's own logic
buffer_bare_ports

# Route globally for the wire parasitics
route_globally $out congestion_first
estimate_parasitics -global_routing
report_corner_slack "global route"

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Pad the AXI4-Lite inputs for scan shift
# They enter clk_half registers, which the insertion targets put about 119 ps behind the
# clk_core registers. In shift mode one scan clock times them from the mean arrival over the
# top's registers, so they are repaired with that offset as more margin, in a pass that leaves
# every other path out. The exceptions stay in this session only.
set half_offset [expr {[mean_register_latency clk_half] - [mean_register_latency clk_core]}]
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -from [lmap port [all_inputs -no_clocks] {expr {[string match axi_* [get_name $port]] ? [continue] : $port}}]
repair_timing -hold -hold_margin [expr {$hold_margin + max(0.0, $half_offset)}]
puts [format "route: AXI4-Lite inputs repaired with %.1f ps more hold margin" [expr {max(0.0, $half_offset)}]]
save_hold_buffers $out/hold_top.txt
detailed_placement
global_connect
check_placement

# Route globally again and stop on overflow
stop_on_overflow $out [route_globally $out congestion]
estimate_parasitics -global_routing
report_corner_slack "repaired global route"

# Fill the rows and route in detail
fill_rows
route_in_detail $out [lindex $noc_layers 0] [lindex $noc_layers 1]

# Save the stage
write_db $out/$noc_top.odb
write_def $out/$noc_top.def
write_verilog $out/$noc_top.v
