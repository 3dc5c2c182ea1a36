# Delays of a routed level for simulation

source $::env(FLOW_DIR)/settings.tcl

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_sdf: FAIL, $name is not set"
        exit 1
    }
    if {[string match *NETLIST $name] || [string match *SPEF $name]} {
        if {![file readable $::env($name)]} {
            puts "write_sdf: FAIL, $name names a missing file ($::env($name))"
            exit 1
        }
    }
    return $::env($name)
}

set level [require SDF_LEVEL]
set corner [require SDF_CORNER]
set output [require SDF_OUTPUT]
set library_corner [dict get {slow SS fast FF} $corner]
puts "write_sdf: $level at the $corner corner"

# Read cells and macros at the corner
foreach tag {RVT LVT SLVT} {
    foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_${library_corner}_nldm_2*.lib*]] {
        read_liberty $liberty
    }
}
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Link the level, with the partition under every instance of the top
read_verilog [require SDF_PORT_NETLIST]
if {$level eq "port"} {
    link_design $port_top
    read_spef [require SDF_PORT_SPEF]
} elseif {$level eq "noc"} {
    read_verilog [require SDF_TOP_NETLIST]
    link_design -hier $noc_top
    read_spef [require SDF_TOP_SPEF]
    foreach port {0 1 2 3 4 5 6 7} {
        if {[llength [get_cells -quiet u_port$port/*]] == 0} {
            puts "write_sdf: FAIL, u_port$port was not linked to the partition netlist"
            exit 1
        }
        read_spef -path u_port$port [require SDF_PORT_SPEF]
    }
} else {
    puts "write_sdf: FAIL, SDF_LEVEL is port or noc, not $level"
    exit 1
}

# Count the drivers without parasitics
# Their delays are still written, from pin loads alone, so the count is reported and not judged.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "write_sdf: FAIL, the parasitic annotation report could not be read"
    exit 1
}
puts "write_sdf: $unannotated drivers without parasitics"

# Write the delays
write_sdf -no_timestamp -digits 4 $output
if {![file exists $output] || [file size $output] == 0} {
    puts "write_sdf: FAIL, no SDF written"
    exit 1
}
puts "write_sdf: wrote $output"
exit 0
