# Top placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Load the floorplan
read_db $::env(IN_DIR)/$noc_top.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl

# Price clock wires as M5, where the tree will run
# The platform's clock value has about three times the resistance of M5.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $noc_layers -] -clock $clock_layers_low-[lindex $noc_layers 1]
set_global_routing_layer_adjustment [join $noc_layers -] $routing_adjustment

# Keep short port-to-partition wires unbuffered
# A bank link pin stands straight across from its partition pin, and a buffer would pull the
# wire sideways into the narrow strip along the die edge. Longer wires, such as the scan
# outputs to the notch, stay free for repair.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set straight 0
set long 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set only_partitions 1
    set box [$bterm getBBox]
    set xs [list [$box xCenter]]
    set ys [list [$box yCenter]]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $port_top} {
            set only_partitions 0
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
        + max(0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$only_partitions && $span <= $straight_wire_span} {
        $net setDoNotTouch 1
        incr straight
    } elseif {$only_partitions} {
        incr long
    }
}
puts "place: $straight port wires kept straight to their partitions, $long longer ones left to repair"

# Place once for wire length, to order the scan chains
global_placement -density $noc_density -random_seed $placement_seed
set ::env(SCAN_CHAINS) {32 33}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Place again for timing and routability, repair and check
place_and_check $out $noc_density

# Save the stage
write_db $out/$noc_top.odb
write_def $out/$noc_top.def
write_verilog $out/$noc_top.v
