# Routing steps

# Route globally and count the congested gcell edges
proc route_globally {out name} {
    # Remove the last run's report and markers, because the router writes none when nothing
    # overflows and would otherwise report an earlier route's markers again
    file delete -force $out/$name.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -allow_congestion -verbose -congestion_iterations 50 \
        -congestion_report_file $out/$name.rpt
    set overflow 0
    if {[file exists $out/$name.rpt]} {
        set file [open $out/$name.rpt]
        set overflow [regexp -all {violation type} [read $file]]
        close $file
    }
    puts "route: $overflow congested gcell edges after the $name global route"
    return $overflow
}

# Stop the stage when the last global route overflows
# Detailed routing on an overflowed global route takes hours and ends dirty, so the stage
# ends here with the congestion report for a look at the map. ALLOWED_OVERFLOW lets a run
# go on past a few edges that the map shows the router can clear.
proc stop_on_overflow {out overflow} {
    set allowed [expr {[info exists ::env(ALLOWED_OVERFLOW)] ? $::env(ALLOWED_OVERFLOW) : 0}]
    if {$overflow > $allowed} {
        write_db $out/global_route.odb
        puts "route: stopped before detailed routing"
        exit 1
    }
}

# List the decap and filler cells of every threshold flavor
proc physical_cells {} {
    global fill_cells threshold_flavors
    set cells {}
    foreach flavor $threshold_flavors {
        foreach cell $fill_cells {
            lappend cells [regsub {_R$} $cell _$flavor]
        }
    }
    return $cells
}

# Buffer the ports that still reach logic directly
# Sign-off wants a buffer at every port that switches, and repairs buffered most ports but not
# all. Clock inputs have their trees, and wires kept straight to a block stay as they are. The
# partition's outputs all leave a buffer or a register already, so it buffers its inputs alone.
proc buffer_bare_ports {{with_outputs 1}} {
    global buffer_master
    set block [ord::get_db_block]
    set bare_inputs {}
    set bare_outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [string match clk_* [$bterm getName]] || [$net isDoNotTouch]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend bare_inputs $net
                    break
                }
            }
        } elseif {$with_outputs && [$bterm getIoType] eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend bare_outputs $net
            }
        }
    }
    foreach net $bare_inputs {
        insert_buffer -net [$net getName] -buffer_cell $buffer_master -buffer_name input_buffer \
            -net_name input_net
    }
    foreach net $bare_outputs {
        insert_buffer -net [$net getName] -buffer_cell $buffer_master -buffer_name output_buffer \
            -net_name output_net
    }
    detailed_placement
    global_connect
    puts "route: [llength $bare_inputs] inputs and [llength $bare_outputs] outputs buffered at their ports"
}

# Fill the rows with decap and filler cells before detailed routing
# The router then sees their pins, so no spacing fault appears next to them later.
proc fill_rows {} {
    filler_placement [physical_cells]
    global_connect
    check_placement
}

# Route in detail and report the violations
proc route_in_detail {out bottom top} {
    global detail_route_iterations
    set_thread_count $::thread_count
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -droute_end_iter $detail_route_iterations -verbose 1
    set antennas [check_antennas -report_file $out/antenna.rpt]
    puts "route: $antennas antenna violations"
    set violations 0
    if {[file exists $out/route_drc.rpt]} {
        set file [open $out/route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    puts "route: $violations routing violations"
}

# Count the router's violations on the finished layout
proc check_routing {out} {
    detailed_route -check_only -output_drc $out/final_drc.rpt -verbose 0
    set violations 0
    if {[file exists $out/final_drc.rpt]} {
        set file [open $out/final_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    puts "final: $violations routing violations"
    set antennas [check_antennas -report_file $out/final_antenna.rpt]
    puts "final: $antennas antenna violations"
}

# Save a routed layout, check it and read its parasitics at each corner
# The database is saved before extraction, which drops the router's patches.
proc save_and_extract {out design} {
    global tap_master platform_dir corners
    write_db $out/$design.odb
    write_def $out/$design.def
    write_verilog -remove_cells [concat $tap_master [physical_cells]] $out/$design.v
    check_routing $out
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$design.spef
    foreach corner $corners {
        read_spef -corner $corner $out/$design.spef
    }
}

# Note every cell and its master, for the cells that a repair or patch then changes
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# List the cells that are new or resized since cell_masters
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Place the new and resized cells with every other cell locked
proc place_changed_cells {before} {
    set changed [changed_cells $before]
    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement
    return $changed
}

# Add the nets of the given cells to a dict of nets by name
proc cell_nets {cells {nets {}}} {
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Drop the wires of the given nets, route them again and fill the rows
proc route_again {out nets layers} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "route: [dict size $nets] nets to route again"
    global_route -end_incremental
    fill_rows
    route_in_detail $out [lindex $layers 0] [lindex $layers 1]
}
