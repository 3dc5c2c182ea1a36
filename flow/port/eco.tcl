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
set before [cell_masters]

# Repair on the routed wires
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Repair setup in the die on the routed wires
# The die repairs before detailed routing judge the loop on placement wires, and the hold cells
# that the partition alone puts on the crossings from the divided clocks lengthen the same paths
# in the die, where those clocks arrive through the loop. The loop takes the slow corner's
# latency, which only makes the fast corner's setup earlier or later by the loop's spread.
model_divider_loop
report_corner_slack "eco, in the die before"
repair_timing -setup -setup_margin $die_setup_margin -skip_buffer_removal -skip_last_gasp
report_corner_slack "eco, in the die after"
clear_divider_loop

# Pad the bank inputs for the die
# In the die a bank register's clock comes through the top's tree, a divider and the loop,
# about 650 ps at SS against 230 ps here, and a port's budget counts from a reference that
# takes the early derate of that path where the register takes the late one. Flat timing read
# these inputs up to 27 ps worse at FF than the partition alone, so they are repaired with more
# margin in a pass that leaves every other path out.
set bank_inputs [get_ports {bank_rx_valid* bank_rx_data* bank_tx_ready*}]
set other_inputs [lmap port [all_inputs -no_clocks] {expr {[lsearch -exact $bank_inputs $port] < 0 ? $port : [continue]}}]
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin [expr {$hold_margin + $bank_input_hold_margin}]
save_hold_buffers $out/hold_eco.txt

# Move only the new and resized cells
set changed [place_changed_cells $before]
puts "eco: [llength $changed] cells new or resized"

# Route the changed nets and fill again
route_again $out [cell_nets $changed] $port_layers

# Save the stage
write_db $out/$port_top.odb
write_def $out/$port_top.def
write_verilog $out/$port_top.v
