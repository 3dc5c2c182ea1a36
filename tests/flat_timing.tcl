# Flat timing across the hierarchy

source $::env(FLOW_DIR)/settings.tcl
source tests/die_constraints.tcl
set failures {}

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL, $name is not set"
        exit 1
    }
    if {[string match *NETLIST $name] || [string match *SPEF $name]} {
        if {![file readable $::env($name)]} {
            puts "flat_timing: FAIL, $name names a missing file ($::env($name))"
            exit 1
        }
    }
    return $::env($name)
}

set corner [require FLAT_CORNER]
set top_netlist [require FLAT_TOP_NETLIST]
set port_netlist [require FLAT_PORT_NETLIST]
set constraints [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/monsoon_noc.func.sdc"}]
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set with_parasitics [expr {[info exists ::env(FLAT_TOP_SPEF)] || [info exists ::env(FLAT_PORT_SPEF)]}]
if {$with_parasitics} {
    set top_spef [require FLAT_TOP_SPEF]
    set port_spef [require FLAT_PORT_SPEF]
} elseif {!$development} {
    puts "flat_timing: FAIL, no parasitics given (FLAT_TOP_SPEF, FLAT_PORT_SPEF)"
    exit 1
}
set library_corner [dict get {slow SS fast FF} $corner]
set partitions {0 1 2 3 4 5 6 7}

puts "flat_timing: corner $corner, top $top_netlist, partition $port_netlist"
if {!$with_parasitics} {
    puts "flat_timing: DEVELOPMENT RUN without parasitics and with ideal clocks, not a sign-off result"
}

# Read cells and macros at the corner
# The memories have only a typical view, which serves both corners under the SDC's 10% derate.
read_lef $tech_lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set memories {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
}
foreach tag {RVT LVT SLVT} {
    foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_${library_corner}_nldm_2*.lib*]] {
        read_liberty $liberty
    }
}
foreach memory $memories {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Link the partition netlist under every instance
# The hierarchy is kept, because each partition's parasitics are read under its instance.
read_verilog $port_netlist
read_verilog $top_netlist
link_design -hier $noc_top
foreach port $partitions {
    set inner [llength [get_cells -quiet u_port$port/*]]
    if {$inner == 0} {
        puts "flat_timing: FAIL, u_port$port was not linked to the partition netlist"
        exit 1
    }
    puts "u_port$port: $inner cells"
}

# Read the parasitics of each level
if {$with_parasitics} {
    read_spef $top_spef
    foreach port $partitions {
        read_spef -path u_port$port $port_spef
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)\nFound (\d+) partially} $annotation -> unannotated listed partial]} {
        puts $annotation
        puts "flat_timing: FAIL, the parasitic annotation report could not be read"
        exit 1
    }

    # Count the unannotated drivers that have a load
    # An output left open, such as the unused carry of a half adder, has no wire to annotate.
    set pins [regexp -all -inline {\S+} $listed]
    if {[llength $pins] != $unannotated} {
        puts "flat_timing: FAIL, $unannotated unannotated drivers reported but [llength $pins] listed"
        exit 1
    }
    set loaded {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts "flat_timing: FAIL, unannotated driver $name is not found"
            exit 1
        }
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] > 0} {
            lappend loaded $name
        }
    }
    puts [format "parasitics: %d drivers unannotated, %d of them with loads, %d partially" \
        $unannotated [llength $loaded] $partial]
    foreach name [lrange $loaded 0 19] {
        puts "  without parasitics: $name"
    }
    if {[llength $loaded] > 0} {
        lappend failures "[llength $loaded] drivers with loads but without parasitics"
    }
    if {$partial > 0} {
        lappend failures "$partial drivers partially annotated"
    }
}

# Read the top's constraints with the partition clocks on leaf pins
set ::clock_tree_built $with_parasitics
set message [read_die_constraints $constraints]
if {$message ne ""} {
    puts "flat_timing: FAIL, the constraints could not be read: $message"
    exit 1
}

# Check the clocks and where they start
set clocks [list clk_core clk_half]
foreach port $partitions {
    lappend clocks clk_half_p$port clk_bank_p$port
}
puts "clocks"
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
        puts "flat_timing: FAIL, clock $name is missing"
        exit 1
    }
    set sources [get_full_name [get_property $clock sources]]
    puts [format "  %-13s %6.0f ps  %s" $name [get_property $clock period] $sources]
}

# Return the worst slack of the paths between two clocks, or nothing
proc worst_between {launch capture delay} {
    set worst ""
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Report every pair of clocks
puts "clock pairs, worst slack in ps"
puts [format "  %-13s %-13s %9s %9s" launch capture setup hold]
set pairs 0
set setup_worst ""
set hold_worst ""
foreach launch $clocks {
    foreach capture $clocks {
        set setup [worst_between $launch $capture max]
        set hold [worst_between $launch $capture min]
        if {$setup eq "" && $hold eq ""} {
            continue
        }
        incr pairs
        set mark ""
        foreach {slack check} [list $setup setup $hold hold] {
            if {$slack ne "" && $slack < 0} {
                set mark "  FAIL"
                lappend failures "$check from $launch to $capture is $slack ps"
            }
        }
        foreach {slack name} [list $setup setup_worst $hold hold_worst] {
            if {$slack ne "" && ([set $name] eq "" || $slack < [set $name])} {
                set $name $slack
            }
        }
        puts [format "  %-13s %-13s %9s %9s%s" $launch $capture \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
            [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $mark]
    }
}
if {$pairs == 0} {
    lappend failures "no path between any two clocks"
}
puts "$pairs clock pairs with paths, worst setup $setup_worst ps, worst hold $hold_worst ps"

# Report every path group, unclocked budgets included
puts "path groups"
foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        lappend failures "no timed path at all for $delay delay"
        continue
    }
    puts [format "  %s worst %.1f ps at %s" [dict get {max setup min hold} $delay] $worst $endpoint]
    if {$worst < 0} {
        lappend failures [format "%s slack %.1f ps at %s" [dict get {max setup min hold} $delay] $worst $endpoint]
    }
}

# Measure the rising edge at the seventeen divider outputs
# Each divided clock leaves its divider through the bypass mux, at the top and in every partition,
# so the skew is read at the mux outputs, late and early arrivals apart.
puts "divider outputs, rising edge arrival in ps"
set dividers [list clk_half u_clocks.u_half_mux.u_mux/Y]
foreach port $partitions {
    lappend dividers clk_half_p$port u_port$port/u_clocks.u_half_mux.u_mux/Y
    lappend dividers clk_bank_p$port u_port$port/u_clocks.u_bank_mux.u_mux/Y
}
set early {}
set late {}
foreach {clock name} $dividers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend failures "divider output $name not found"
        continue
    }
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> first last]} {
        lappend failures "no rising arrival of $clock at $name"
        puts $text
        continue
    }
    lappend early $first
    lappend late $last
    puts [format "  %-13s %9.1f %9.1f  %s" $clock $first $last $name]
}
if {!$with_parasitics} {
    puts "  with ideal clocks every divider output reads its ideal latency, so this skew says nothing"
}
set divider_limit 100.0
if {[llength $late] == 17} {
    set skew [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late], \
        [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    puts [format "divider skew %.1f ps, limit %.0f ps" $skew $divider_limit]
    if {$skew > $divider_limit} {
        lappend failures [format "divider skew %.1f ps over %.0f ps" $skew $divider_limit]
    }
} else {
    lappend failures "only [llength $late] of 17 divider outputs measured"
}

# Print a bank link and a ring hop for the top's own timing
puts "bank link of port 0, setup"
report_checks -from [get_ports bank0_rx_valid*] -path_delay max -format full_clock_expanded -digits 1
puts "ring hop from port 3 to port 7, setup and hold"
report_checks -from [get_clocks clk_half_p3] -to [get_clocks clk_half_p7] -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_clocks clk_half_p3] -to [get_clocks clk_half_p7] -path_delay min -format full_clock_expanded -digits 1

# Give the verdict
foreach failure $failures {
    puts "  FAIL  $failure"
}
if {!$with_parasitics} {
    puts "flat_timing: $corner, DEVELOPMENT RUN without parasitics, [llength $failures] failures, no verdict"
    exit 2
}
if {[llength $failures] > 0} {
    puts "flat_timing: $corner FAIL, [llength $failures] failures"
    exit 1
}
puts "flat_timing: $corner PASS"
exit 0
