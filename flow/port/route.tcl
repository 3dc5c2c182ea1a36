# Partition routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/hold_report.tcl
source $::env(FLOW_DIR)/common/routing.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the clock tree
read_db $::env(IN_DIR)/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
set_routing_layers -signal [join $port_layers -] -clock $clock_layers_low-[lindex $port_layers 1]
set_global_routing_layer_adjustment [join $port_layers -] $routing_adjustment
source_hook repair

# Route globally for the wire parasitics
route_globally $out congestion_first
estimate_parasitics -global_routing
report_partition_views "global route"

# Repair on the global routes
repair_design
repair_partition_views
save_hold_buffers $out/hold_alone.txt
detailed_placement
global_connect
check_placement

# Route globally again and stop on overflow
stop_on_overflow $out [route_globally $out congestion]
estimate_parasitics -global_routing
report_partition_views "repaired global route"

# Save the global routing stage for the repairs in the die
write_db $out/$port_top.odb
