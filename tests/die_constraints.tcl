# Constraints on the linked die

# Return the leaf pin where a partition's divided clock starts
# The bypass mux drives the partition's _o pin, where the top creates the clock. The divider's
# clock buffer may be left off the clock path by the tree stage, so it is taken only without a mux.
proc divider_pin {port kind} {
    foreach name [list u_clocks.u_${kind}_mux.u_mux/Y u_clocks.u_${kind}_buffer.u_buffer/Y] {
        set pin [get_pins -quiet u_port$port/$name]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    error "u_port$port has neither a divider buffer nor a bypass mux for clk_$kind"
}

# Read the top's constraints with the partition clocks on leaf pins
# In the linked die u_port<p>/clk_half_o and clk_bank_o are hierarchical pins and are not found,
# so get_pins answers those two names with the divider pins while the SDC is read. Returns the
# error message, empty when the SDC was read.
proc read_die_constraints {sdc} {
    set pins {}
    foreach port {0 1 2 3 4 5 6 7} {
        foreach kind {half bank} {
            if {[catch {divider_pin $port $kind} pin]} {
                return $pin
            }
            dict set pins u_port$port/clk_${kind}_o $pin
        }
    }
    rename ::get_pins ::get_pins_leaf
    proc ::get_pins {args} [format {
        set name [lindex $args end]
        if {[dict exists {%s} $name]} {
            return [dict get {%s} $name]
        }
        return [::get_pins_leaf {*}$args]
    } $pins $pins]
    set failed [catch {read_sdc $sdc} message]
    rename ::get_pins {}
    rename ::get_pins_leaf ::get_pins
    if {$failed} {
        return $message
    }
    return {}
}
