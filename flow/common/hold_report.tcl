# Hold buffer reports

# Write the names of the hold buffers that a repair session has left
# Each session's list is kept, so that a buffer is counted for the first session whose list
# holds it.
proc save_hold_buffers {file} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
    puts "hold buffers: [llength $names] after [file rootname [file tail $file]]"
}

# Name the class of a hold path from its end points
proc hold_path_class {path} {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start [get_name $start_clock]
    set end [get_name $end_clock]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set divided {clk_half clk_bank}
    if {[llength [get_ports -quiet $startpoint]] > 0} {
        return "input port on $end"
    }
    if {[llength [get_ports -quiet $endpoint]] > 0} {
        return "output port on $start"
    }
    if {[string match */SI $endpoint]} {
        return [expr {$start eq $end ? "scan step within $end" : "scan step $start to $end"}]
    }
    if {$start eq "clk_core" && $end in $divided} {
        return "clk_core into a divided clock"
    }
    if {$start in $divided && $end eq "clk_core"} {
        return "divided clock into clk_core"
    }
    return [expr {$start eq $end ? "within $end" : "$start to $end"}]
}

# Class the worst hold path through a pin or port
proc load_class {load} {
    set pins [get_pins -quiet $load]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $load]
    }
    if {[llength $pins] == 0} {
        return "combinational load"
    }
    set paths [find_timing_paths -through $pins -path_delay min]
    if {[llength $paths] == 0} {
        return "combinational load"
    }
    return [hold_path_class [lindex $paths 0]]
}

# Count hold buffers by path class and by the session that added them
# A buffer is classed by the hold path through its first register or port load. Sessions are
# the lists that save_hold_buffers wrote, in the order given. A partition's buffers from a
# session in the die are classed with the divider loop modelled, as that session saw them.
proc report_hold_classes {out session_files {die_view 0}} {
    set block [ord::get_db_block]
    set session_of [dict create]
    set sessions {}
    foreach file $session_files {
        set session [file tail [file dirname $file]]/[file rootname [file tail $file]]
        lappend sessions $session
        set channel [open $file]
        foreach name [split [read $channel] \n] {
            if {$name ne "" && ![dict exists $session_of $name]} {
                dict set session_of $name $session
            }
        }
        close $channel
    }

    # Follow each buffer to its first load that is no hold buffer
    set counts [dict create]
    set buffer_load [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} {
            continue
        }
        set load ""
        set current $inst
        while {$load eq ""} {
            set net [[$current findITerm Y] getNet]
            set next ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                } else {
                    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    break
                }
            }
            if {$load eq "" && [llength [$net getBTerms]] > 0} {
                set load [[lindex [$net getBTerms] 0] getName]
            }
            if {$load eq "" && $next eq ""} {
                set load "(no load)"
            }
            set current $next
        }

        dict set buffer_load $name $load
    }

    # Class each load in the view of the session that buffered it
    set buffer_class [dict create]
    foreach view {alone die} {
        if {$view eq "die"} {
            if {!$die_view} {
                continue
            }
            model_divider_loop
        }
        set known [dict create]
        dict for {name load} $buffer_load {
            set session [expr {[dict exists $session_of $name] ? [dict get $session_of $name] : "earlier"}]
            set in_die [expr {$die_view && [string match *die* $session]}]
            if {($view eq "die") != $in_die} {
                continue
            }
            if {![dict exists $known $load]} {
                dict set known $load [load_class $load]
            }
            dict incr counts [list [dict get $known $load] $session]
            dict set buffer_class $name [list [dict get $known $load] $session]
        }
        if {$view eq "die"} {
            clear_divider_loop
        }
    }

    # Write the table
    set classes [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
    lappend sessions earlier
    set lines [list [join [concat class $sessions total] ,]]
    set grand 0
    foreach class $classes {
        set row [list "\"$class\""]
        set total 0
        foreach session $sessions {
            set count [expr {[dict exists $counts [list $class $session]] ? [dict get $counts [list $class $session]] : 0}]
            lappend row $count
            incr total $count
        }
        lappend row $total
        incr grand $total
        lappend lines [join $row ,]
    }
    set channel [open $out/hold_classes.csv w]
    puts $channel [join $lines \n]
    close $channel
    foreach line $lines {
        puts "hold classes: $line"
    }
    puts "hold classes: $grand hold buffers"

    # Write each buffer's class and session
    set lines [list name,master,class,session]
    foreach name [lsort -dictionary [dict keys $buffer_class]] {
        lassign [dict get $buffer_class $name] class session
        set master [[[$block findInst $name] getMaster] getName]
        lappend lines [join [list $name $master "\"$class\"" $session] ,]
    }
    set channel [open $out/hold_cells.csv w]
    puts $channel [join $lines \n]
    close $channel
    puts "hold classes: [dict size $buffer_class] buffers in $out/hold_cells.csv"
}
