# ============================================================================
# stitch.tcl    Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flip-flops by domain
# ----------------------------------------------------------------------------

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through 40 um bands, so each link reaches a neighbour.
# The flops of one clock gate are chained together, gate after gate, because
# a link between two gated trees sees their skew of up to half a nanosecond
# and missed hold on scan inputs after routing (run R3).
proc serpentine {flops} {
    global block
    set band  [expr {40 * [$block getDefUnits]}]
    set gates {}
    foreach inst $flops {
        dict lappend gates [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed_gates {}
    dict for {clock members} $gates {
        set rows [lmap inst $members {expr {[lindex [centre $inst] 1] / $band}}]
        lappend keyed_gates [list [expr {[tcl::mathop::+ {*}$rows] / double([llength $rows])}] $members]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed_gates] {
        set keyed {}
        foreach inst [lindex $entry 1] {
            lassign [centre $inst] x y
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        lappend order {*}[lmap item $sorted {lindex $item 2}]
    }
    return $order
}

# Equal shares of the flops, split along one axis
proc split_by {flops axis parts} {
    set index  [expr {$axis eq "x" ? 0 : 1}]
    set keyed  [lmap inst $flops {list [lindex [centre $inst] $index] $inst}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set groups {}
    set size   [expr {double([llength $sorted]) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $sorted [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
    }
    return $groups
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The core domain takes eight chains over two rows of four regions with
# equal flop counts. Chain 8 holds the sample domain.
set chains {}
foreach half [split_by [scan_flops core_clk] y 2] {
    foreach region [split_by $half x 4] {
        lappend chains [serpentine $region]
    }
}
lappend chains [serpentine [scan_flops sample_clk]]

# A chain must not end on a synchronizer's first stage, or the crossing
# check sees that stage reach a port. The last flop that is none moves to
# the end, since the bits of a wide synchronizer often sit side by side.
proc first_stage {inst} {
    return [regexp {/stage1(\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]]]
}

proc end_off_first_stage {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {![first_stage $inst]} {
            return [concat [lreplace $chain $position $position] [list $inst]]
        }
    }
    error "Scan chain holds only synchronizer first stages"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    global block
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A cell whose outputs drive nothing goes, and so does each cell that fed
# only it
proc remove_unloaded {inst} {
    set outputs {}
    set inputs  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![$iterm isOutputSignal]} {
            lappend inputs $net
        } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            return
        } else {
            lappend outputs $net
        }
    }
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            remove_unloaded [$driver getInst]
        }
    }
}

# Each scan_out is gated by test_mode, so that it is 0 in functional mode as
# in the RTL. A reset on the last flop is not enough: such a flop can load
# unknown data after reset, as the status queue's event words do, and only
# the reset synchronizers' flops stay known whatever the data.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set core        [$block getCoreArea]

# Clock gates keep test_mode on SCE
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        set test_mode [[$inst findITerm SCE] getNet]
        break
    }
}

set chain_index 0
foreach chain $chains {
    set chain [end_off_first_stage $chain]

    set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

    set from [$scan_in getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $from
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $from
        set from [output_net $inst]
    }

    # The gate drives the port's net in place of the RTL's tie-off, and the
    # tie cell and its buffer go
    set port_net [$scan_out getNet]
    set driver   [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        $driver disconnect
        remove_unloaded [$driver getInst]
    }

    # The gate is fixed at its pin, so that the long wire is on the flop's
    # side. With test_mode held at 0 the gate's output is a constant, and
    # repair would never buffer that side.
    set pin  [$scan_out getBBox]
    set x    [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
    set y    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $test_mode

    # Every port has a buffer of its own, and the one that buffer_ports gave
    # this port went with the tie cell, so the gate drives a new one
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain_index"]
    set gated  [odb::dbNet_create $block "scan_out_gated_$chain_index"]
    $buffer setLocation [expr {$x + [$gate_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $port_net

    puts [format "Scan chain %d: %d flip-flops, ends on %s" $chain_index [llength $chain] [[lindex $chain end] getName]]
    incr chain_index
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# repair_design rebuilds a net's parasitics after every buffer it adds, and
# on the 10,000-pin enable that took most of its 20 minutes. The enable gets
# a two-level tree by location instead: a buffer for each 150 um square of
# flops, and one for each 600 um square of those buffers.
proc buffer_by_square {net pins size cell level} {
    global block
    set dbu     [$block getDefUnits]
    set squares {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        dict lappend squares "[expr {int($x / ($size * $dbu))}],[expr {int($y / ($size * $dbu))}]" [list $pin $x $y]
    }
    set inputs {}
    foreach {square members} $squares {
        if {[llength $members] == 1} {
            lappend inputs [lindex $members 0 0]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set count [llength $members]
        set name  "scan_enable_${level}_[string map {, _} $square]"
        set buffer [insert_buffer -buffer_cell $cell -net $net -buffer_name $name -net_name $name \
            -load_pins [lmap member $members {lindex $member 0}] \
            -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    }
    return $inputs
}

# The port buffer drives the enable net by now, so it is found from a flop
set enable_net  [get_nets -of_objects [get_pins "[[lindex $chains 0 0] getName]/SCE"]]
set enable_pins [get_pins -of_objects $enable_net -filter "direction == input"]
set leaf_inputs [buffer_by_square $enable_net $enable_pins 150 sky130_fd_sc_hd__buf_4 leaf]
buffer_by_square $enable_net $leaf_inputs 600 sky130_fd_sc_hd__buf_8 branch
