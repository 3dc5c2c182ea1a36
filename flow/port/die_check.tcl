# Partition timing in the die

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl
set corner [lindex $corners 0]

# Load the final layout and its parasitics with one corner
read_db $out/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $out/$port_top.spef

# Report with the loop's latency of this corner
model_divider_loop
skip_port_hold
report_corner_slack "final, in the die"
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_die_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_die_$corner.rpt
