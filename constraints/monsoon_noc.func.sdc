# Crossbar top, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Top divided clock
# It is created on the divider's clock buffer, not on the divider register, which would stop the
# tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins u_clocks.u_half_buffer.u_buffer/Y]

# Partition divided clocks
# Each partition's dividers leave on its _o pins and return on its _i pins, so the clocks are
# created on the _o pins, and its ring and bank-link pins are timed against its own clocks. They
# take their latency through the arc from clk_core to the _o pin in the partition's view.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name clk_half_p$port -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 2 [get_pins u_port$port/clk_half_o]
    create_generated_clock -name clk_bank_p$port -source [get_ports clk_core] -master_clock clk_core \
        -divide_by 4 [get_pins u_port$port/clk_bank_o]
}

set_clock_uncertainty -setup 60 [get_clocks clk_half*]
set_clock_uncertainty -hold 10 [get_clocks clk_half*]
set_clock_uncertainty -setup 120 [get_clocks clk_bank*]
set_clock_uncertainty -hold 10 [get_clocks clk_bank*]

# Latency before the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 595 [get_clocks clk_core]
    set_clock_latency 714 [get_clocks {clk_half* clk_bank*}]
    set_clock_transition 30 [all_clocks]
}

# Functional mode
# Scan mode selects clk_core in the clock mux and the divided clocks in every bypass mux.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable
# Sign-off's functional mode sets scan_enable to 0, the enable's value in that mode. The layout
# flow leaves the enable free, because repair skips a net held by case analysis and would not
# buffer its fanout to the partitions.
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories more
# Their views are typical only.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

# AXI4-Lite and interrupt
set half_outside [at_mean_arrival clk_half]
set_input_delay {*}$half_outside -max 1000 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$half_outside -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$half_outside -max 1100 [get_ports {axi_* irq} -filter "direction == output"]
set_output_delay {*}$half_outside -min 0 [get_ports {axi_* irq} -filter "direction == output"]

# Bank links
# Every register on a partition's clk_bank is inside its block, where no mean arrival is measured,
# so the budgets count from the clock's latency at the partition's clk_bank_o pin. A reference
# pin at clk_bank_i would lose the common path's credit and gains only the top's clock buffer.
for {set port 0} {$port < 8} {incr port} {
    set bank_outside [at_mean_arrival clk_bank_p$port]
    set inputs [get_ports "bank${port}_rx_valid* bank${port}_rx_data* bank${port}_tx_ready*"]
    set outputs [get_ports "bank${port}_rx_ready* bank${port}_rx_admit* bank${port}_tx_valid* bank${port}_tx_data*"]
    set_input_delay {*}$bank_outside -max 1600 $inputs
    set_input_delay {*}$bank_outside -min 0 $inputs
    set_output_delay {*}$bank_outside -max 1600 $outputs
    set_output_delay {*}$bank_outside -min 0 $outputs
}

# Align and scan
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 500 [get_ports align]
set_input_delay {*}$core_outside -min 0 [get_ports align]
set_input_delay {*}$core_outside -max 200 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 200 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Reset pins
# They may assert at any time and enter two-register synchronizers, so they are bounded from the
# pin and left without a hold check.
set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n rst_bank_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_bank_n rst_axi_n}]
