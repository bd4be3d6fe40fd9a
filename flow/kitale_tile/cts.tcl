# ----------------------------------------------------------------------------
# cts.tcl : kitale_tile clock tree and timing repair at both corners
# ----------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/timing_summary.tcl
set build $::env(TILE_BUILD)

read_db $build/3_4_scan.odb
apply_platform_settings
source flow/kitale_tile/flow_sdc.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M6 with its trunks on M5, which has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag] \
  -root_buf BUFx12_ASAP7_75t_$primary_tag

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/kitale_tile/flow_sdc.tcl
estimate_parasitics -placement

timing_summary "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired with 12 ps to spare, because routing and flat timing at
# the top each take a few picoseconds from it.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 12 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/4_cts_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/4_cts_hold_slow.txt
report_clock_skew > $reports/4_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

timing_summary "after repair"
report_design_area

write_db $build/4_cts.odb
