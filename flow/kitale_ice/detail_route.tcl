# ----------------------------------------------------------------------------
# detail_route.tcl : kitale_ice detailed routing
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl

read_db $top_build/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $top_build/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF holds no antenna rules, so check_antennas has
# nothing to hold the nets to.
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
    error "routing: unrouted nets remain"
}
report_design_area

write_db $top_build/5_2_route.odb
