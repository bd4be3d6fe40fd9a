# ----------------------------------------------------------------------------
# global_place.tcl : kitale_ice global placement of the top logic
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl

read_db $top_build/2_2_power.odb
read_slow_views
read_flow_constraints
set_kit_parasitics
set_dont_use $dont_use_cells

# Port buffers first, so that the placer sees the cells that drive the
# combiner's pins and take the ring and test inputs.
buffer_ports -inputs -outputs
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.60 \
    -pad_left 1 \
    -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $top_build/3_1_global.odb
