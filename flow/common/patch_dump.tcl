# Connectivity dump for a functional patch

source $::env(FLOW_DIR)/settings.tcl

# Load a netlist on the views, or a layout
if {[info exists ::env(NETLIST)]} {
    source $::env(FLOW_DIR)/common/libraries.tcl
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(LAYOUT)
}
set block [ord::get_db_block]

# Write cells, pins and ports, one a line
# Lines are tab separated: I name master type x y status, P cell pin direction net, B port direction net.
set file [open $::env(DUMP_OUT) w]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set location [$inst getLocation]
    puts $file [join [list I [$inst getName] [$master getName] [$master getType] \
        [lindex $location 0] [lindex $location 1] [$inst getPlacementStatus]] "\t"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        puts $file [join [list P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
            [$net getName] [$net getSigType]] "\t"]
    }
    incr cells
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $file [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
    }
}
close $file
puts "patch_dump: $cells cells of [$block getName] written to $::env(DUMP_OUT)"
