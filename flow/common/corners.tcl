# Kit and macro views by corner

set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]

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

# Read each corner, cells before macros
# The memories have one typical view, which every corner takes. A hardened block's view for a
# corner is found by replacing _slow in the name of its slow view.
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach flavor $threshold_flavors {
        set tag [dict get {R RVT L LVT SL SLVT} $flavor]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_${date}.lib*]
            read_liberty -corner $corner $liberty
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach liberty $::env(BLOCK_LIBS) {
            read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $liberty]
        }
    }
}
