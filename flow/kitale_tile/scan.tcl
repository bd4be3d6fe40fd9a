# ----------------------------------------------------------------------------
# scan.tcl : kitale_tile scan chains and legalization
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl
source flow/common/timing_summary.tcl
set build $::env(TILE_BUILD)

read_db $build/3_3_place.odb
apply_platform_settings
source flow/kitale_tile/flow_sdc.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Two chains
# ----------------------------------------------------------------------------

stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} BUFx2_ASAP7_75t_$primary_tag
global_connect
check_constrained

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary "after stitching"

write_db $build/3_4_scan.odb
write_def $build/3_4_scan.def
