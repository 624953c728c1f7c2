# ============================================================================
# eco_size.tcl    Rounding revision: drive sizes on its routed parasitics
# ============================================================================

# The placement estimate of eco.tcl sees the new nets as straight lines. In
# run V18 the router took some of them round the full rows by the output
# registers (eco_net_125: 721 um of wire for 43 um between its pins), and an
# xor2_1 drove 140.8 fF at 4.35 ns of slew, so the revision missed setup by
# 5.019 ns. Here the new cells, and the base cells that drive their nets,
# go one size up wherever the extracted route puts a pin over its limit.
# The route of the resized nets takes some of them round again, so sizing
# runs a second round on that route's own extraction. SIZE_FROM names the
# extracted database, SIZE_TO the stage that this round writes.
set from $::env(SIZE_FROM)
set to   $::env(SIZE_TO)
read_db build/flow/$from.odb
source flow/timing_corners.tcl
read_spef -corner ss_100C_1v60 build/flow/${from}_ss_100C_1v60.spef
read_spef -corner ff_n40C_1v95 build/flow/${from}_ff_n40C_1v95.spef

# Port budgets count from the register nearest the mean clock arrival, so
# the SDC is read again on the extracted wires, as sign-off reads it
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Signals stay on met1 to met4, and met5 carries only the grid
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Cells of the revision
# ----------------------------------------------------------------------------

# New cells carry the patch's eco_ prefix. Their nets' drivers in the base
# may be sized too, and no clock cell changes.
set names [dict create]
foreach inst [$block getInsts] {
    if {![string match u_pre_eq/eco_* [$inst getName]]} {
        continue
    }
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set names [[$driver getInst] getName] 1
        }
    }
}
set only [lmap name [dict keys $names] {get_full_name [get_cells $name]}]
puts "ECO sizing: [llength $only] cells of the revision and their drivers"

set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Every net keeps its extracted parasitics until a new route replaces it
global_route -start_incremental

proc worst {label} {
    puts [format "%-10s setup %8.3f ns  slew %5d  capacitance %4d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
worst "Routed"

# Sizing aims 0.1 ns under the SDC's slew limit, as the base's repair does
source flow/drive_size.tcl
set_max_transition 0.9 [current_design]
size_drivers ss_100C_1v60 4 $only
set_max_transition 1.0 [current_design]
worst "Sized"

# Setup repair then resizes the same cells on the paths still short, and
# every other cell keeps its size. Sizing for slew alone left the sticky
# and half registers 0.38 ns short on V18's revision.
set others {}
foreach inst [get_cells -hierarchical *] {
    if {![dict exists $names [[sta::sta_to_db_inst $inst] getName]]} {
        lappend others $inst
    }
}
set_dont_touch $others
repair_timing -setup -setup_margin 0.1 \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
unset_dont_touch $others
worst "Repaired"

# ----------------------------------------------------------------------------
# Placement of the resized cells
# ----------------------------------------------------------------------------

proc changed {inst} {
    return [expr {[lrange [dict get $::start [$inst getName]] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Fill goes within a margin of the resized cells, first 20 um. Taken out
# only in their own rows, it left 14 of them no room within 200 um.
proc take_fill {margin} {
    global block dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[changed $inst]} {
            lappend boxes [$inst getBBox]
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match FILL_* [$inst getName]]} {
            continue
        }
        set fill [$inst getBBox]
        foreach box $boxes {
            if {[$fill xMax] > [$box xMin] - $margin * $dbu && [$fill xMin] < [$box xMax] + $margin * $dbu
                    && [$fill yMax] > [$box yMin] - $margin * $dbu && [$fill yMin] < [$box yMax] + $margin * $dbu} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Only the changed cells move. A tie cell beside some cells breaks npc.2, so
# it keeps one site either side while the legalizer runs. Fill may abut it.
proc place_changed {displacement} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set failed [catch {detailed_placement -max_displacement $displacement}]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $failed
}

# The second round found no room within 200 um for one xor2 on V19's
# revision, so a failed legalization takes fill out to 60 um and reaches
# further, and if that fails too, the cells that grew go back to their old
# size and place
set removed [take_fill 20]
if {[place_changed {200 40}]} {
    incr removed [take_fill 60]
    puts "ECO sizing: legalization within 200 um failed, fill taken out to 60 um"
    if {[place_changed {600 120}]} {
        set reverted 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $start $name]} {
                continue
            }
            lassign [dict get $start $name] master x y orient
            set old [$db findMaster $master]
            if {[$inst getMaster] ne $old && [[$inst getMaster] getWidth] > [$old getWidth]} {
                replace_cell [get_cells $name] $master
                $inst setOrient $orient
                $inst setLocation $x $y
                incr reverted
            }
        }
        puts "ECO sizing: legalization failed again, $reverted grown cells returned"
        if {[place_changed {600 120}]} {
            error "ECO sizing: the resized cells could not be legalized"
        }
    }
}
check_placement -verbose

filler_placement -prefix FILL_ {
    sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set touched {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || ![changed $inst]} {
        continue
    }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}

# The wires go after the global route, which took nets round full gcells
# when they went first (run V20)
global_route -end_incremental -allow_congestion

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

puts [format "ECO sizing: %d cells resized, %d moved, %d fill cells taken out, %d nets routed again" \
    $resized $moved $removed [llength $touched]]

set file [open build/flow/${to}.txt w]
puts $file [format "%-24s %6d" "Cells resized" $resized]
puts $file [format "%-24s %6d" "Cells moved" $moved]
puts $file [format "%-24s %6d" "Nets rerouted" [llength $touched]]
close $file

# The nets are routed in a session of their own (flow/route_eco.tcl)
write_db build/flow/${to}_placed.odb
set file [open build/flow/${to}_touched.txt w]
puts $file [join [lmap net $touched {$net getName}] \n]
close $file
close [open build/flow/${to}_cleared.txt w]
