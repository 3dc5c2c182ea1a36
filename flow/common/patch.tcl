# Functional patch on a routed layout

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common/stage.tcl

set design $::env(DESIGN)
set layers [expr {$design eq $port_top ? $port_layers : $noc_layers}]

# Load the released layout and its parasitics
read_db $::env(BASE_LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
prepare_repair $layers
foreach corner $corners {
    read_spef -corner $corner $::env(BASE_SPEF)
}
report_corner_slack "patch, before"

# Read the edits
source $::env(PATCH_EDITS)
puts "patch: [llength $patch_cells] cells to add, [llength $patch_removed] to remove,\
    [llength $patch_registers] register inputs to move"

set before [cell_masters]

remove_fillers
global_route -start_incremental

# Note a net whose pins change
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

# Remove the gates that fed only the old cones
foreach name $patch_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: cell $name is not in the layout"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# Add the new cones
foreach name $patch_nets {
    odb::dbNet_create $block $name
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "patch: net $name is not in the layout"
    }
    return $net
}
foreach entry $patch_cells {
    lassign $entry name master_name x y connections source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no cell $master_name for $source"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Move each changed register's inputs to its new cone
foreach entry $patch_registers {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# Drop the nets that lost every pin
set dropped 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
global_connect
puts "patch: [llength $patch_cells] cells added, [llength $patch_removed] removed, $dropped nets dropped"

# Place the new cells with every released cell locked
place_changed_cells $before

# Repair the new paths with the released cells held
# Held cells are neither resized nor removed, so repair can only size the new cells and add
# buffers, and the released cells keep their places.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
report_corner_slack "patch, placed"

# Leave every endpoint but the changed registers out of the repair
# The released paths met timing at sign-off and stay as they are, so the repair adds nothing
# on them even where the flow's own view reads them closer than sign-off does.
set patched_pins {}
foreach entry $patch_registers {
    lassign $entry name pin
    lappend patched_pins $name/$pin
}
set patched_pins [get_pins $patched_pins]
set patched_names [dict create]
foreach pin $patched_pins {
    dict set patched_names [get_full_name $pin] 1
}
set other_pins {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $patched_names [get_full_name $pin]]} {
        lappend other_pins $pin
    }
}
set_false_path -to [concat $other_pins [all_outputs]]
report_checks -path_delay min_max -to $patched_pins -format end -group_path_count [llength $patched_pins] \
    > $out/patched_endpoints_placed.rpt
repair_timing -setup -setup_margin $patch_setup_margin -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min_max -to $patched_pins -format end -group_path_count [llength $patched_pins] \
    > $out/patched_endpoints_repaired.rpt
foreach inst $held {
    $inst setDoNotTouch 0
}
place_changed_cells $before

# Count the new and resized cells, and route their nets and the touched nets again
set changed [changed_cells $before]
set resized [llength [lmap inst $changed {expr {[dict exists $before [$inst getName]] ? $inst : [continue]}}]]
puts "patch: [expr {[llength $changed] - $resized}] cells added and $resized resized after repair"
route_again $out [cell_nets $changed $touched] $layers

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
