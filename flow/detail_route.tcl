# ============================================================================
# detail_route.tcl    Decap and fill, detailed route, DRC and antennas
# ============================================================================

# Router passes and rounds of diode repair
set end_iteration  9
set antenna_rounds 0

# The router's later passes work only round its markers. On the global
# route of run V5 its first two passes left 15,695 violations, and the
# next six took them to 14,627, 4,074, 2,093, 1,478, 1,234 and 1,175 (run
# D1). Over half of the rest lie at the pins of the turned macros, which
# further passes hardly clear, and the router would keep at them to its
# 64th pass, in every round of diode repair too.
#
# A round of diode repair after the route put in 2,392 diodes for 695 nets
# over the antenna ratio, and its reroute started again from 22,369
# violations (run D2, stopped), so the route takes no diode round until the
# diodes go in before detailed routing.
#
# ROUTE_WITH_VIOLATIONS keeps a route that still has violations as the
# stage's database, so that the later stages and sign-off can judge it.
set keep_violations [expr {[info exists ::env(ROUTE_WITH_VIOLATIONS)] && $::env(ROUTE_WITH_VIOLATIONS)}]

read_db build/flow/8_global_route.odb
file mkdir build/flow/reports

set block [ord::get_db_block]

# Signals stay on met1 to met4, and met5 carries only the grid
set_routing_layers -signal met1-met4 -clock met3-met4

set route_args [list \
    -output_drc build/flow/reports/detail_route_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1]

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------

# Every gap is filled ahead of routing, so that the router sees the cells'
# rails and shapes and works around them. Cells dropped into a routed
# design can break spacing to wires already there. Decap takes each gap of
# three sites or more, and plain fill the rest.
proc place_fill {} {
    filler_placement -prefix FILL_ {
        sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
        sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    }
    check_placement -verbose
    global_connect
}

place_fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route {*}$route_args
write_db build/flow/9_detail_route_first.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A diode needs a free site beside its gate, so the fill goes before each
# round and returns after it. remove_fillers would leave the decap cells.
set round 0
while {$round < $antenna_rounds && [check_antennas] > 0} {
    incr round
    puts "Antenna round $round"
    foreach inst [$block getInsts] {
        if {[string match FILL_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2
    place_fill
    detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file build/flow/reports/detail_route_antennas.rpt]
set routed     [design_is_routed -verbose]
report_design_area
puts "Detailed route: $violations DRC violations, $antennas antenna violations, $round antenna rounds"

# A failed route is kept under its own name for the DRC viewer, so that
# make does not take it for a finished stage
if {!$keep_violations && ($violations > 0 || $antennas > 0 || !$routed)} {
    write_db build/flow/9_detail_route_failed.odb
    error "detailed route is not clean"
}

write_db build/flow/9_detail_route.odb
