# Top clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/hold_report.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the placement
read_db $::env(IN_DIR)/$noc_top.odb
set block [ord::get_db_block]
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
set_routing_layers -signal [join $noc_layers -] -clock $clock_layers_low-[lindex $noc_layers 1]
set_global_routing_layer_adjustment [join $noc_layers -] $routing_adjustment
source_hook repair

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

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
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
