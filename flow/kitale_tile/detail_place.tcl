# ----------------------------------------------------------------------------
# detail_place.tcl : kitale_tile repair, legalization and placed timing
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
set build $::env(TILE_BUILD)

read_db $build/3_2_global.odb
apply_platform_settings
source flow/kitale_tile/flow_sdc.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/3_3_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_3_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.txt
report_design_area > $reports/3_3_area.txt

puts [format "timing: WNS %.1f ps, TNS %.1f ps, setup failing endpoints %d" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
report_design_area

write_db $build/3_3_place.odb
