# Flow checks

set flow_failures {}

proc flow_fail {message} {
    global flow_failures
    puts "FLOW CHECK FAILED: $message"
    lappend flow_failures $message
}

# Read an SDC and fail on any object query that matches nothing
proc read_constraints {sdc} {
    global unmatched_queries
    set unmatched_queries {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_original_$query
        proc ::$query {args} [string map [list QUERY $query] {
            global unmatched_queries
            set result [::flow_original_QUERY {*}$args]
            if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend unmatched_queries "QUERY $args"
            }
            return $result
        }]
    }
    set status [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_original_$query ::$query
    }
    if {$status} {
        flow_fail "constraints $sdc: $message"
    }
    foreach query $unmatched_queries {
        flow_fail "constraint matches nothing: $query"
    }
    puts "constraints read: $sdc, [llength $unmatched_queries] unmatched queries"
}

# Fail on endpoints without a timing check
# The setup check lists only endpoints without a clocked path, so an endpoint that a path delay
# exception bounds (a reset pin into its synchronizer) is listed too and is kept out here.
proc check_endpoints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    set open {}
    set bounded 0
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
            incr bounded
        } else {
            lappend open $name
        }
    }
    foreach name [lrange $open 0 19] {
        puts "  unconstrained: $name"
    }
    if {[llength $open] > 0} {
        flow_fail "[llength $open] unconstrained endpoints"
    } else {
        puts "every endpoint is constrained, $bounded by path delay exceptions alone"
    }
}

# Fail on macros that are unplaced, outside the core, overlapping or off the site grid
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
    set row_origin [[lindex [$block getRows] 0] getOrigin]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [lindex $row_origin 0]) % $site_width != 0} {
            flow_fail "macro $name is off the site grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                flow_fail "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "macros checked: [llength $macros]"
}

# Fail on any instance whose supply pins are not on VDD and VSS
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr open
                if {$open <= 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
    }
    if {$open > 0} {
        flow_fail "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            flow_fail "power grid $net: $message"
        }
    }
    puts "supplies checked"
}

# Stop the stage when a check has failed
proc finish_checks {stage} {
    global flow_failures
    if {[llength $flow_failures] > 0} {
        puts "$stage: [llength $flow_failures] flow checks failed"
        exit 1
    }
    puts "$stage: flow checks passed"
}
