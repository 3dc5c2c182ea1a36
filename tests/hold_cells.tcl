# Hold buffer classes of a routed partition

source $::env(FLOW_DIR)/settings.tcl
foreach name {IN_DIR SESSION_DIR HOLD_OUT SDC MACROS} {
    if {![info exists ::env($name)]} {
        puts "hold_cells: FAIL, $name is not set"
        exit 1
    }
}
set session_files {}
foreach stage {cts route} {
    foreach session {hold_alone hold_die_slow hold_die_fast} {
        lappend session_files $::env(SESSION_DIR)/$stage/$session.txt
    }
}
lappend session_files $::env(SESSION_DIR)/eco/hold_eco.txt
foreach file [concat $::env(IN_DIR)/$port_top.odb $::env(IN_DIR)/$port_top.spef $session_files] {
    if {![file readable $file]} {
        puts "hold_cells: FAIL, $file is missing"
        exit 1
    }
}
set ::env(OUT_DIR) $::env(HOLD_OUT)
file mkdir $::env(HOLD_OUT)
source $::env(FLOW_DIR)/common/stage.tcl

# Load the routed layout and its parasitics
puts "hold_cells: reading $::env(IN_DIR)/$port_top.odb"
read_db $::env(IN_DIR)/$port_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(IN_DIR)/$port_top.spef
}

# Class every hold buffer by path and session
puts "hold_cells: classing hold buffers into $out"
report_hold_classes $out $session_files 1
if {![file exists $out/hold_cells.csv]} {
    puts "hold_cells: FAIL, no hold_cells.csv written"
    exit 1
}
puts "hold_cells: done"
