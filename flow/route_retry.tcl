# ============================================================================
# route_retry.tcl    Detailed route that survives a pin without access point
# ============================================================================

# The router can stop on a pin of a cell that the repair did not touch
# (DRT-1231, a pin with no access point, on a reset flop of the status
# queue in runs V9 and V10). That cell's nets lose their wires too, and the
# route runs again. The router's lines go to the log as it runs and are
# kept for the pin's name, since the error itself carries only its number.
# Returns the names of the nets whose wires were taken out.
proc detailed_route_retry {block route_args attempts label} {
    set rerouted {}
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return $rerouted
        }
        if {$attempt == $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error "$label: detailed route stopped: $message"
        }
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
        }
        if {$inst eq "NULL"} {
            error "$label: no instance for pin $pin"
        }
        global_route -start_incremental
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend rerouted [$net getName]
            }
        }
        global_route -end_incremental -allow_congestion
        puts "$label: pin $pin had no access point, its cell's nets routed again"
    }
    return $rerouted
}
