# ============================================================================
# drive_size.tcl    Drivers of pins over their limits, one size up
# ============================================================================

# Drivers of pins over slew or capacitance at one corner
proc limit_drivers {corner} {
    set drivers {}
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![string match "*VIOLATED*" $line]} {
                continue
            }
            set pin [get_pins -quiet [lindex $line 0]]
            if {$pin eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [get_full_name [$driver instance]] 1
            }
        }
    }
    return [dict keys $drivers]
}

# Next drive strength of the same function
proc next_size {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> base drive]} {
        return ""
    }
    set best ""
    foreach candidate [get_lib_cells -quiet */${base}_*] {
        set name [get_name $candidate]
        if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> size] || $size <= $drive
                || [get_property $candidate dont_use]} {
            continue
        }
        if {$best eq "" || $size < $best_size} {
            set best $name
            set best_size $size
        }
    }
    return $best
}

# Cells that drive a clock net
proc in_clock_tree {name} {
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Each driver of a pin over its limit goes one size up, for a few rounds.
# Clock cells keep their size, and with a list only its cells change.
proc size_drivers {corner rounds {only {}}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set resized 0
        foreach name [limit_drivers $corner] {
            if {([llength $only] && $name ni $only) || [in_clock_tree $name]} {
                continue
            }
            set inst [get_cells $name]
            set larger [next_size [get_name [get_lib_cells -of_objects $inst]]]
            if {$larger ne ""} {
                replace_cell $inst $larger
                incr resized
            }
        }
        puts "Sizing round $round: $resized drivers one size up"
        incr total $resized
        if {$resized == 0} {
            break
        }
    }
    return $total
}
