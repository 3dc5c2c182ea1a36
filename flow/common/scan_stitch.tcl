# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.8 * $dbu)}]

# Name each scan flop's clock
set flop_clock [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set flop_clock [get_full_name $cell] [get_name $clock]
    }
}

# Sort flops by edge, clock, then a serpentine over bands of rows
set entries {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master_name -> edge]} {
        continue
    }
    set name [$inst getName]
    set clock [expr {[dict exists $flop_clock $name] ? [dict get $flop_clock $name] : "~none"}]
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend entries [list [expr {$edge eq "L" ? 0 : 1}] $clock $band $along $inst]
}
set entries [lsort -integer -index 3 $entries]
set entries [lsort -integer -index 2 $entries]
set entries [lsort -index 1 $entries]
set entries [lsort -integer -index 0 $entries]
set flops [lmap entry $entries {lindex $entry 4}]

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

# Return a net on a pin, made if missing
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Drop a net and its tie cell once nothing reads it
proc drop_if_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver_insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend driver_insts [$iterm getInst]
    }
    foreach inst $driver_insts {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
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
    foreach inst $chain {
        set scan_in_pin [$inst findITerm SI]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        drop_if_unread $old_net
    }
    $out_port connect $previous
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set line [format "chain %d: %d flops, %s to %s" $port [llength $chain] [$first getName] [$last getName]]
    puts "scan stitch: $line"
    lappend report_lines $line
}

# Keep the chain list with the stage's reports
set file [open $::env(OUT_DIR)/scan_chains.txt w]
puts $file [join $report_lines \n]
close $file
