# Crossbar top, scan shift

set_units -time ps -capacitance fF

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 120 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Partition returned clocks
# The partitions' bypass muxes return clk_scan on their _o pins, but their timing views carry
# only the divider arc there, through which no clock passes, so the returned clocks are created
# on those pins as copies of clk_scan.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name clk_scan_half_p$port -source [get_ports clk_scan] \
        -master_clock clk_scan -divide_by 1 [get_pins u_port$port/clk_half_o]
    create_generated_clock -name clk_scan_bank_p$port -source [get_ports clk_scan] \
        -master_clock clk_scan -divide_by 1 [get_pins u_port$port/clk_bank_o]
}
set_clock_uncertainty -setup 120 [get_clocks clk_scan_*]
set_clock_uncertainty -hold 10 [get_clocks clk_scan_*]

# Latency before the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 595 [get_clocks clk_scan*]
    set_clock_transition 30 [all_clocks]
}

# Shift mode
# Scan mode sends clk_scan through the clock mux and every bypass mux, and the scan enable
# selects the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports
# Shift does not use them, but they keep the scan clock's budget, so that every path is timed.
set functional_inputs [get_ports {align axi_* bank*} -filter "direction == input"]
set functional_outputs [get_ports {axi_* irq bank*} -filter "direction == output"]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Reset pins
# They may assert at any time and enter two-register synchronizers, so they are bounded from the
# pin and left without a hold check.
set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n rst_bank_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_bank_n rst_axi_n}]
