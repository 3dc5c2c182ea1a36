# Tool hooks

# Source a stage's hook from the tool folder that the make include names
# Options that only one layout tool takes stay with the tools, so a stage runs without them
# on another tool.
proc source_hook {name} {
    if {[info exists ::env(HOOKS_DIR)] && $::env(HOOKS_DIR) ne ""
        && [file exists $::env(HOOKS_DIR)/$name.tcl]} {
        puts "hook: $::env(HOOKS_DIR)/$name.tcl"
        uplevel #0 [list source $::env(HOOKS_DIR)/$name.tcl]
    }
}
