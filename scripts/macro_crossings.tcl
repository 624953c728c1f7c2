# ============================================================================
# macro_crossings.tcl    Global-route guides that pass over macros
# ============================================================================

# Usage: DB=build/flow/8_global_route.odb openroad -exit scripts/macro_crossings.tcl
# A guide counts where it lies more than one gcell inside a macro, so that
# pin access at the macro's edge is left out. Clock nets count too.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set gcell [expr {6.9 * $dbu}]

# Macro boxes, one gcell inside their edges
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [lindex [split [$inst getName] /] end-1] \
            [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] \
            [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]
    }
}

# Nets and gcell lengths
set crossing [dict create]
set lengths  0.0
set nets     0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set hit {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach macro $macros {
            lassign $macro name x0 y0 x1 y1
            set overlap_x [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
            set overlap_y [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set lengths [expr {$lengths + max($overlap_x, $overlap_y) / double($gcell)}]
                if {$name ni $hit} {
                    lappend hit $name
                }
            }
        }
    }
    if {[llength $hit] > 0} {
        incr nets
        foreach name $hit {
            dict incr crossing $name
        }
    }
}

foreach name [lsort [dict keys $crossing]] {
    puts [format "%-18s %5d nets" $name [dict get $crossing $name]]
}
puts [format "Nets across any macro %d, gcell lengths inside macros %.0f" $nets $lengths]
