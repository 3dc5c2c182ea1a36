# Clock crossings of the die

source $::env(FLOW_DIR)/settings.tcl
source tests/die_constraints.tcl

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "crossings: FAIL, $name is not set"
        exit 1
    }
    if {[string match *NETLIST $name] && ![file readable $::env($name)]} {
        puts "crossings: FAIL, $name names a missing file ($::env($name))"
        exit 1
    }
    return $::env($name)
}

set output [require CROSSINGS_OUTPUT]
set partitions {0 1 2 3 4 5 6 7}

# Read cells and macros
foreach tag {RVT LVT SLVT} {
    foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*]] {
        read_liberty $liberty
    }
}
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Link the die
read_verilog [require CROSSINGS_PORT_NETLIST]
read_verilog [require CROSSINGS_TOP_NETLIST]
link_design -hier $noc_top
foreach port $partitions {
    if {[llength [get_cells -quiet u_port$port/*]] == 0} {
        puts "crossings: FAIL, u_port$port was not linked to the partition netlist"
        exit 1
    }
}

# Read the constraints with the partition clocks on the divider pins
set ::clock_tree_built 0
set ::scan_enable 0
set message [read_die_constraints constraints/monsoon_noc.func.sdc]
if {$message ne ""} {
    puts "crossings: FAIL, the constraints could not be read: $message"
    exit 1
}

# List every register pin on a divided clock that a clk_core register reaches
# Ports are left out, because their budgets belong to the pin windows.
set capture_clocks [get_clocks {clk_half* clk_bank*}]
set ends [find_timing_paths -from [get_clocks clk_core] -to $capture_clocks -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]

# Name one source of each pin, a register outside the reset synchronizers where there is one
set sources [dict create]
set order {}
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        continue
    }
    set source [get_full_name [get_property $end startpoint]]
    if {![dict exists $sources $name]} {
        lappend order $name
        dict set sources $name [list $source [get_name [get_property $end endpoint_clock]]]
    } elseif {[regexp {(^|/)u_clocks\.} [lindex [dict get $sources $name] 0]] && ![regexp {(^|/)u_clocks\.} $source]} {
        dict set sources $name [list $source [lindex [dict get $sources $name] 1]]
    }
}
set file [open $output w]
set count 0
foreach name $order {
    lassign [dict get $sources $name] source clock
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_name [get_lib_cells -of_objects $cell]]
    puts $file [join [list [get_full_name $cell] [lindex [split $name /] end] $master $clock $source] \t]
    incr count
}
close $file
if {$count == 0} {
    puts "crossings: FAIL, no path from clk_core to a divided clock was found"
    exit 1
}
puts "crossings: $count register pins on clk_half or clk_bank with clk_core in their fan-in, in $output"
exit 0
