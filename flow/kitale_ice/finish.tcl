# ----------------------------------------------------------------------------
# finish.tcl : kitale_ice fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

read_db $top_build/5_4_setup.odb
read_corner_views {slow fast}
read_slvt_views {slow fast}
set_kit_parasitics
set reports $top_build/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing without
# touching a wire. Decap cells are left out for the same reason. Each
# flavour brings its own fill, since gaps next to SLVT cells need the SLVT
# implant.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $top_build/6_final.odb
write_def $top_build/6_final.def

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $top_build/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The database is written first, since extraction drops the router's
# patches. Sign-off extracts again on its own.
set ::clock_tree_built 1
read_stage_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/6_final.spef
read_spef $top_build/6_final.spef
# Port budgets count from the register nearest the mean clock arrival on
# the extracted parasitics, as in the ECO stage
read_stage_constraints

timing_summary "extracted"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/6_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/6_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_design_area
