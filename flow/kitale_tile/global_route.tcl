# ----------------------------------------------------------------------------
# global_route.tcl : kitale_tile global routing and routed-estimate repair
# ----------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/timing_summary.tcl
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/4_cts.odb
apply_platform_settings
set ::clock_tree_built 1
source flow/kitale_tile/flow_sdc.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Any overflow stops the stage
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary "at global route"

# ----------------------------------------------------------------------------
# Repair against the routed estimate
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 12 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
timing_summary "after repair"

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_1_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
report_design_area

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
