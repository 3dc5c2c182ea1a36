# Stage setup after placement

foreach script {checks reports hooks corners clocks hold_report routing} {
    source $::env(FLOW_DIR)/common/$script.tcl
}
set_thread_count $thread_count
set out $::env(OUT_DIR)

# Set the cells and layers that repair may use
proc prepare_repair {layers} {
    global dont_use_cells hold_delay_cells clock_layers_low routing_adjustment
    set_dont_use $dont_use_cells
    unset_dont_use $hold_delay_cells
    set_routing_layers -signal [join $layers -] -clock $clock_layers_low-[lindex $layers 1]
    set_global_routing_layer_adjustment [join $layers -] $routing_adjustment
    source_hook repair
}
