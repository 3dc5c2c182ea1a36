# Clock insertion delay and skew

source $::env(FLOW_DIR)/settings.tcl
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
    set families {clk_core core clk_half half clk_bank bank}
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
    rename get_pins get_pins_leaf
    proc get_pins {args} {
        if {[regexp {^u_port(\d)/clk_(half|bank)_o$} [lindex $args end] -> port kind]} {
            foreach name [list u_clocks.u_${kind}_buffer.u_buffer/Y u_clocks.u_${kind}_mux.u_mux/Y] {
                set pin [get_pins_leaf -quiet u_port$port/$name]
                if {[llength $pin] == 1} {
                    return $pin
                }
            }
        }
        return [get_pins_leaf {*}$args]
    }
    set read [catch {read_sdc constraints/monsoon_noc.func.sdc} message]
    rename get_pins {}
    rename get_pins_leaf get_pins
    if {$read} {
        puts "clock_figures: FAIL, the constraints could not be read: $message"
        exit 1
    }
    set families {clk_core core clk_half half}
    foreach port $partitions {
        lappend families clk_half_p$port half clk_bank_p$port bank
    }
} else {
    puts "clock_figures: FAIL, CLOCK_LEVEL is port or flat, not $level"
    exit 1
}

# Collect the latency of every leaf
# A leaf's latency is taken midway between its early and late arrival, which takes the 5%
# derates out. The divider registers sit near the root of the clk_core tree on purpose and are
# left out.
set leaves [dict create]
set unread 0
foreach {clock family} $families {
    set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {u_clocks\.(half_divider|bank_divider|phase_count)} $name]} {
            continue
        }
        with_output_to_variable text [list report_arrival $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            incr unread
            continue
        }
        set latency [expr {($early + $late) / 2.0 - $edge_time}]
        if {$level eq "port"} {
            set owner partition
        } elseif {![regexp {^(u_port\d)/} $name -> owner]} {
            set owner top
        }
        dict lappend leaves [list $family $owner] $latency
        incr count
    }
    puts "  $clock: $count leaves"
}
if {$unread > 0} {
    lappend failures "$unread leaves without a readable clock arrival"
}
if {[dict size $leaves] == 0} {
    puts "clock_figures: FAIL, no leaves found"
    exit 1
}

# Report each group of leaves
proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
puts "leaf latency in ps, from the clock pin of the level"
puts [format "  %-6s %-9s %7s %8s %8s %8s %6s" family owner leaves earliest latest mean skew]
foreach key [lsort [dict keys $leaves]] {
    lassign $key family owner
    set values [dict get $leaves $key]
    lassign [spread $values] earliest latest mean
    set skew [expr {$latest - $earliest}]
    set mark ""
    if {$owner ne "top" && $skew > 80.0} {
        set mark "  FAIL"
        lappend failures [format "%s skew in %s is %.1f ps, over 80 ps" $family $owner $skew]
    }
    puts [format "  %-6s %-9s %7d %8.1f %8.1f %8.1f %6.1f%s" $family $owner [llength $values] $earliest $latest $mean $skew $mark]
}

# Compare insertion delay with the targets and skew across the hierarchy
puts "insertion delay in ps"
foreach {family target} {core 595.0 half 714.0 bank 714.0} {
    set values {}
    dict for {key group} $leaves {
        if {[lindex $key 0] eq $family} {
            lappend values {*}$group
        }
    }
    if {[llength $values] == 0} {
        lappend failures "no $family leaves"
        continue
    }
    lassign [spread $values] earliest latest mean
    puts [format "  %-6s mean %7.1f, target %5.0f, difference %+7.1f, range %.1f to %.1f" \
        $family $mean $target [expr {$mean - $target}] $earliest $latest]
    if {$level eq "flat"} {
        if {$mean > $target} {
            lappend failures [format "%s insertion delay %.1f ps is over its target of %.0f ps" $family $mean $target]
        }
        set skew [expr {$latest - $earliest}]
        puts [format "  %-6s skew across the hierarchy %.1f ps, limit 100 ps" $family $skew]
        if {$skew > 100.0} {
            lappend failures [format "%s skew across the hierarchy is %.1f ps, over 100 ps" $family $skew]
        }
    }
}
if {$level eq "port"} {
    puts "  the partition alone starts at its own pins, so the targets and the skew across the hierarchy are judged flat"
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
