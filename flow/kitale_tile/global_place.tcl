# ----------------------------------------------------------------------------
# global_place.tcl : kitale_tile checks and timing-driven global placement
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
set build $::env(TILE_BUILD)

read_db $build/3_1_slices.odb
apply_platform_settings

# ----------------------------------------------------------------------------
# Checks before placement
# ----------------------------------------------------------------------------

source flow/kitale_tile/flow_sdc.tcl
check_constrained
check_macros
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M2-M6

# Synthesis buffers go, so that repair buffers by placement instead. Every
# port gets a buffer of its own, which the top's timing of the tile needs.
remove_buffers
buffer_ports

# The slice registers are fixed, so the placer fills the space between them.
# Three timing updates, in place of six, keep the stage within CI's time.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1 \
  -timing_driven_net_reweight_overflow {79 49 29}

write_db $build/3_2_global.odb
