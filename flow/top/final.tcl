# Top final

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the routed layout
read_db $::env(IN_DIR)/$noc_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl

# Save the layout, check the routing and read the parasitics
save_and_extract $out $noc_top

# Report the routed top
report_corner_slack final
report_clock_figures $out final
report_register_spread final
report_partition_clocks $out final
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.rpt
report_utilization
report_placement $out

# Count the hold buffers by class and by the repair that added them
# A patched layout keeps the repair sessions of the layout that it started from.
set session_dir [expr {[info exists ::env(SESSION_DIR)] ? $::env(SESSION_DIR) : [file dirname $::env(IN_DIR)]}]
set session_files {}
foreach stage {cts route} {
    foreach session {hold_top} {
        lappend session_files $session_dir/$stage/$session.txt
    }
}
report_hold_classes $out $session_files

# Report setup with the scan enable held at 0, as sign-off's functional mode has it
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "final, scan_en at 0"
report_checks -path_delay max -group_path_count 20 -format end > $out/functional_endpoints.rpt
