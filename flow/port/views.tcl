# Partition timing view and abstract

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)
set corner [lindex $corners 0]

# Load the final layout with one corner
read_db $::env(IN_DIR)/$port_top.odb
set ::clock_tree_built 1
set ::writing_views 1

# Read the constraints without driving cells
# The timing view would count a driving cell into every arc, so the view's constraints leave
# the lines out.
set file [open $::env(SDC)]
set lines {}
foreach line [split [read $file] \n] {
    if {![string match *set_driving_cell* $line]} {
        lappend lines $line
    }
}
close $file
set view_sdc $out/${port_top}_$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
read_constraints $view_sdc
read_spef $::env(IN_DIR)/$port_top.spef

# Write the view of this corner
write_timing_model -library_name ${port_top}_$corner -corner $corner $out/${port_top}_$corner.lib
puts "views: ${port_top}_$corner.lib written"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$port_top.lef
    puts "views: $port_top.lef written"
}
