# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.8 * $dbu)}]
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location"}]

# Return a net on a pin, made if missing
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Drop a net that nothing reads, with the buffers and the tie cell that only fed it
proc drop_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match TIE* $master_name]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Undo the chains before they are stitched again by clock leaf
# The clock tree stage orders each clock's flops by the leaf net that clocks them, so that most
# steps stay under one leaf buffer, where the early and late clock paths are one.
if {$scan_order eq "leaf"} {
    set loose {}
    set lockups {}
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isInputSignal]} {
                    lappend loose [[$iterm getNet] getName]
                }
            }
            lappend lockups $inst
            continue
        }
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            continue
        }
        set scan_in_pin [$inst findITerm SI]
        set net [$scan_in_pin getNet]
        if {$net ne "NULL"} {
            $scan_in_pin disconnect
            lappend loose [$net getName]
        }
    }
    foreach inst $lockups {
        foreach pin {D CLK} {
            set input [[$inst findITerm $pin] getNet]
            if {$input ne "NULL"} {
                lappend loose [$input getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach port $::env(SCAN_CHAINS) {
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set net [$out_port getNet]
        if {$net ne "NULL"} {
            $out_port disconnect
            lappend loose [$net getName]
        }
    }
    set dropped 0
    foreach name [lsort -unique $loose] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set before [llength [$block getInsts]]
        drop_unread $net
        incr dropped [expr {$before - [llength [$block getInsts]]}]
    }
    puts "scan stitch: chains undone, $dropped buffers dropped that only fed them"
}

# Name each scan flop's clock
set flop_clock [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

# Sort flops by edge, clock, then a serpentine over bands of rows
# Divided clocks come first and clk_core last, so that each chain changes clock at most twice.
set clock_rank {clk_bank 0 clk_half 1 clk_core 2}
set entries {}
set unclocked {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master_name -> edge]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $flop_clock $name]} {
        lappend unclocked $name
        continue
    }
    set clock [dict get $flop_clock $name]
    set rank [expr {[dict exists $clock_rank $clock] ? [dict get $clock_rank $clock] : 3}]
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    set leaf [expr {$scan_order eq "leaf" ? [[[$inst findITerm CLK] getNet] getName] : ""}]
    lappend entries [list [expr {$edge eq "L" ? 0 : 1}] $rank$clock $leaf $band $along $inst]
}

# Order the leaves by a serpentine over the bands of their centres
set leaf_key [dict create]
if {$scan_order eq "leaf"} {
    set sums [dict create]
    foreach entry $entries {
        lassign [[lindex $entry 5] getLocation] x y
        set leaf [lindex $entry 2]
        if {[dict exists $sums $leaf]} {
            lassign [dict get $sums $leaf] sx sy count
            dict set sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        } else {
            dict set sums $leaf [list $x $y 1]
        }
    }
    dict for {leaf sum} $sums {
        lassign $sum sx sy count
        set band [expr {round($sy / $count) / $band_height}]
        set along [expr {$band % 2 == 0 ? round($sx / $count) : -round($sx / $count)}]
        dict set leaf_key $leaf [format "%06d%+012d" $band $along]
    }
}
set entries [lmap entry $entries {
    lreplace $entry 2 2 [expr {[dict exists $leaf_key [lindex $entry 2]] ? [dict get $leaf_key [lindex $entry 2]] : ""}]
}]
if {[llength $unclocked] > 0} {
    puts "scan stitch: [llength $unclocked] scan flops have no clock, [lrange $unclocked 0 4]"
    exit 1
}
set entries [lsort -integer -index 4 $entries]
set entries [lsort -integer -index 3 $entries]
set entries [lsort -index 2 $entries]
set entries [lsort -index 1 $entries]
set entries [lsort -integer -index 0 $entries]
set flops [lmap entry $entries {lindex $entry 5}]

# Cut the order into equal chains
set chain_ports $::env(SCAN_CHAINS)
set chain_count [llength $chain_ports]
set total [llength $flops]
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
    lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Put clk_core flops at both ends of a chain
# The ports of a chain are timed against clk_core, and in the die the divided trees run late by
# the loop through the top, so the divided-clock flops go in the middle, between lockup latches.
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set core_flops [lmap inst $chain {expr {[dict get $flop_clock [$inst getName]] eq "clk_core" ? $inst : [continue]}}]
    set other_flops [lmap inst $chain {expr {[dict get $flop_clock [$inst getName]] ne "clk_core" ? $inst : [continue]}}]
    if {[llength $core_flops] >= 2 && [llength $other_flops] > 0} {
        set half [expr {[llength $core_flops] / 2}]
        lset chains $index [concat [lrange $core_flops 0 [expr {$half - 1}]] $other_flops [lrange $core_flops $half end]]
    }
}

# Move a synchronizer's first stage away from the chain end
proc is_first_stage {inst} {
    string match $::sync_first_stage_pattern [$inst getName]
}
set sync_first_stage_pattern {*first_stage*}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {[llength $chain] - 1}]
    for {set other [expr {$last - 1}]} {$other >= 0 && [is_first_stage [lindex $chain $last]]} {incr other -1} {
        if {![is_first_stage [lindex $chain $other]]} {
            set moved [lindex $chain $other]
            lset chain $other [lindex $chain $last]
            lset chain $last $moved
        }
    }
    lset chains $index $chain
}

# Wire each chain from its scan_in port to its scan_out port
set report_lines {}
foreach port $chain_ports chain $chains {
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        puts "scan stitch: no port pair for chain $port"
        exit 1
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_port connect $previous
    }
    set previous_clock ""
    set lockups 0
    set taps 0
    foreach inst $chain {
        set clock [dict get $flop_clock [$inst getName]]

        # Hold the step across a clock change in a lockup latch
        # The latch is open while the launching clock is low, so the capturing register sees the
        # new value half a period late, whatever the offset between the two trees.
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] \
                scan_lockup_${port}_$lockups]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${port}_${lockups}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            puts "scan stitch: chain $port crosses from $previous_clock to $clock through [$latch getName]"
            incr lockups
        }
        set scan_in_pin [$inst findITerm SI]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
        set previous_clock $clock
        set launch $inst

        # Tap a divider's output through a buffer of its own
        # The divider's output is part of a clock, which repair leaves alone, so the scan step
        # needs a net that hold repair may pad.
        set drives_clock 0
        foreach pattern $clock_registers {
            if {[string match $pattern [$inst getName]]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_tap_${port}_$taps]
            [$tap findITerm A] connect $previous
            set previous [odb::dbNet_create $block scan_tap_${port}_${taps}_out]
            [$tap findITerm Y] connect $previous
            $tap setLocation {*}[$inst getLocation]
            $tap setPlacementStatus PLACED
            incr taps
        }
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        drop_unread $old_net
    }
    $out_port connect $previous
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set line [format "chain %d: %d flops, %d lockup latches, %s to %s" $port [llength $chain] $lockups \
        [$first getName] [$last getName]]
    puts "scan stitch: $line"
    lappend report_lines $line
}

# Keep the chain list with the stage's reports
set file [open $::env(OUT_DIR)/scan_chains.txt w]
puts $file [join $report_lines \n]
close $file
