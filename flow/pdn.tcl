# ============================================================================
# pdn.tcl    Power grid, macro grids and supply pins
# ============================================================================

read_db build/flow/3_scan.odb
source flow/grid.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$}      -power
add_global_connection -net VSS -pin_pattern {^vssd1$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met4 straps run between the macros and stop at them and at the keep-out's
# routing obstruction. met5 straps cross the whole die in VDD and VSS pairs,
# over the macros and the keep-out. Their ends on the west and east die
# edges become the block's supply pins, where the chip's ring joins them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $strap_pitch -spacing $strap_gap \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# In the kit orientation the supply strips are vertical met4, and every met5
# strap that crosses the macro lands on them
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {4 4 4 4}
add_pdn_connect -grid sram -layers {met4 met5}

# A turned macro has horizontal strips under parallel met5 straps. Each gets
# its own grid, and its position on the strap pitch is checked first, since
# a macro off the pitch would be left with no supply at all.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set height [expr {([[$inst getBBox] yMin] - [[$block getCoreArea] yMin]) / double($dbu)}]
    set offset [expr {($height - [dict get $strap_offsets $master]) / $strap_pitch}]
    if {abs($offset - round($offset)) > 1e-4} {
        error "$name is off the met5 strap pitch"
    }
    define_pdn_grid -name $name -macro -instances "^$name\$" -voltage_domains CORE -halo {4 4 4 4}
    add_pdn_connect -grid $name -layers {met4 met5}
}

pdngen

write_db build/flow/4_pdn.odb
