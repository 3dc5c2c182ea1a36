# Partition timing ECO on the routed layout

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

# Load the routed layout
read_db $::env(IN_DIR)/$port_top.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $port_layers

# Time the routed wires at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner $corners {
    read_spef -corner $corner $out/routed.spef
}
report_corner_slack "eco, before"

# Note every cell and its master before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the routed wires
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Pad the bank inputs for the die
# In the die a bank register's clock comes through the top's tree, a divider and the loop,
# about 650 ps at SS against 230 ps here, and a port's budget counts from a reference that
# takes the early derate of that path where the register takes the late one. Flat timing read
# these inputs up to 17 ps worse at FF than the partition alone, so they are repaired with more
# margin in a pass that leaves every other path out.
set bank_inputs [get_ports {bank_rx_valid* bank_rx_data* bank_tx_ready*}]
set other_inputs [lmap port [all_inputs -no_clocks] {expr {[lsearch -exact $bank_inputs $port] < 0 ? $port : [continue]}}]
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin [expr {$hold_margin + $bank_input_hold_margin}]
save_hold_buffers $out/hold_eco.txt

# Move only the new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement
puts "eco: [llength $changed] cells new or resized"

# Drop the wires of every net that a changed cell touches
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"

# Route the changed nets and fill again
global_route -end_incremental
fill_rows
route_in_detail $out [lindex $port_layers 0] [lindex $port_layers 1]

# Save the stage
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
