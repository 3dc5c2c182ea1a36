# Partition final

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the routed layout
read_db $::env(IN_DIR)/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl

# Save the layout, check the routing and read the parasitics
save_and_extract $out $port_top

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
# A patched layout keeps the repair sessions of the layout that it started from.
set session_dir [expr {[info exists ::env(SESSION_DIR)] ? $::env(SESSION_DIR) : [file dirname $::env(IN_DIR)]}]
set session_files {}
foreach stage {cts route} {
    foreach session {hold_alone hold_die_slow hold_die_fast} {
        lappend session_files $session_dir/$stage/$session.txt
    }
}
lappend session_files $session_dir/eco/hold_eco.txt
report_hold_classes $out $session_files 1

# Report setup with the scan enable held at 0, as sign-off's functional mode has it
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "final, scan_en at 0"
report_checks -path_delay max -group_path_count 20 -format end > $out/functional_endpoints.rpt
