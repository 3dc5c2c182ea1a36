# Partition placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the floorplan
read_db $::env(IN_DIR)/$port_top.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl

# Price clock wires as M5, where the tree will run
# The platform's clock value has about three times the resistance of M5.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $port_layers -] -clock $clock_layers_low-[lindex $port_layers 1]
set_global_routing_layer_adjustment [join $port_layers -] $routing_adjustment

# Place once for wire length, to order the scan chains
global_placement -density $port_density -random_seed $placement_seed
set ::env(SCAN_CHAINS) {0 1 2 3}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Place again for timing and routability, repair and check
place_and_check $out $port_density

# Save the stage and the partition's abstract
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
write_abstract_lef -bloat_occupied_layers $out/$port_top.lef
write_timing_model -library_name ${port_top}_slow $out/${port_top}_slow.lib
