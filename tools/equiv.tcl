# Equivalence of a netlist with the RTL

set options [dict merge {-blackbox {} -wall 3600} $argv]
set top [dict get $options -top]
set clocks [dict get $options -clocks]

# Work in the real folder, with the inputs one level below
# eqcheck refuses paths through links and inputs in its own folder.
set out [file normalize [dict get $options -out]]
file delete -force $out
file mkdir $out/in
puts "equiv: $top in $out"

# List the slow-corner libraries, as synthesis read them
set platform [file normalize $::env(FLOW_HOME)/platforms/asap7]
set libraries {}
foreach tag {RVT LVT SLVT} {
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
lappend libraries \
    $platform/lib/NLDM/fakeregfile_128x64.lib \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib

# Write the reference without the scan outputs
set list_file [open [dict get $options -files]]
set files {}
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files [file normalize $line] }
}
close $list_file
set command [list gatesyn ref --top $top -o $out/in/ref.v --findings $out/in/findings.txt --remove-port scan_out]
foreach library $libraries { lappend command --lib $library }
if {[dict get $options -blackbox] ne ""} { lappend command --blackbox [dict get $options -blackbox] }
puts "equiv: writing the reference"
exec {*}$command {*}$files >@ stdout 2>@ stderr

# Copy the netlist without the scan outputs
# The chains drive scan_out only in the netlist, and scan_en is held at 0 below.
set netlist_file [open [dict get $options -netlist]]
set netlist [read $netlist_file]
close $netlist_file
set header_end [string first ";" $netlist [string first "module $top" $netlist]]
set header [string range $netlist 0 $header_end]
regsub {,\s*scan_out\s*(?=[,)])} $header "" header
regsub {\(\s*scan_out\s*,\s*} $header "(" header
set body [string range $netlist [expr {$header_end + 1}] end]
regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;} $body {wire \1scan_out;} body
set copy [open $out/in/net.v w]
puts -nonewline $copy $header$body
close $copy

# Copy the synthesis stages as hints
file copy [file normalize [dict get $options -stages]] $out/in/stages

# Read the reference's findings
# An x or an undriven net in the RTL lets the netlist take any value there.
set golden_x free
set findings_file [open $out/in/findings.txt]
foreach line [split [read $findings_file] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings_file

# Write the job
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: [dict get $options -wall]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the check, where only exit 0 passes
cd $out
puts "equiv: running eqcheck, up to [dict get $options -wall] s"
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options_out]
if {$status} {
    set code [lindex [dict get $options_out -errorcode] end]
    puts "equiv: FAIL, eqcheck exit $code"
    exit 1
}
puts "equiv: PASS"
