# Clock tree helpers

# Take the memories' clock pins off their nets before the tree is built
# The tree builder would put them on a macro tree of their own, clocked well before the
# registers, so they are hung on the register tree afterwards instead.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match monsoon_* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] memory clock pins detached"
    return $detached
}

# Collect the nets of a built tree that drive register clock pins
# The walk passes buffers and inverters and stops at clock gates, whose nets belong to their
# own branches.
proc tree_leaf_nets {root_name} {
    set block [ord::get_db_block]
    set pending [list [$block findNet $root_name]]
    set seen {}
    set leaves {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            if {[regexp {^(BUF|INV|HB)} $master_name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each detached memory clock pin beside the nearest leaf of its own tree
# A copy of that leaf's buffer, driven from the same net, drives the memory alone, so the
# memory is clocked with the registers and the leaf's slew stays as the tree left it.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set copies {}
    foreach item $detached {
        lassign $item inst_name pin_name root_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e30
        foreach net [tree_leaf_nets $root_name] {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            $iterm connect [$block findNet $root_name]
            continue
        }
        set leaf [[$best getFirstOutput] getInst]
        set key [$leaf getName]/$inst_name
        if {![dict exists $copies $key]} {
            set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_[regsub -all {\W} $inst_name _]]
            set copy_net [odb::dbNet_create $block [$copy getName]_clock]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$leaf findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            $copy setLocation [expr {round($x)}] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            dict set copies $key $copy_net
        }
        $iterm connect [dict get $copies $key]
        puts [format "clock: %s/%s beside %s, %.1f um from it" $inst_name $pin_name [$leaf getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# Read the earliest and latest register clock arrival of a clock at a corner
proc clock_latency_range {clock corner} {
    with_output_to_variable output {
        report_clock_latency -clock $clock -corner $corner -digits 1
    }
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $output -> early late]} {
        return {0 0}
    }
    return [list $early $late]
}

# Print latency and skew of every clock at every corner
proc report_clock_figures {out stage} {
    global corners
    set lines {}
    foreach corner $corners {
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            lassign [clock_latency_range $name $corner] early late
            with_output_to_variable output {
                report_clock_skew -clock $name -corner $corner -digits 1
            }
            set skew 0
            regexp {(-?[0-9.]+)\s+setup skew} $output -> skew
            lappend lines [format "clock %s %s %s: latency %.1f to %.1f ps, setup skew %.1f ps" \
                $stage $name $corner $early $late $skew]
        }
    }
    foreach line $lines {
        puts $line
    }
    set file [open $out/clock_figures.rpt w]
    puts $file [join $lines \n]
    close $file
}

# Read the worst slack of every path group at a corner
proc corner_worst_slack {corner delay args} {
    with_output_to_variable output {
        report_checks -corner $corner -path_delay $delay -format slack_only {*}$args
    }
    set worst 1e30
    foreach line [split $output \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Report setup and hold at every corner
proc report_corner_slack {stage} {
    global corners
    foreach corner $corners {
        puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [corner_worst_slack $corner max] [corner_worst_slack $corner min]]
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# Measure the divider path from clk_core to a divided clock's output pin at a corner
proc divider_path {port corner delay} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -corner $corner] 0]
    return [get_property $path arrival]
}

# Give the divided clocks the latency of the loop through the dividers and the top
# Standing alone, the partition sees its divided clocks start at the _i ports, while in the
# die they start at the dividers' clk_core edge. The latency has one value for every corner,
# so it is taken from the slow corner, or from the only corner loaded. Hold in the die is
# therefore repaired in sessions of one corner each.
proc model_divider_loop {} {
    global divider_loop_wire corners
    set corner [lindex $corners 0]
    foreach {clock port} {clk_half clk_half_o clk_bank clk_bank_o} {
        set early [expr {[divider_path $port $corner min] + $divider_loop_wire}]
        set late [expr {[divider_path $port $corner max] + $divider_loop_wire}]
        set_clock_latency -source -early $early [get_clocks $clock]
        set_clock_latency -source -late $late [get_clocks $clock]
        puts [format "clock: %s leaves the loop %.1f to %.1f ps after clk_core at the %s corner" \
            $clock $early $late $corner]
    }
}

# Leave the ports' hold to the partition's own view while the loop is modelled
# The loop's early and late latency would count apart at a port's reference register and at
# the register behind the port, although one divider clocks both in the die. Only sessions of
# their own use this, since the exception stays.
proc skip_port_hold {} {
    set_false_path -hold -from [all_inputs -no_clocks]
}

proc clear_divider_loop {} {
    unset_clock_latency -source [get_clocks {clk_half clk_bank}]
}

# Average the latest clock arrival over a clock's register clock pins
# The dividers, clocked from the root on purpose, are left out.
proc mean_register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {[string match u_clocks.* [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Report how far each divided clock's leaves trail the clk_core leaves in the die
proc divided_clock_offset {clock port} {
    global divider_loop_wire
    set path [divider_path $port slow max]
    set core [mean_register_latency clk_core]
    set divided [mean_register_latency $clock]
    return [expr {$path + $divider_loop_wire + $divided - $core}]
}

# Repair the partition as standing alone and, for setup, as in the die
# Setup repair keeps the buffers and the tree, which the other view's hold repair needs.
proc repair_partition_views {} {
    global setup_margin hold_margin
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
    model_divider_loop
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
    clear_divider_loop
    repair_timing -hold -hold_margin $hold_margin
}

# Report the partition's slack in both views
# In the die only the first corner is exact, as the loop's latency is taken from it.
proc report_partition_views {stage} {
    global corners
    report_corner_slack "$stage, alone"
    model_divider_loop
    set corner [lindex $corners 0]
    puts [format "slack %s, in the die %s: setup %.1f ps, hold %.1f ps between registers" $stage $corner \
        [corner_worst_slack $corner max] [corner_worst_slack $corner min -from [all_registers -clock_pins]]]
    clear_divider_loop
}


# Report the clock arrival at each partition's clock pin, and the top's own offset
proc report_partition_clocks {out stage} {
    set lines {}
    foreach pin [get_pins -quiet u_port*/clk_core] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend lines [format "clock %s: %s reached %.1f to %.1f ps" $stage [get_full_name $pin] $early $late]
    }
    set core [mean_register_latency clk_core]
    set half [mean_register_latency clk_half]
    lappend lines [format "clock %s: top registers at %.1f ps on clk_core and %.1f ps on clk_half, %.1f ps apart" \
        $stage $core $half [expr {$half - $core}]]
    foreach line $lines {
        puts $line
    }
    set file [open $out/partition_clocks.rpt w]
    puts $file [join $lines \n]
    close $file
}

# Report the spread of register clock arrivals, the dividers left out
proc report_register_spread {stage} {
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
            if {![string match u_clocks.* [get_full_name $pin]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        puts [format "clock %s %s: registers %.1f to %.1f ps, spread %.1f ps" $stage $name \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
