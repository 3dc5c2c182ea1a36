# Kit and macro views

set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

# Read the technology, cell and macro views
read_lef $tech_lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lef_dir [expr {[info exists ::env(MACRO_LEF_DIR)] ? $::env(MACRO_LEF_DIR) : "$platform_dir/lef"}]
foreach macro $::env(MACROS) {
    read_lef $macro_lef_dir/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# Read the slow corner, cells before macros
foreach flavor $threshold_flavors {
    set tag [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*]] {
        read_liberty $liberty
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach liberty $block_libs {
    read_liberty $liberty
}
