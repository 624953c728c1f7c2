# ============================================================================
# clock_legalize.tcl    Legalization that keeps the clock tree in place
# ============================================================================

# The clock tree's cells and sinks keep their places. New cells move round
# them, and one that repair resized goes back to its old size, place and
# orientation if the legalizer took it more than 20 um away. Left free, the
# legalizer pushed registers of the 64-word line up to 275 um from their leaf
# beside the keep-out in the global route stage of run V18, and 250 um in the
# clock tree stage's repair of run V19, and that leaf's pins read up to
# 0.27 ns of clock slew at ss after routing. record_clock_cells takes the
# places to keep.
proc record_clock_cells {} {
    global clock_cells
    set clock_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set clock_cells [$inst getName] \
                    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                break
            }
        }
    }
}

proc legalize_round_clock {} {
    global clock_cells
    set block  [ord::get_db_block]
    set locked {}
    dict for {name place} $clock_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $place 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement -max_displacement {1000 200}} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [expr {$failed ? $message : ""}]
}

proc legalize {} {
    global clock_cells
    set block [ord::get_db_block]
    set failure [legalize_round_clock]
    if {$failure eq ""} {
        set limit    [expr {20 * [$block getDefUnits]}]
        set returned 0
        dict for {name place} $clock_cells {
            set inst [$block findInst $name]
            lassign $place master x y orient
            if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
                continue
            }
            lassign [$inst getLocation] new_x new_y
            if {abs($new_x - $x) + abs($new_y - $y) > $limit} {
                replace_cell [get_cells [$inst getName]] $master
                $inst setOrient $orient
                $inst setLocation $x $y
                incr returned
            }
        }
        puts "Resized clock cells returned: $returned"
        if {$returned > 0} {
            set failure [legalize_round_clock]
        }
    }
    if {$failure ne ""} {
        puts "Legalization round the clock cells failed ($failure), so they move too"
        detailed_placement -max_displacement {1000 200}
    }
}
