# Partition routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the clock tree
read_db $::env(IN_DIR)/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $port_layers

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
