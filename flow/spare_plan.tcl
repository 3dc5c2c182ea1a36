# Spare plan

# Spare cells, as the floorplan document's spare plan derives them
# Each group holds its level's mix below and a tie cell that holds every input of the group low.
# Groups stand on a lattice of the level's pitch, and on a second lattice between its points
# wherever at least the given number of the units' registers lie within the pitch's square around
# it. The partition's threshold is above any square's count, because its utilization leaves no
# room for offset groups.
set spare_prefix spare_
set spare_tie_master TIELOx1_ASAP7_75t_R
set port_spare_group {INVx2 1 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 XOR2x1 1
    AO22x1 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
set noc_spare_group {INVx2 2 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1
    AO22x1 1 SDFHx1 2 TIEHIx1 1 TIELOx1 1}
set spare_flop_clock gate
set spare_clock_gate_master ICGx1_ASAP7_75t_R
set spare_clock_rounds 3

# Joined clock nets at TT stay 5 ps under sign-off's clock-pin slew limit of 60 ps
set spare_clock_corner typical
set spare_clock_slew_limit 55.0
set spare_clearance 4.0
set spare_used_cells 20
set spare_row_span 5.0
set port_spare_pitch 36.0
set port_spare_dense_registers 100000
set port_spare_units {
    gearbox {u_gearbox.*}
    credit {u_route.credit_level* u_route.tokens_applied* u_route.excess_count*}
    tags {u_route.u_table.* u_route.g_tag*}
    offers {u_route.offer_* u_route.u_offer_arbiter.* u_route.completion_offered*}
    ring {u_ring.*}
}
set port_spare_utilization_cap 57.0
set port_spare_groups 10
set port_spare_reach 46.0
set port_spare_clock_candidates 1000
set port_spare_clock_reach 15.0
set noc_spare_pitch 33.0
set noc_spare_dense_registers 70
set noc_spare_groups 20
set noc_spare_reach 35.0
set noc_spare_clock_candidates 6
set noc_spare_clock_reach 10.0
set noc_spare_units {
    allocator {u_alloc.*}
    ring {u_ring.*}
    mailbox {u_mailbox.*}
    axi {u_axi.*}
}
