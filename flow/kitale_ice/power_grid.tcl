# ----------------------------------------------------------------------------
# power_grid.tcl : kitale_ice supply mesh from M9 down to the rails
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl

read_db $top_build/2_1_floorplan.odb
read_slow_views

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core mesh
# ----------------------------------------------------------------------------

# The SoC lands on the M9 straps, 50 um apart for each rail, so M9 is the
# level's pin layer. M8 spreads the current across the straps, and M7
# reaches down to the tiles' M6 pins and to the local M5 and M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 takes no wider strap than 0.544 um, so M7 and M8 come twice as dense as
# on run R9, whose drop analysis read 2.41% with straps every 10.8 um on M7
# and 21.6 um on M8; with half their resistance the same analysis read 1.89%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 10.0 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants more space between V6 and between V8 cuts than the
# default via arrays leave, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Tiles bring their supply up to M6 stripes across their whole width, which
# the tile grid's own M7 straps cross. The drop analysis feeds a block's
# current into the middle of each of its pin shapes, so one VDD and one VSS
# strap run 0.328 um either side of the tile's centre line, and further
# pairs every 5.4 um. On run R9, with the core's M7 every 10.8 um and no
# strap near that line, the tiles' pins read about 6 mV under the cells
# around them. The offset places the pair on the centre line in both
# orientations (checked on the floorplan of R9 at 2.856, 3.128 and 3.4 um).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kitale_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.112 -pitch 5.4 -offset 3.128
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# The SRAMs' supply pins are M4 stripes across the macro, which the M5
# straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

set_kit_parasitics
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_build/2_2_power.odb
