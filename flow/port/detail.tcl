# Partition detailed routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the repaired global routing stage
read_db $out/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $port_layers

# Buffer the bare inputs
buffer_bare_ports 0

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
