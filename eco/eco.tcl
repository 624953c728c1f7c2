# ============================================================================
# eco.tcl    Rounding change on the routed base database
# ============================================================================

read_db build/flow/final.odb
source flow/timing_corners.tcl
source build/eco/patch.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Signals stay on met1 to met4, as in the base
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name is not in the database"
    }
    return $inst
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc is_physical {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
                  || [string match sky130_fd_sc_hd__decap_* [$master getName]]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Output registers and neighbours
# ----------------------------------------------------------------------------

# The unit's output registers are its flip-flops whose data reaches a
# flip-flop of another unit, through repair buffers at most
proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc feeds_other_unit {net unit depth} {
    foreach load [$net getITerms] {
        set other [$load getInst]
        if {[$load getIoType] eq "OUTPUT" || [[$load getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[is_flop $other] && ![string match "$unit*" [$other getName]]} {
            return 1
        }
        if {$depth > 0 && [is_repeater $other]} {
            set next [[$other findITerm X] getNet]
            if {$next ne "NULL" && [feeds_other_unit $next $unit [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set unit     "$patch_instance/"
set outputs  {}
foreach inst [$block getInsts] {
    if {![string match "$unit*" [$inst getName]] || ![is_flop $inst]} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [feeds_other_unit $net $unit 4]} {
        lappend outputs $inst
    }
}
puts "ECO: [llength $outputs] output registers in $patch_instance"

set changed {}
foreach name $patch_changed {
    set inst [find_inst $name]
    if {$inst ni $outputs} {
        puts "ECO: note, changed register $name is not an output register"
    }
    lappend changed $inst
}
if {[llength $changed] == 0} {
    error "ECO: the patch changes no register"
}

lassign {0 0} sum_x sum_y
foreach inst $changed {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set site_x [expr {$sum_x / [llength $changed]}]
set site_y [expr {$sum_y / [llength $changed]}]
puts [format "ECO: output registers centred at (%.1f, %.1f) um" [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start [dict create]
foreach inst [$block getInsts] {
    if {![is_physical $inst]} {
        dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each new register takes the scan twin of its synthesized cell
set touched [dict create]
set created {}
set new_flops {}
foreach entry $patch_added {
    lassign $entry name master_name
    set scan_name [regsub {__} $master_name {__s}]
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
        error "ECO: no scan twin $scan_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $site_x $site_y
    lappend created $inst
    lappend new_flops $inst
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

foreach entry $patch_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $site_x $site_y
    lappend created $inst
}

# Old data nets are taken before any register is reconnected
set old_inputs [dict create]
foreach inst $changed {
    dict set old_inputs [$inst getName] [[$inst findITerm D] getNet]
}

set net_count 0
proc output_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::unit}eco_net_[incr ::net_count]"]
        $iterm connect $net
    }
    return $net
}

proc patch_net {key} {
    set kind [lindex $key 0]
    switch -- $kind {
        cell - new {
            return [output_net [lindex $key 1] [lindex $key 2]]
        }
        reg {
            set net [[[find_inst [lindex $key 1]] findITerm [lindex $key 2]] getNet]
        }
        input {
            set net [dict get $::old_inputs [lindex $key 1]]
        }
        default {
            error "ECO: the patch needs a $kind connection, which this stage does not make"
        }
    }
    if {$net eq "NULL"} {
        error "ECO: $key has no net in the database"
    }
    return $net
}

foreach entry $patch_connections {
    lassign $entry inst_name pin
    set key [lrange $entry 2 end]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin"
    }

    # A copied cell's own output keeps the net that its loads were given
    if {[$iterm getIoType] eq "OUTPUT"} {
        dict set touched [[output_net $inst_name $pin] getName] 1
        continue
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    set net [patch_net $key]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# The old data cones are swept back from the reconnected nets, and gates that
# still drive anything stay
set removed 0
set queue [dict values $old_inputs]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [$block findNet [$net getName]] eq "NULL"} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || [is_flop $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $input_net ne "NULL" && ![$input_net isSpecial]} {
            lappend queue $input_net
            dict set touched [$input_net getName] 1
        }
    }
    puts "ECO: removing [$driver getName]"
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    incr removed
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new gate starts at the mean of the cells it connects to, and the new
# registers stay by the output registers
proc pull {inst} {
    lassign {0 0 0} sum_x sum_y count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}

for {set round 0} {$round < 5} {incr round} {
    foreach inst $created {
        if {$inst ni $new_flops} {
            pull $inst
        }
    }
}
foreach inst $created {
    $inst setPlacementStatus PLACED
}

# The cone keeps the drive strengths that synthesis chose without wires.
# Each new cell over its slew or capacitance limit at ss on placement
# parasitics goes one size up, aiming 0.1 ns under the slew limit as the
# base's route repair does. The timer names cells without the database's
# escapes, so the list is in its names.
source flow/drive_size.tcl
estimate_parasitics -placement
set_max_transition 0.9 [current_design]
set timing_names [lmap inst $created {get_full_name [get_cells [$inst getName]]}]
set resized [size_drivers ss_100C_1v60 4 $timing_names]
set_max_transition 1.0 [current_design]

# Fill is taken out only around the new cells, and goes back after placement
set margin [expr {20 * $dbu}]
lassign [list 1e12 1e12 -1e12 -1e12] window_x0 window_y0 window_x1 window_y1
foreach inst $created {
    lassign [$inst getLocation] x y
    set window_x0 [expr {min($window_x0, $x - $margin)}]
    set window_y0 [expr {min($window_y0, $y - $margin)}]
    set window_x1 [expr {max($window_x1, $x + $margin)}]
    set window_y1 [expr {max($window_y1, $y + $margin)}]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {$x >= $window_x0 && $x <= $window_x1 && $y >= $window_y0 && $y <= $window_y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }
}
puts [format "ECO: %d fill cells taken out of (%.1f, %.1f) to (%.1f, %.1f) um" $fill_removed \
    [expr {$window_x0 / $dbu}] [expr {$window_y0 / $dbu}] [expr {$window_x1 / $dbu}] [expr {$window_y1 / $dbu}]]

# Only the new cells move: every other cell is locked around the legalizer
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $created && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock leaves, reset and scan
# ----------------------------------------------------------------------------

# A new register, once placed, joins the leaf of the pre-equalizer's clock
# whose buffer lies nearest, among the leaves within the tree builder's
# cluster of 20 sinks and without the product registers' late buffers. It
# takes the nearest output register's reset and scan enable and enters the
# chain just ahead of it. Joined to that register's own leaf in run V19, the
# new registers 30 to 60 um west of it had the leaf routed round 906 um of
# wire, and their clock pins read 253 ps of slew at tt.
set cluster_size 20
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match u_pre_eq/* [$inst getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" && ![string match *skew* [$buffer getName]]} {
        dict set leaves [[$clock_pin getNet] getName] $buffer
    }
}
foreach flop $new_flops {
    set best ""
    set ranked [lsort -integer -index 0 [lmap inst $outputs {list [distance $inst $flop] $inst}]]
    foreach pair $ranked {
        set inst [lindex $pair 1]
        if {[$inst findITerm SCD] ne "NULL"
                && ([$flop findITerm RESET_B] eq "NULL" || [$inst findITerm RESET_B] ne "NULL")} {
            set best $inst
            break
        }
    }
    if {$best eq ""} {
        error "ECO: no output register with a scan input for [$flop getName]"
    }

    set leaf ""
    set nearest ""
    dict for {name buffer} $leaves {
        set net [$block findNet $name]
        set reach [distance $buffer $flop]
        if {[sinks $net] < $cluster_size && ($nearest eq "" || $reach < $nearest)} {
            set leaf    $net
            set nearest $reach
        }
    }
    if {$leaf eq ""} {
        error "ECO: no leaf with room for [$flop getName]"
    }
    [$flop findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    foreach pin {RESET_B SET_B SCE} {
        if {[$flop findITerm $pin] ne "NULL"} {
            set net [[$best findITerm $pin] getNet]
            [$flop findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
    }

    set chain_net [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$flop findITerm SCD] connect $chain_net
    [$best findITerm SCD] connect [output_net [$flop getName] Q]
    dict set touched [$chain_net getName] 1
    puts [format "ECO: %s on %s (%d sinks, buffer %.1f um away), chain ahead of %s" [$flop getName] [$leaf getName] [sinks $leaf] [expr {double($nearest) / $dbu}] [$best getName]]
}

# ----------------------------------------------------------------------------
# Connection check
# ----------------------------------------------------------------------------

# Every signal pin of a new cell is on a net with exactly one driver
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set drivers [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            error "ECO: net [$net getName] has $drivers drivers"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# The wires go after the global route, which took nets round full gcells
# when they went first (run V20)
global_route -end_incremental -allow_congestion

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}

proc place_fill {} {
    filler_placement -prefix FILL_ {
        sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
        sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    }
    global_connect
}
place_fill

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set added 0
foreach inst $created {
    incr added
}
set moved 0
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}

set file [open build/eco/eco_figures.txt w]
foreach {label value} [list \
        "Output registers"        [llength $outputs] \
        "Registers changed"       [llength $changed] \
        "Registers added"         [llength $new_flops] \
        "Cells added"             $added \
        "Cells removed"           $removed \
        "Cells resized"           $resized \
        "Cells moved"             $moved \
        "Nets rerouted"           $rerouted] {
    puts [format "ECO: %-24s %6d" $label $value]
    puts $file [format "%-24s %6d" $label $value]
}
close $file

# The touched nets are routed in sessions of their own (flow/route_eco.tcl)
write_db build/eco/9_detail_route_placed.odb
set file [open build/eco/9_detail_route_touched.txt w]
puts $file [join [dict keys $touched] \n]
close $file
close [open build/eco/9_detail_route_cleared.txt w]
