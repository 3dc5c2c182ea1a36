# Partition final

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/hold_report.tcl
source $::env(FLOW_DIR)/common/routing.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the routed layout
read_db $::env(IN_DIR)/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl

# Save the layout before extraction, which drops the router's patches
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog -remove_cells [concat $tap_master [physical_cells]] $out/$port_top.v

# Check the routing once more
check_routing $out

# Extract and read the parasitics at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$port_top.spef
foreach corner $corners {
    read_spef -corner $corner $out/$port_top.spef
}

# Report the routed partition
report_partition_views final
report_clock_figures $out final
report_register_spread final
foreach {clock output} {clk_half clk_half_o clk_bank clk_bank_o} {
    puts [format "clock: %s trails clk_core by %.1f ps in the die" $clock [divided_clock_offset $clock $output]]
}
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.rpt
report_utilization
report_placement $out

# Count the hold buffers by class and by the repair that added them
set session_files {}
foreach stage {cts route} {
    foreach session {hold_alone hold_die_slow hold_die_fast} {
        lappend session_files [file dirname $::env(IN_DIR)]/$stage/$session.txt
    }
}
lappend session_files [file dirname $::env(IN_DIR)]/eco/hold_eco.txt
report_hold_classes $out $session_files 1

# Report setup with the scan enable held at 0, as sign-off's functional mode has it
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "final, scan_en at 0"
report_checks -path_delay max -group_path_count 20 -format end > $out/functional_endpoints.rpt
