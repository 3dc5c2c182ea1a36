# Port partition, scan shift

set_units -time ps -capacitance fF

# Scan clock
# In shift the top sends clk_scan to clk_core, and the bypass muxes return it on the divided
# clock ports, so one clock enters on all three.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_half_i clk_bank_i}]
set_clock_uncertainty -setup 120 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Shift mode
# Scan mode bypasses the dividers, and the scan enable selects the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# Clock ports go undriven while the timing views are written, because write_timing_model would add
# their driving cell to every arc.
if {[info exists ::writing_views] && $::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Latency before the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 595 [get_clocks clk_scan]
    set_clock_transition 30 [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files more
# Their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# Scan chains
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports
# Shift does not use them, but they keep the scan clock's budget, so that every path is timed.
set functional_inputs [get_ports {sync_* port_id* xbar_gnt_* xbar_in_* ring_in* bank_rx_valid* bank_rx_data* bank_tx_ready*}]
set functional_outputs [get_ports {xbar_req_* xbar_out_* ring_out* bank_rx_ready* bank_rx_admit* bank_tx_valid* bank_tx_data*}]
set_input_delay {*}$scan_outside -max 5000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 5000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Bypass outputs
# They carry the scan clock itself, so a falling edge leaves half a period after the rising one
# and is captured by the next rising edge. Each edge gets its own maximum, so that both leave
# within 470 ps of the clock's edge, as in functional mode.
set_output_delay {*}$scan_outside -rise -max 9410 [get_ports {clk_half_o clk_bank_o}]
set_output_delay {*}$scan_outside -fall -max 4410 [get_ports {clk_half_o clk_bank_o}]
set_output_delay {*}$scan_outside -min 500 [get_ports {clk_half_o clk_bank_o}]
