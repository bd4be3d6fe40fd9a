# ----------------------------------------------------------------------------
# global_route.tcl : kitale_ice long-wire repair and global routing
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/clock_taps.tcl
source flow/kitale_ice/clock_rebalance.tcl

read_db $top_build/4_cts.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_stage_constraints
set_kit_parasitics
set_dont_use $dont_use_cells
set reports $top_build/reports

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# The long wires into the tiles are buffered by length as well as to the
# tiles' 80 ps pin limit. Routed, they ran 330 ps with 1 ns of slew at a pin,
# and chain wires across the die took up to 240 ps for each 200 um.
# Repair runs here on placement parasitics, because repair inside an
# incremental global route stopped twice with GRT-0229.
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Over the tiles only M7 is free, so every wire that crosses the array
# runs there. M2 and M3 keep less of their capacity, and the critical
# nets are routed first, so that long wires climb to the thicker layers:
# this took the worst routed-estimate slack from -390 to -312 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6

# Any overflow stops the stage
global_route -critical_nets_percentage 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary "at the first global route"

# ----------------------------------------------------------------------------
# Clock balance and repair on global-route parasitics
# ----------------------------------------------------------------------------

# The first routed top showed what placement parasitics miss: the clock
# balance (see clock_rebalance.tcl) and the wires into the far tiles,
# which went round a tile's edge on M2 for up to 190 um where placement
# saw 85 um. Both are repaired here on the global routes, and the changed
# nets are routed again incrementally. The tiles' input pins carry the
# 80 ps tile-pin budget in their views, and the flow bounds every other
# slew at 150 ps. test_mode is freed for this repair, since under case
# analysis the resizer skips its net, which reached 1,616 ps at a tile pin
# on run R10.
set_max_transition 150 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# On the trial route of this floorplan, global-route parasitics put the
# top's registers 20 ps after the tiles' registers and extraction put them
# 78 ps before, since extraction shortens the register tree's many short
# wires more than the trunk's long ones. The register root therefore aims
# 70 ps after the tiles here, and each SRAM 85 ps ahead of its drivers.
# The resizer's buffers from the repair above are legalized here for the
# first time. On run R16 one of them (wire11128) found no free site within
# the placer's default reach of 500 sites and 100 rows, so the reach is
# 100 um each way.
global_route -start_incremental
rebalance_clocks 85.0 70.0
detailed_placement -max_displacement {100 100}
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary "after the clock balance"

# Setup repair on global-route parasitics legalized after every move and
# had not finished its first pass after ten minutes, so setup is repaired
# on placement parasitics above and only hold here.
repair_timing -hold -hold_margin 15

global_route -start_incremental
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt

estimate_parasitics -global_routing
timing_summary "at global route"

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_1_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
report_design_area

write_guides $top_build/5_1_route.guide
write_db $top_build/5_1_grt.odb
