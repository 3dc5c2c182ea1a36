# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {R L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set buffer_master BUFx4_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R
set clock_registers {*half_divider* *bank_divider*}
set row_height 0.27

# Run
set thread_count 4
set placement_seed 1

# Floorplan, partition
set port_top monsoon_port
set port_utilization 0.54
set placement_growth 0.047
set port_core_margin 1.08
set port_macro_halo 2.0
set port_macro_gap 18.0
set port_corner_reach 25.0

# Floorplan, top
set noc_top monsoon_noc
set channel_width 12.0
set notch_wall_gap 3.24
set notch_wall_gap_least 2.7
set core_margin 1.08
set notch_width_share 0.30
set notch_height_share 0.35
set noc_macro_halo 2.0

# Pins
set straight_wire_span 40
set pin_horizontal_layer M4
set pin_vertical_layer M5

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# Routing layers
set port_layers {M2 M6}
set noc_layers {M2 M7}
set clock_layers_low M4

# Placement
set tap_distance 25
set port_density 0.62
set noc_density 0.60
set routing_adjustment 0.25

# Clock tree
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tree_skew_limit 40
set tree_cluster_size 48
set delay_buffer BUFx4_ASAP7_75t_R

# Divider path cells, in super-low Vt
# The loop from clk_core through a divider and the top back into the divided tree is what the
# partition standing alone cannot see, so every picosecond taken off it is hold delay saved on
# the crossings between clk_core and the divided clocks.
array set divider_cells_by_role {
    register SDFHx4_ASAP7_75t_SL
    inverter INVx4_ASAP7_75t_SL
    buffer BUFx4_ASAP7_75t_SL
    mux AO22x2_ASAP7_75t_SL
    port BUFx8_ASAP7_75t_SL
    clock BUFx4_ASAP7_75t_SL
}
set divided_clock_offset 119
set divider_loop_wire 10

# Timing repair
set setup_margin 10
set hold_margin 5
set bank_input_hold_margin 30

# Setup in the die after routing
# Flat timing across the die reads a few picoseconds off the partition's own model of the loop,
# so the routed repair in the die aims well above the 20 ps of setup that a release keeps flat.
set die_setup_margin 35

# Functional patch
# The changed registers' inputs are repaired with margin, so the patch leaves each level's
# worst setup where release 1.0 had it.
set patch_setup_margin 60

# Free the kit's delay cells for hold repair
# The platform bars them with its other small cells, but one of them gives the hold delay of
# several buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing and fill
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set detail_route_iterations 64
