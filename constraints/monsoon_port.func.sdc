# Port partition, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clocks, looped back at the top
# The dividers drive clk_half_o and clk_bank_o, and the top returns them on the _i ports, so the
# divided clocks are generated clocks of clk_core there, as seen from the top.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_ports clk_half_i]
create_generated_clock -name clk_bank -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [get_ports clk_bank_i]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_bank]
set_clock_uncertainty -hold 10 [get_clocks clk_bank]

# Functional mode
# Scan mode selects the divided clocks in the bypass muxes.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable
# Sign-off's functional mode sets scan_enable to 0, the enable's value in that mode. The layout
# flow leaves the enable free, because repair skips a net held by case analysis and would not
# buffer its fanout to every register.
if {[info exists ::scan_enable]} {
    set_case_analysis $::scan_enable [get_ports scan_en]
} else {
    # Give the free enable four core cycles
    # It changes only between shift and capture, at clk_scan's 10 ns period, and is held at 0 in
    # functional operation, so a one-cycle check would only buy buffers for a path that never
    # switches at speed. The hold check stays on its own edge.
    set_multicycle_path -setup -start 4 -from [get_ports scan_en]
    set_multicycle_path -hold -start 3 -from [get_ports scan_en]
}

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
# The divided clocks carry their later insertion target, so that the offset to clk_core is seen
# before the tree exists. After the tree all clocks are propagated, and the divided clocks
# start at their _i ports.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 595 [get_clocks clk_core]
    set_clock_latency 714 [get_clocks {clk_half clk_bank}]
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

# Crossbar and allocator
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 650 [get_ports {xbar_gnt_* xbar_in_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {xbar_gnt_* xbar_in_*}]
set_output_delay {*}$core_outside -max 650 [get_ports {xbar_req_* xbar_out_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {xbar_req_* xbar_out_*}]

# Resets and scan
set_input_delay {*}$core_outside -max 650 [get_ports sync_*]
set_input_delay {*}$core_outside -min 0 [get_ports sync_*]
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Port number
# It is tied at the top, so no edge ever reaches it. A tie gives a budget of 0, and 1 ps is the
# least that still keeps its paths timed.
set_input_delay {*}$core_outside -max 1 [get_ports port_id*]
set_input_delay {*}$core_outside -min 0 [get_ports port_id*]

# Divider outputs
# These carry clocks but are timed as data from clk_core, which bounds the divider path and
# gives the partition's timing view its arcs to clk_half_o and clk_bank_o.
set_output_delay {*}$core_outside -max 500 [get_ports {clk_half_o clk_bank_o}]
set_output_delay {*}$core_outside -min 500 [get_ports {clk_half_o clk_bank_o}]

# Ring
set half_outside [at_mean_arrival clk_half]
set_input_delay {*}$half_outside -max 1300 [get_ports ring_in*]
set_input_delay {*}$half_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$half_outside -max 1400 [get_ports ring_out*]
set_output_delay {*}$half_outside -min 0 [get_ports ring_out*]

# Bank links
set bank_outside [at_mean_arrival clk_bank]
set_input_delay {*}$bank_outside -max 1700 [get_ports {bank_rx_valid* bank_rx_data* bank_tx_ready*}]
set_input_delay {*}$bank_outside -min 0 [get_ports {bank_rx_valid* bank_rx_data* bank_tx_ready*}]
set_output_delay {*}$bank_outside -max 1700 [get_ports {bank_rx_ready* bank_rx_admit* bank_tx_valid* bank_tx_data*}]
set_output_delay {*}$bank_outside -min 0 [get_ports {bank_rx_ready* bank_rx_admit* bank_tx_valid* bank_tx_data*}]
