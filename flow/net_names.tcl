# ============================================================================
# net_names.tcl    Net names that netlist and SPEF readers accept
# ============================================================================

set block [ord::get_db_block]

# Repair can leave a port's name on an internal net, and the netlist would
# then drive that port twice. The new name has no brackets, since the SPEF
# reader takes scan_out[2]_driver for a bit of a bus and finds no such net.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[string map {\[ _ \] {}} [$bterm getName]]_driver"
    }
}

# The tree's pad buffers and their nets share a name stem, and a numbered
# net can end up with the same name as a numbered buffer. Verilog readers
# refuse a netlist where a net and an instance share a name, and the SPEF
# reader takes such a net's nodes for the buffer's pins.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}
