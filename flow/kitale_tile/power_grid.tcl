# ----------------------------------------------------------------------------
# power_grid.tcl : kitale_tile well taps and power grid
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
set build $::env(TILE_BUILD)

read_db $build/2_1_floorplan.odb
apply_platform_settings

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------

# Taps every 25 um in alternate rows keep each cell within the kit's 30 um.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master  TAPCELL_ASAP7_75t_$primary_tag

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, upright M5 straps and level M6 straps
# on a 5.4 um pitch. The M6 straps are the tile's supply pins, for the top's
# grid to land on from above.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

check_supplies {VDD VSS}

write_db $build/2_2_power.odb
