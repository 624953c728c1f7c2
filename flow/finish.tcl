# ============================================================================
# finish.tcl    Final database, netlist, DEF, parasitics and abstract
# ============================================================================

# The base is finished from its repaired route, the rounding revision from
# its ECO route
read_db $::env(ROUTED_DB)
source flow/timing_corners.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/net_names.tcl

# Both are written ahead of extraction, which drops the router's patches
write_db build/flow/final.odb

# The keep-out's routing obstruction stays in the database. In the DEF it
# would be streamed as blockage shapes.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def build/flow/final.def

# Fill, decap and taps have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical build/flow/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's rules for maximum, nominal and minimum RC, as sign-off uses them
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef build/flow/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

read_spef -corner ss_100C_1v60 build/flow/final_ss_100C_1v60.spef
read_spef -corner ff_n40C_1v95 build/flow/final_ff_n40C_1v95.spef
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Antenna figures are added to its pins for the hand-off view
write_abstract_lef -bloat_occupied_layers build/flow/urchin_otx_abstract.lef
