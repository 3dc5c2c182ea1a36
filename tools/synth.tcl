# Synthesis of one level

set options [dict merge {-blackbox {}} $argv]
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
set_thread_count 4
puts "synth: $top into $out"

# Read the slow corner, regular Vt first for flops and clock buffers
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach tag {RVT LVT SLVT} {
    lappend cell_libs \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
read_liberty $cell_libs

# Read the memories last
# The first library sets the units, and theirs are ns and pF.
read_liberty [list \
    $platform/lib/NLDM/fakeregfile_128x64.lib \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Bar odd sizes, scan and gate cells, and flops that have no scan twin
# Flops come from the regular Vt alone, so that the scan swap finds an SDFH of the same Vt.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* \
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL \
    DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL from its list
set files {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list_file
if {[dict get $options -blackbox] ne ""} {
    read_rtl -top $top -blackbox [dict get $options -blackbox] $files
} else {
    read_rtl -top $top $files
}

# Keep every register under its RTL name, true polarity
# The outline is not frozen yet, and the RTL check of sign-off pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Keep the kit cells that the wrappers instantiate
# Before synthesis the only kit cells are those of the clock-cell wrappers: buffers, muxes and gates.
set wrapper_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
puts "synth: [llength $wrapper_cells] wrapper cells kept"
if {[llength $wrapper_cells]} {
    set_dont_touch $wrapper_cells
}

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 30 -group_path_count 10 -fields {fanout cap slew} > $out/setup.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
puts "synth: wrote $out/$top.v"
