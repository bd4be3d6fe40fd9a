# ----------------------------------------------------------------------------
# detail_route.tcl : kitale_tile detailed routing
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/5_1_grt.odb
apply_platform_settings
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

# The technology LEF of the kit holds no antenna rules, so check_antennas
# has nothing to hold the nets to and no diodes are inserted.
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "routing: unrouted nets remain"
}
report_design_area

write_db $build/5_2_route.odb
