# Clock insertion delay and skew

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_plan.tcl
source tests/die_constraints.tcl
set failures {}

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_figures: FAIL, $name is not set"
        exit 1
    }
    foreach file $::env($name) {
        if {[string match */* $file] && ![file readable $file]} {
            puts "clock_figures: FAIL, $name names a missing file ($file)"
            exit 1
        }
    }
    return $::env($name)
}

set level [require CLOCK_LEVEL]
set corner [require CLOCK_CORNER]
set library_corner [dict get {slow SS fast FF} $corner]
set development [expr {[info exists ::env(CLOCK_DEVELOPMENT)] && $::env(CLOCK_DEVELOPMENT) eq "1"}]
set with_parasitics [expr {[info exists ::env(CLOCK_TOP_SPEF)] || [info exists ::env(CLOCK_PORT_SPEF)]}]
if {!$with_parasitics && !$development} {
    puts "clock_figures: FAIL, no parasitics given (CLOCK_PORT_SPEF, and CLOCK_TOP_SPEF for flat)"
    exit 1
}
puts "clock_figures: $level at the $corner corner"
if {!$with_parasitics} {
    puts "clock_figures: DEVELOPMENT RUN with parasitics estimated from placement, not a sign-off result"
}

# Read cells and macros at the corner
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
set ::clock_tree_built 1

# Load the partition alone from its DEF, or the whole hierarchy from the netlists
if {$level eq "port"} {
    read_def [require CLOCK_PORT_DEF]
    read_sdc constraints/monsoon_port.func.sdc
    if {$with_parasitics} {
        read_spef [require CLOCK_PORT_SPEF]
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set partitions {}
} elseif {$level eq "flat"} {
    if {!$with_parasitics} {
        puts "clock_figures: FAIL, the flat level needs CLOCK_TOP_SPEF and CLOCK_PORT_SPEF"
        exit 1
    }
    read_verilog [require CLOCK_PORT_NETLIST]
    read_verilog [require CLOCK_TOP_NETLIST]
    link_design -hier $noc_top
    read_spef [require CLOCK_TOP_SPEF]
    set partitions {0 1 2 3 4 5 6 7}
    foreach port $partitions {
        read_spef -path u_port$port [require CLOCK_PORT_SPEF]
    }

    # Create the partition clocks on the divider pins, as the flat timing does
    set message [read_die_constraints constraints/monsoon_noc.func.sdc]
    if {$message ne ""} {
        puts "clock_figures: FAIL, the constraints could not be read: $message"
        exit 1
    }
} else {
    puts "clock_figures: FAIL, CLOCK_LEVEL is port or flat, not $level"
    exit 1
}

# Name the limits
set core_target 595.0
set divided_target 714.0
set partition_skew_limit 80.0
set hierarchy_skew_limit 100.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
    if {![string is double -strict $::env(CLOCK_SKEW_LIMIT)]} {
        puts "clock_figures: FAIL, CLOCK_SKEW_LIMIT is not a number of picoseconds"
        exit 1
    }
    set partition_skew_limit $::env(CLOCK_SKEW_LIMIT)
    set hierarchy_skew_limit $::env(CLOCK_SKEW_LIMIT)
    puts "clock_figures: skew limits set to $::env(CLOCK_SKEW_LIMIT) ps by CLOCK_SKEW_LIMIT"
}

# Return the family of a clock
proc family {clock} {
    if {$clock eq "clk_core"} {
        return core
    }
    if {[regexp {^clk_(half|bank)(_p\d)?$} $clock -> kind]} {
        return $kind
    }
    return ""
}

# Return the rising-edge arrivals of every clock at a pin, as a dictionary of early and late
# A leaf behind an inverting clock cell sees the rising clock edge as a fall, so the fall is
# taken where the pin has no rise for that edge.
proc rising_arrivals {pin} {
    with_output_to_variable text [list report_arrival $pin]
    set arrivals [dict create]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\[(WARNING|INFO)} $line]} {
            puts "  $line"
            continue
        }
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                  -> clock edge rise_early rise_late fall_early fall_late]} {
            return -code error "unparsed arrival line at [get_full_name $pin]: $line"
        }
        if {$edge ne "^"} {
            continue
        }
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            dict set arrivals $clock [list $rise_early $rise_late]
        } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            dict set arrivals $clock [list $fall_early $fall_late]
        }
    }
    return $arrivals
}

# Return the latency of a clock edge from its early and late arrival
# The midpoint takes the 5% derates out.
proc latency {clock early late} {
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    expr {($early + $late) / 2.0 - $edge}
}

# Collect every clock leaf
# all_registers lists the clock pins of flops, latches and macros alike.
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[family $name] eq ""} {
        puts "clock_figures: FAIL, clock $name belongs to no family"
        exit 1
    }
    lappend clocks $name
}
set leaves [dict create]
set excluded {}
set spare_pins {}
set unread {}
set several 0
set macros 0
set latches 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[regexp {(^|/)u_clocks\.(half|bank)_divider} $name]} {
        lappend excluded $pin
        continue
    }
    # Spare flops' clocks are held low, behind gates held off, by the spare plan
    if {[regexp "(^|/)$spare_prefix" $name]} {
        lappend spare_pins $pin
        continue
    }
    if {[string match fake* $cell]} {
        incr macros
    } elseif {[regexp {^D[HL]L} $cell]} {
        incr latches
    }
    if {[catch {rising_arrivals $pin} arrivals]} {
        puts "clock_figures: FAIL, $arrivals"
        exit 1
    }
    if {[dict size $arrivals] == 0} {
        lappend unread $name
        continue
    }
    if {[dict size $arrivals] > 1} {
        incr several
    }
    if {$level eq "port" || ![regexp {^(u_port\d)/} $name -> owner]} {
        set owner [expr {$level eq "port" ? "partition" : "top"}]
    }
    dict for {clock arrival} $arrivals {
        dict lappend leaves [list $clock $owner] [latency $clock {*}$arrival]
    }
}
set leaf_count [expr {[llength [all_registers -clock_pins]] - [llength $excluded] - [llength $spare_pins]}]
puts "spares: [llength $spare_pins] spare flops' clock pins, held low behind their gates, left out as the spare plan has it"
puts "leaves: $leaf_count clock pins, $macros of them on memories and $latches on latches, $several reached by more than one clock"
puts "left out as clocked apart on purpose:"
foreach pin $excluded {
    set arrivals [rising_arrivals $pin]
    set figures {}
    dict for {clock arrival} $arrivals {
        lappend figures [format "%s %.1f ps" $clock [latency $clock {*}$arrival]]
    }
    puts "  [get_full_name $pin]  [join $figures {, }]"
}
if {[llength $unread] > 0} {
    lappend failures "[llength $unread] leaves have no clock arrival, such as [lrange $unread 0 4]"
}
foreach clock $clocks {
    if {![llength [dict keys $leaves [list $clock *]]]} {
        lappend failures "clock $clock reaches no leaf"
    }
}

# Return the earliest, latest and mean of a list
proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report each clock in each partition
set origin [expr {$level eq "port" ? "the partition's clock pins" : "the top's clk_core pin"}]
puts "leaf latency in ps from $origin, and skew within each partition"
puts [format "  %-12s %-9s %7s %8s %8s %8s %6s" clock owner leaves earliest latest mean skew]
foreach clock $clocks {
    foreach key [lsort [dict keys $leaves [list $clock *]]] {
        set owner [lindex $key 1]
        set values [dict get $leaves $key]
        lassign [spread $values] earliest latest mean
        set skew [expr {$latest - $earliest}]
        set mark ""
        if {$owner ne "top" && $skew > $partition_skew_limit} {
            set mark "  FAIL"
            lappend failures [format "%s skew in %s is %.1f ps, over %.0f ps" $clock $owner $skew $partition_skew_limit]
        }
        puts [format "  %-12s %-9s %7d %8.1f %8.1f %8.1f %6.1f%s" $clock $owner [llength $values] \
            $earliest $latest $mean $skew $mark]
    }
}

# Report each family over the whole level
puts "insertion delay and skew over the whole level in ps"
foreach {family target} [list core $core_target half $divided_target bank $divided_target] {
    set values {}
    dict for {key group} $leaves {
        if {[family [lindex $key 0]] eq $family} {
            lappend values {*}$group
        }
    }
    if {[llength $values] == 0} {
        lappend failures "no $family leaves"
        continue
    }
    lassign [spread $values] earliest latest mean
    set skew [expr {$latest - $earliest}]
    set marks ""
    if {$level eq "flat" && $mean > $target} {
        set marks "  FAIL"
        lappend failures [format "%s insertion delay %.1f ps is over its target of %.0f ps" $family $mean $target]
    }
    if {$level eq "flat" && $skew > $hierarchy_skew_limit} {
        set marks "  FAIL"
        lappend failures [format "%s skew across the hierarchy is %.1f ps, over %.0f ps" $family $skew $hierarchy_skew_limit]
    }
    puts [format "  %-4s %6d leaves, mean %6.1f (target %.0f, %+.1f), earliest %6.1f, latest %6.1f, skew %6.1f%s" \
        $family [llength $values] $mean $target [expr {$mean - $target}] $earliest $latest $skew $marks]
}

# Compare the divider outputs of the instances
# Each divided clock leaves its divider through the bypass mux, where the flat run creates it.
if {$level eq "flat"} {
    puts "divider outputs, rising edge latency in ps"
    set divider_latencies {}
    foreach clock $clocks {
        if {$clock eq "clk_core"} {
            continue
        }
        set prefix [expr {[regexp {_p(\d)$} $clock -> port] ? "u_port$port/" : ""}]
        set name ${prefix}u_clocks.u_[family $clock]_mux.u_mux/Y
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend failures "divider output $name not found"
            continue
        }
        set arrivals [rising_arrivals $pin]
        if {![dict exists $arrivals $clock]} {
            lappend failures "no arrival of $clock at $name"
            continue
        }
        set value [latency $clock {*}[dict get $arrivals $clock]]
        lappend divider_latencies $value
        puts [format "  %-12s %8.1f  %s" $clock $value $name]
    }
    if {[llength $divider_latencies] > 1} {
        lassign [spread $divider_latencies] earliest latest
        set skew [expr {$latest - $earliest}]
        set mark ""
        if {$skew > $hierarchy_skew_limit} {
            set mark "  FAIL"
            lappend failures [format "divider skew is %.1f ps, over %.0f ps" $skew $hierarchy_skew_limit]
        }
        puts [format "  skew between the %d divider outputs %.1f ps, limit %.0f ps%s" \
            [llength $divider_latencies] $skew $hierarchy_skew_limit $mark]
    }
} else {
    puts "the partition alone starts at its own pins, so insertion delay, skew across the hierarchy and divider skew are judged flat"
}

# Give the verdict
foreach failure $failures {
    puts "  FAIL  $failure"
}
if {!$with_parasitics} {
    puts "clock_figures: $level $corner, DEVELOPMENT RUN, [llength $failures] failures, no verdict"
    exit 2
}
if {[llength $failures] > 0} {
    puts "clock_figures: $level $corner FAIL, [llength $failures] failures"
    exit 1
}
puts "clock_figures: $level $corner PASS"
exit 0
