# Placement reports

# Report utilization of the free core area
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* [$master getType]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set free_area [expr {$core_area - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%% of the free core" \
        $cell_area $macro_area $core_area $utilization]
    set logic 0
    set super_low 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            incr logic
            if {[string match *_SL [$master getName]]} {
                incr super_low
            }
        }
    }
    puts [format "threshold: %d of %d cells SLVT, %.1f%%" $super_low $logic [expr {100.0 * $super_low / max($logic, 1)}]]
    return $utilization
}

# Report slack, overflow and the worst paths
proc report_placement {out} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 20 -format end > $out/worst_endpoints.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out/worst_path.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
    report_design_area
}

# Place for timing and routability, repair, check and estimate congestion
# The router writes no report when nothing overflows, so the last run's report goes first.
proc place_and_check {out density} {
    global placement_seed
    global_placement -timing_driven -routability_driven -density $density \
        -random_seed $placement_seed -incremental

    # Repair slew, load and fanout, which buffers scan_en too
    estimate_parasitics -placement
    repair_design
    global_connect
    detailed_placement
    improve_placement
    check_placement

    # Check what CI holds the flow to
    check_endpoints
    check_macros
    check_supplies
    finish_checks place

    # Estimate congestion with a global route
    file delete -force $out/congestion.rpt
    global_route -allow_congestion -verbose -congestion_iterations 30 \
        -congestion_report_file $out/congestion.rpt
    estimate_parasitics -global_routing
    report_utilization
    report_placement $out
}
