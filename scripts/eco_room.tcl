# ============================================================================
# eco_room.tcl    Room for the rounding change at the pre-equalizer
# ============================================================================

# DATABASE names the database, and SPEF its slow-corner parasitics if it is
# routed. Without SPEF the placement estimate is used.
set database build/flow/final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
read_db $database
source flow/timing_corners.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {[info exists ::env(SPEF)]} {
    read_spef -corner ss_100C_1v60 $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Limits of the specification's change provisions
set slack_floor  3.0
set density_cap  60.0
set spare_sinks  4

set failures 0
set stage {}
foreach inst [$block getInsts] {
    if {[string match {u_pre_eq/fft_in_*} [$inst getName]]} {
        lappend stage $inst
    }
}
if {[llength $stage] == 0} {
    puts "ERROR: no pre-equalizer output registers found"
    exit 1
}

# ----------------------------------------------------------------------------
# Setup slack, clock leaf and chain neighbours per register
# ----------------------------------------------------------------------------

# Hold and repair buffers can sit between neighbours, so both directions
# are followed through them
proc is_repeater {inst} {
    return [regexp {__(buf|dlygate|dlymetal|clkbuf)} [[$inst getMaster] getName]]
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[is_repeater $inst]} {
                return [driver_of [$inst findITerm A]]
            }
            return [$inst getName]
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return "-"
}

proc scan_loads {net} {
    set loads {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal]} {
            continue
        }
        if {[[$other getMTerm] getName] eq "SCD"} {
            lappend loads [$inst getName]
        } elseif {[is_repeater $inst]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            lappend loads [$inst getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
    }
    return $loads
}

proc scan_loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    set loads [scan_loads $net]
    return [expr {[llength $loads] ? [join $loads ,] : "-"}]
}

set worst  1e9
set leaves [dict create]
puts [format "%-34s %8s  %-28s %-34s %s" Register Slack "Clock net (sinks)" "Chain from" "Chain to"]
foreach inst $stage {
    set name [$inst getName]
    set slack [get_property [get_pins $name/D] slack_max]
    set worst [expr {min($worst, $slack)}]

    set clock_net [[$inst findITerm CLK] getNet]
    set sinks [llength [$clock_net getITerms]]
    incr sinks -1
    dict set leaves [$clock_net getName] $sinks

    set from [driver_of [$inst findITerm SCD]]
    set to   [scan_loads_of [$inst findITerm Q]]
    puts [format "%-34s %8.3f  %-28s %-34s %s" $name $slack "[$clock_net getName] ($sinks)" $from $to]
}

# ----------------------------------------------------------------------------
# Density within 60 um of the registers
# ----------------------------------------------------------------------------

# Fill, decap and taps are free room for the change, so only logic counts
source flow/eco_room.tcl
set used  0.0
set sites 0.0
foreach box [stage_boxes $block 60] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] wx0 wy0 wx1 wy1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $wy0 && [$row_box yMax] <= $wy1} {
            set overlap [expr {max(0, min([$row_box xMax], $wx1) - max([$row_box xMin], $wx0))}]
            set sites [expr {$sites + double($overlap) * [$row_box dy]}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [$master getType]
        if {[$master isBlock] || $kind in {CORE_SPACER CORE_WELLTAP}
                || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
            continue
        }
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= $wx0 && [$inst_box xMax] <= $wx1
                && [$inst_box yMin] >= $wy0 && [$inst_box yMax] <= $wy1} {
            set used [expr {$used + double([$inst_box getDX]) * [$inst_box getDY]}]
        }
    }
}
set density [expr {100 * $used / $sites}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A leaf can take the change's flops when it stays within the tree
# builder's default cluster of 20 sinks with four more
set cluster_size 20
set full_leaves 0
dict for {net sinks} $leaves {
    if {$sinks + $spare_sinks > $cluster_size} {
        incr full_leaves
    }
}

puts ""
puts [format "Output stage: %d registers on %d clock nets" [llength $stage] [dict size $leaves]]
puts [format "Worst setup slack at ss:    %7.3f ns (at least %.1f)" $worst $slack_floor]
puts [format "Density within 60 um:       %7.1f %% (at most %.0f)" $density $density_cap]
puts [format "Leaves without room for %d: %d" $spare_sinks $full_leaves]

if {$worst < $slack_floor} {
    puts "FAIL: output stage setup slack"
    incr failures
}
if {$density > $density_cap} {
    puts "FAIL: density around the output stage"
    incr failures
}
if {$full_leaves > 0} {
    puts "FAIL: clock leaves without room for four sinks"
    incr failures
}
puts [expr {$failures ? "ECO ROOM FAIL" : "ECO ROOM PASS"}]
exit [expr {$failures ? 1 : 0}]
