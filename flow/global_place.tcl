# ============================================================================
# global_place.tcl    Global placement, scan stitching and timing placement
# ============================================================================

read_db build/flow/4_pdn.odb
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Each port gets a buffer near its pin, so long nets start and end in cells.
# Left to choose, buffer_ports took a clock delay cell, which cost 0.6 ns on
# the worst input path.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# A tie cell beside some cells breaks npc.2, so it keeps one site either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routing-driven mode inflated cells near the macros until the channels
# overflowed, so placement asks for a density of 0.5 only.
#
# Timing-driven placement repairs and rebuffers the design at each timing
# update. With the 10,000-pin scan enable and the resets still unbuffered,
# the first update had not ended after 25 minutes. A first placement without
# timing gives the flops their places, the chains and the enable tree follow
# from those, and repair_design buffers the rest before timing takes over.
global_placement -density 0.5

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------

# A macro output may carry 27.6 fF, about 100 um of wire to its capture
# register. Each capture register is moved in front of its pin, legalized
# there and fixed, so that later placement cannot pull it away. Fences did
# the same in principle, but the placer diverged on such small regions.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set gap   [expr {6 * $dbu}]
set captures {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        set side [lindex [lsort -stride 2 -index 1 -integer [list \
            W [expr {$px - [$box xMin]}] E [expr {[$box xMax] - $px}] \
            S [expr {$py - [$box yMin]}] N [expr {[$box yMax] - $py}]]] 0]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro} {
                continue
            }
            set width  [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            switch $side {
                W { $flop setLocation [expr {[$box xMin] - $gap - $width}] [expr {$py - $height / 2}] }
                E { $flop setLocation [expr {[$box xMax] + $gap}] [expr {$py - $height / 2}] }
                S { $flop setLocation [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $height}] }
                N { $flop setLocation [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}] }
            }
            lappend captures $flop
        }
    }
}

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Each input port's buffer goes to its pin and stays there, so the port net
# is a few microns long and timing-driven placement pulls the loads toward
# the pin. Left free, the first placement took the control buffers 480 um
# inland to the parser's logic, the router detoured the port net of ctl_valid
# to 0.322 pF behind the external buf_4, and setup missed by 0.691 ns (run
# V18). A buffer added at the pin after routing drove that same wire and
# made it worse (run X25).
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match *buf* [[$buffer getMaster] getName]] || $buffer in $captures} {
        continue
    }
    set box    [$bterm getBBox]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    lappend port_buffers $buffer
}
puts "Input port buffers at their pins: [llength $port_buffers]"

detailed_placement
foreach inst [concat $captures $port_buffers] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/stitch.tcl

# ----------------------------------------------------------------------------
# Room for the pre-equalizer change
# ----------------------------------------------------------------------------

# The planned rounding change adds cells beside the pre-equalizer's output
# registers, where density must stay at or below 60%. Placement reached 61%
# there, so the area within 60 um of them is held to 50% from here on. The
# registers lie along a column about 1 mm long, and one blockage over their
# bounding box took 0.34 mm2 from the rest of the design, so the squares
# around them are merged only where they overlap.
source flow/eco_room.tcl
set stage_boxes [stage_boxes $block 60]
foreach box $stage_boxes {
    create_blockage -max_density 50 -region $box
}

# ----------------------------------------------------------------------------
# Channel density
# ----------------------------------------------------------------------------

# Gaps of up to 90 um between macros carry the data pins' nets and every
# route past the macros. Logic placed in them joins its unit across the
# macro beyond, and the router then crossed the macro where the channels
# were full (run R2: 179 nets). From here on they are held at 5%, so that
# only the fixed capture registers and the few cells that the macro pins
# pull in stay. Detailed placement removes these blockages with the others.
set channel_density 5
set narrow [expr {90 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set region {}
        if {$y_overlap > 0 && [$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] <= $narrow} {
            set region [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        }
        if {$x_overlap > 0 && [$b yMin] >= [$a yMax] && [$b yMin] - [$a yMax] <= $narrow} {
            set region [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
        }
        if {$region ne ""} {
            create_blockage -max_density $channel_density -region [lmap value $region {expr {$value / double($dbu)}}]
        }
    }
}

# Strips of up to 90 um between a macro and the core edge, the keep-out or
# the band over the turned macros are held the same way. Cells placed
# there join their unit across the macro beside them.
set obstacles {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend obstacles [$blockage getBBox]
    }
}
set core [$block getCoreArea]
foreach a $macros {
    set strips {}
    foreach b $obstacles {
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$y_overlap > 0 && [$b xMin] > [$a xMax] && [$b xMin] - [$a xMax] <= $narrow} {
            lappend strips [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        }
        if {$x_overlap > 0 && [$b yMin] > [$a yMax] && [$b yMin] - [$a yMax] <= $narrow} {
            lappend strips [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
        }
        if {$x_overlap > 0 && [$a yMin] > [$b yMax] && [$a yMin] - [$b yMax] <= $narrow} {
            lappend strips [list [expr {max([$a xMin], [$b xMin])}] [$b yMax] [expr {min([$a xMax], [$b xMax])}] [$a yMin]]
        }
    }
    foreach {low high} [list [$core xMin] [$a xMin]  [$a xMax] [$core xMax]] {
        if {$high > $low && $high - $low <= $narrow} {
            lappend strips [list $low [$a yMin] $high [$a yMax]]
        }
    }
    foreach {low high} [list [$core yMin] [$a yMin]  [$a yMax] [$core yMax]] {
        if {$high > $low && $high - $low <= $narrow} {
            lappend strips [list [$a xMin] $low [$a xMax] $high]
        }
    }
    foreach region $strips {
        create_blockage -max_density $channel_density -region [lmap value $region {expr {$value / double($dbu)}}]
    }
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# One timing update only, because each one repairs and rebuffers the whole
# design, which took most of this stage's 17 minutes
estimate_parasitics -placement
repair_design
global_placement -timing_driven -density 0.5 -skip_initial_place \
    -timing_driven_net_reweight_overflow {30}

global_connect
write_db build/flow/5_global_place.odb
