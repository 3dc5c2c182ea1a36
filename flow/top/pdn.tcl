# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6 in the column and channels, M7 across the die
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
    -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 \
    -pitch $m7_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts at 0.078 um
# The default via arrays put V6 cuts closer than the kit's spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Tie the partitions' M6 supply pins to the M7 straps
# The halo keeps the column's and channels' straps 0.2 um clear of a partition. Without it an
# M6 strap ran 0.052 um below the edge of ports 0 and 1, inside the wide-metal spacing to the
# partition's M6 obstruction.
define_pdn_grid -name partitions -macro -cells $port_top -grid_over_boundary -halo 0.2
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Cross the memories' M4 supply bars with closer M5 straps
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $port_top} {
        lappend memory_masters [$master getName]
    }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memory_masters] -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
