# Partition detailed routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/routing.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the repaired global routing stage
read_db $out/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $port_layers -] -clock $clock_layers_low-[lindex $port_layers 1]
set_global_routing_layer_adjustment [join $port_layers -] $routing_adjustment
source_hook repair

# Buffer the bare inputs
buffer_bare_inputs

# Route globally once more and stop on overflow
stop_on_overflow $out [route_globally $out congestion]
estimate_parasitics -global_routing
report_partition_views "detail start"

# Fill the rows and route in detail
fill_rows
route_in_detail $out [lindex $port_layers 0] [lindex $port_layers 1]

# Save the stage
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
