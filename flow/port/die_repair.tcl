# Partition repair in the die

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corner [lindex $corners 0]

# Load the stage with one corner
read_db $out/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $port_layers
estimate_parasitics -placement

# Repair with the loop's latency of this corner
model_divider_loop
skip_port_hold
report_corner_slack "die repair, before"
if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin
save_hold_buffers $out/hold_die_$corner.txt
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_corner_slack "die repair, after"
clear_divider_loop
report_corner_slack "die repair, alone without port hold"

# Save the stage again
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
