# ============================================================================
# macros.tcl    SRAM placement by data flow, with channel checks
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Each SRAM is named by its wrapper instance
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [lindex [split [$inst getName] /] end-1] $inst
    }
}

proc size_of {name} {
    global srams dbu
    set master [[dict get $srams $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [size_of u_coef_ram_even] long_w long_h
lassign [size_of u_bitload_ram]   short_w short_h

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Spacing rules
# ----------------------------------------------------------------------------

set channel  60.0
set tie_gap  8.0
set edge_gap 20.0

source flow/grid.tcl

# Routing over an SRAM's top edge fits the global-route grid when the edge
# lies 0.8 um above a multiple of 6.9 um. Other offsets overflowed there.
proc align_top {y height direction} {
    set top   [expr {$y + $height - 0.8}]
    set steps [expr {$direction eq "up" ? ceil($top / 6.9) : floor($top / 6.9)}]
    return [expr {$steps * 6.9 + 0.8 - $height}]
}

# Turned macros sit on the met5 strap pitch from the core's lower edge, at
# their master's offset
proc on_strap_pitch {y direction {master sky130_sram_2kbyte_1rw1r_32x512_8}} {
    global y0 strap_pitch strap_offsets
    set offset [dict get $strap_offsets $master]
    set steps [expr {($y - $y0 - $offset) / $strap_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$y0 + $steps * $strap_pitch + $offset}]
}

# A turned macro's data pins are horizontal met4 stubs, 1.06 x 0.38 um, on a
# layer whose tracks run vertically, and 0.62 um of each stub lies outside
# the macro's met4 obstruction. The router leaves such a pin on a vertical
# met4 wire, which clears the obstruction and overlaps the pin enough only
# where a track lies at a few positions along the stub (runs D2 and A1).
# The small route test scripts/pin_exit.tcl routed each master, in each
# orientation used here and at its height here, at x positions 20 nm apart
# across one met4 pitch, with every signal pin of both side edges tied to
# a port. Each turned macro's lower-left corner lies the distance below
# east of a met4 track, the position with the fewest markers in that test
# once they are weighed by the pins the block connects on each edge
# (run A1). At the positions of run V5 the test counts 790 markers for the
# seven macros where the block's route had 823; at these it counts about
# 180, none for the 512-word delay line.
set track_offsets {
    sky130_sram_2kbyte_1rw1r_32x512_8,R270   0.80
    sky130_sram_1kbyte_1rw1r_32x256_8,R270   0.36
    sky130_sram_2kbyte_1rw1r_32x512_8,R90    0.80
    sky130_sram_2kbyte_1rw1r_32x512_8,MXR90  0.34
    sky130_sram_2kbyte_1rw1r_32x512_8,MYR90  0.30
    sky130_sram_1kbyte_1rw1r_32x256_8,R90    0.50
}
set met4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
set met4_first [lindex [$met4_grid getGridX] 0]
set met4_pitch [expr {[lindex [$met4_grid getGridX] 1] - $met4_first}]

# The nearest such x at or above (up) or at or below (down) x, in um
proc on_track {name orient x direction} {
    global srams track_offsets met4_first met4_pitch dbu
    set key    "[[[dict get $srams $name] getMaster] getName],$orient"
    set offset [expr {round([dict get $track_offsets $key] * $dbu)}]
    set steps  [expr {(round($x * $dbu) - $met4_first - $offset) / double($met4_pitch)}]
    set steps  [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {($met4_first + $offset + $steps * $met4_pitch) / double($dbu)}]
}

proc place_sram {name orient x y} {
    global srams
    set inst [dict get $srams $name]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [format %.3f $x] [format %.3f $y]]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# West column: coefficients and bit loading
# ----------------------------------------------------------------------------

# The even coefficients turn their data edge east, towards the
# pre-equalizer. The bit-loading macro stands turned above them, midway
# between the two coefficient macros, with its data edge east as well and
# its control edge south, so that the walker, the scatter and the
# pre-equalizer share one area east of the column. Facing north into the
# channel under the odd coefficients (run X9), its data and theirs shared
# that channel, and the units that read them had cells on both sides of
# the macro. The odd coefficients sit flush with the north edge and face
# down into a channel over the bit-loading macro's tie-off edge, so their
# read data reach the pre-equalizer without crossing the macro.
set coef_even_y $y0
set coef_odd_y  [expr {$y1 - $long_h}]
set bitload_master [[[dict get $srams u_bitload_ram] getMaster] getName]
set bitload_gap [expr {($coef_odd_y - ($coef_even_y + $long_w) - $short_w) / 2}]
set bitload_y   [on_strap_pitch [expr {$coef_even_y + $long_w + $bitload_gap}] down $bitload_master]

set coef_even_x [on_track u_coef_ram_even MYR90 $x0 up]
set bitload_x   [on_track u_bitload_ram R90 $x0 up]
place_sram u_coef_ram_even MYR90 $coef_even_x $coef_even_y
place_sram u_bitload_ram   R90   $bitload_x   $bitload_y
place_sram u_coef_ram_odd  MY    $x0 $coef_odd_y

# ----------------------------------------------------------------------------
# North-east: output buffer
# ----------------------------------------------------------------------------

# The first half of the buffer (macros 0 and 1) sits in the north-east
# corner above the window unit, data edges facing a channel that drops to
# the transmit pins. The second half (macros 2 and 3) is turned, its data
# edges sharing a channel that opens south towards the IFFT. They stand on
# the strap pitch at least 20 um below the north edge, and the band left
# above them takes no cells. That band is the only way across the north of the block
# between the parser, the shared data channel and the channel east of
# macro 3. Flush with the edge, where the strap pitch put them on the
# present outline, the window unit's nets crossed macro 3 instead. Logic
# strung along a wider band filled the same tracks.
set obuf_top_y    [expr {$y1 - $long_h}]
set obuf_lower_y  [align_top [expr {$obuf_top_y - $channel - $long_h}] $long_h down]
set obuf_east_x   [expr {$x1 - $long_w}]
set turned_east_x [on_track u_obuf_ram3 MXR90 [expr {$obuf_east_x - $channel - $long_h}] down]
set turned_west_x [on_track u_obuf_ram2 R90 [expr {$turned_east_x - $channel - $long_h}] down]
set corridor      20.0
set turned_y      [on_strap_pitch [expr {$y1 - $long_w - $corridor}] down]

place_sram u_obuf_ram0 R0    $obuf_east_x   $obuf_top_y
place_sram u_obuf_ram1 MX    $obuf_east_x   $obuf_lower_y
place_sram u_obuf_ram2 R90   $turned_west_x $turned_y
place_sram u_obuf_ram3 MXR90 $turned_east_x $turned_y
set north_band [list $turned_west_x [expr {$turned_y + $long_w}] [expr {$turned_east_x + $long_h}] $y1]
create_blockage -region $north_band

# ----------------------------------------------------------------------------
# South: IFFT delay lines
# ----------------------------------------------------------------------------

# The three lines stand in one row along the south edge, each turned so
# that its write edge faces west and its read edge east, with a channel
# between neighbours. The IFFT then has one area above the row, from the
# pre-equalizer in the west to the window unit in the north-east. With the
# 256-word lines stacked in the centre, its stage pairs were placed in the
# pockets round them and their buses crossed the macros (runs X3 to X5).
set short_master [[[dict get $srams u_fft_d256_ram] getMaster] getName]
set d512_x  [on_track u_fft_d512_ram R270 [expr {$coef_even_x + $long_h + $channel}] up]
set d256_x  [on_track u_fft_d256_ram R270 [expr {$d512_x + $long_h + $channel}] up]
set d128_x  [on_track u_fft_d128_ram R270 [expr {$d256_x + $short_h + $channel}] up]
set d512_y  [on_strap_pitch [expr {$y0 + $edge_gap}] up]
set short_y [on_strap_pitch [expr {$y0 + $edge_gap}] up $short_master]

place_sram u_fft_d512_ram R270 $d512_x $d512_y
place_sram u_fft_d256_ram R270 $d256_x $short_y
place_sram u_fft_d128_ram R270 $d128_x $short_y

# ----------------------------------------------------------------------------
# Channel checks
# ----------------------------------------------------------------------------

# The macro edge that a pin lies on
proc pin_edge {inst iterm} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set cx  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create \
        W [expr {$cx - [$box xMin]}] E [expr {[$box xMax] - $cx}] \
        S [expr {$cy - [$box yMin]}] N [expr {[$box yMax] - $cy}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# Signal pins per edge. A pin counts when its net reaches another pin that
# is not a tie cell, so tie-off edges and unread outputs read zero.
proc edge_signals {inst} {
    set counts [dict create N 0 S 0 E 0 W 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tied  0
        set peers [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set tied 1
            }
            incr peers
        }
        if {$tied || $peers < 2} {
            continue
        }
        dict incr counts [pin_edge $inst $iterm]
    }
    return $counts
}

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set failures 0
set edges    {}
foreach name [dict keys $srams] {
    dict set edges $name [edge_signals [dict get $srams $name]]
}

# Facing pairs. A gap is a channel unless both edges carry only tie-offs.
set channels {}
set names [lsort [dict keys $srams]]
foreach a $names {
    foreach b $names {
        if {[string compare $a $b] >= 0} {
            continue
        }
        lassign [box_um [dict get $srams $a]] ax0 ay0 ax1 ay1
        lassign [box_um [dict get $srams $b]] bx0 by0 bx1 by1
        set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            puts "ERROR: $a overlaps $b"
            incr failures
            continue
        }
        if {$y_overlap > 0} {
            if {$ax1 <= $bx0} {
                set pair [list $a E $b W [expr {$bx0 - $ax1}] x $ax1 $bx0 $ay0 $ay1 $by0 $by1]
            } else {
                set pair [list $b E $a W [expr {$ax0 - $bx1}] x $bx1 $ax0 $ay0 $ay1 $by0 $by1]
            }
        } elseif {$x_overlap > 0} {
            if {$ay1 <= $by0} {
                set pair [list $a N $b S [expr {$by0 - $ay1}] y $ay1 $by0 $ax0 $ax1 $bx0 $bx1]
            } else {
                set pair [list $b N $a S [expr {$ay0 - $by1}] y $by1 $ay0 $ax0 $ax1 $bx0 $bx1]
            }
        } else {
            continue
        }
        lassign $pair first first_edge second second_edge gap
        set signals [expr {[dict get $edges $first $first_edge] + [dict get $edges $second $second_edge]}]
        set need [expr {$signals > 0 ? $channel : $tie_gap}]
        if {$gap > 3 * $channel} {
            continue
        }
        lappend channels $pair
        if {$gap < $need - 0.01} {
            puts [format "ERROR: %s %s to %s %s is %.1f um, needs %.0f" $first $first_edge $second $second_edge $gap $need]
            incr failures
        }
    }
}

# Core edges and keep-out. Signal edges keep a routing margin, and a data
# edge a full channel.
foreach name $names {
    lassign [box_um [dict get $srams $name]] mx0 my0 mx1 my1
    set gaps [dict create W [expr {$mx0 - $x0}] E [expr {$x1 - $mx1}] S [expr {$my0 - $y0}] N [expr {$y1 - $my1}]]
    if {$mx1 > $keepout_x && $my0 < $keepout_y} {
        puts "ERROR: $name enters the keep-out"
        incr failures
    }
    if {$mx1 <= $keepout_x && $my0 < $keepout_y} {
        dict set gaps E [expr {min([dict get $gaps E], $keepout_x - $mx1)}]
    }
    if {$mx1 > $keepout_x && $my0 >= $keepout_y} {
        dict set gaps S [expr {min([dict get $gaps S], $my0 - $keepout_y)}]
    }
    dict for {edge gap} $gaps {
        set signals [dict get $edges $name $edge]
        set need [expr {$signals > 16 ? $channel : ($signals > 0 ? $edge_gap : 0)}]
        if {$gap < $need - 0.01 || $gap < -0.01} {
            puts [format "ERROR: %s %s edge is %.1f um from the core edge or keep-out, needs %.0f" $name $edge $gap $need]
            incr failures
        }
    }
}

puts [format "%-16s %-6s %9s %9s   %-22s" macro orient x y "signal pins N S E W"]
foreach name $names {
    set inst [dict get $srams $name]
    lassign [box_um $inst] mx0 my0
    set counts [dict get $edges $name]
    puts [format "%-16s %-6s %9.2f %9.2f   %3d %3d %3d %3d" $name [$inst getOrient] $mx0 $my0 \
        [dict get $counts N] [dict get $counts S] [dict get $counts E] [dict get $counts W]]
}

if {$failures > 0} {
    error "macro placement breaks $failures spacing rules"
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# The placer fills channel ends with logic, and global routing then
# overflows where the buses leave. Soft blockages keep 30 um at both ends
# of a signal channel free for buffers only.
set mouth 30.0
foreach pair $channels {
    lassign $pair first first_edge second second_edge gap axis lo hi a0 a1 b0 b1
    set signals [expr {[dict get $edges $first $first_edge] + [dict get $edges $second $second_edge]}]
    if {$signals == 0} {
        continue
    }
    set start [expr {max($a0, $b0)}]
    set end   [expr {min($a1, $b1)}]
    foreach {from to} [list $start [expr {$start + $mouth}] [expr {$end - $mouth}] $end] {
        if {$axis eq "x"} {
            set region [list $lo $from $hi $to]
        } else {
            set region [list $from $lo $to $hi]
        }
        create_blockage -region $region -soft
    }
}
