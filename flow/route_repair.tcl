# ============================================================================
# route_repair.tcl    Slew, capacitance and timing repair after routing
# ============================================================================

# Repair margins in ns
set setup_margin 0.05
set hold_margin  0.05

read_db build/flow/10_route_extract.odb
source flow/timing_corners.tcl
read_spef -corner ss_100C_1v60 build/flow/routed_ss_100C_1v60.spef
read_spef -corner ff_n40C_1v95 build/flow/routed_ff_n40C_1v95.spef

set block [ord::get_db_block]
file mkdir build/flow/reports

# Signals stay on met1 to met4, and met5 carries only the grid
set_routing_layers -signal met1-met4 -clock met3-met4

# A tie cell beside some cells breaks npc.2, so it keeps one site either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set keep_violations [expr {[info exists ::env(ROUTE_WITH_VIOLATIONS)] && $::env(ROUTE_WITH_VIOLATIONS)}]

proc figures {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set line [format "%-14s setup %8.3f ns  hold %8.3f ns  slew %5d  capacitance %4d" $label \
        [expr {$setup * 1e9}] [expr {$hold * 1e9}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

set before [figures "Routed"]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fill and decap go, so that new and larger cells find room, and return
# before the route
foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every net keeps its extracted parasitics, and a resized cell's nets keep
# their wires. A hold buffer's new net has no wire to read until the next
# extraction.
global_route -start_incremental

# Each input port should drive one buffer beside its pin. The placer put
# most port buffers beside their loads, up to 600 um inland, and the port
# net of ctl_data[21] took a detour of 505 fF there, while scan_in[6] lost
# its buffer in scan stitching (run V4). A port whose only load is no
# buffer, or whose load sees more than 0.9 ns of slew at ss, gets a buffer
# at its pin. The buffer before it stays.
set port_buffer sky130_fd_sc_hd__buf_8
set port_count  0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    set first [lindex $loads 0]
    set cell  [lindex [get_lib_cells -quiet */[[[$first getInst] getMaster] getName]] 0]
    set slew  [get_property [get_pins [$first getName /]] slew_max]
    if {[llength $loads] == 1 && $cell ne "" && [get_property $cell is_buffer] && $slew <= 0.9} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set dbu [$block getDefUnits]
    insert_buffer -load_pins [lmap iterm $loads {$iterm getName /}] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts [format "Port %s: buffer at its pin, %d loads, %.2f ns of slew before" [$bterm getName] [llength $loads] $slew]
    incr port_count
}
puts "Port buffers added: $port_count"

# Each driver of a pin over its slew or capacitance limit is taken one size
# up, for a few rounds. repair_design is not used here. On extracted
# parasitics it added 11 buffers for 1,127 pins over slew at ss (run Q1),
# and the router then took two of their new nets round full channels, one
# over 1.5 mm. Cells that drive a clock net keep their size.
source flow/drive_size.tcl

# Sizing aims under the SDC's slew limit of 1.0 ns, since sign-off's
# extraction read pins up to 0.37 ns over OpenROAD's own (run V2)
set slew_limit  1.0
set slew_margin 0.1
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]

size_drivers ss_100C_1v60 4
set_max_transition $slew_limit [current_design]
figures "Sized"

# Setup repair only resizes. Buffer removal crashed it on this database
# (signal 11 in UnbufferMove), and new buffers or clones would get new nets
# that the router takes round full channels. A swapped pin loses its
# extracted wire until the next extraction, so pin swaps are judged too
# well: the repair of run V4 judged -0.002 ns where the same wires read
# -0.324 ns, and with sizing alone the two agree.
repair_timing -setup -setup_margin $setup_margin \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

set repaired [figures "Repaired"]

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

proc changed {inst} {
    set name [$inst getName]
    if {![dict exists $::start $name]} {
        return 1
    }
    return [expr {[dict get $::start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Only new and resized cells move: every other cell is locked around the
# legalizer
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![changed $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {500 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    if {![changed $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Repair: $changed_cells cells new, resized or moved, [llength $touched] nets routed again"

global_route -end_incremental -allow_congestion

# Fill may abut the tie cells, whose padding holds only for the legalizer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix FILL_ {
    sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
check_placement -verbose
global_connect

# As in the first route, ROUTE_WITH_VIOLATIONS keeps the router to its first
# two passes, whose violations stay
set route_args {-output_drc build/flow/reports/route_repair_drc.rpt -verbose 1}
if {$keep_violations} {
    lappend route_args -droute_end_iter 1
}
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set unrouted 0
foreach net $touched {
    if {[$block findNet [$net getName]] ne "NULL" && [$net getWire] eq "NULL"
            && [$net getITermCount] + [$net getBTermCount] > 1} {
        puts "Repair: net [$net getName] has no wire"
        incr unrouted
    }
}
set violations [drt::detailed_route_num_drvs]
set file [open build/flow/reports/route_repair.txt w]
foreach line [list $before $repaired \
        [format "%-14s %d" "Changed cells" $changed_cells] \
        [format "%-14s %d" "Routed again" [llength $touched]] \
        [format "%-14s %d" "Unrouted" $unrouted] \
        [format "%-14s %d" "Violations" $violations]] {
    puts $file $line
}
close $file

if {$unrouted > 0} {
    error "route repair: $unrouted changed nets are not routed"
}
if {!$keep_violations && $violations > 0} {
    write_db build/flow/10_route_repair_failed.odb
    error "route repair: detailed route is not clean"
}

write_db build/flow/10_route_repair.odb
