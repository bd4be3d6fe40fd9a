# ----------------------------------------------------------------------------
# func.sdc : kitale_ice functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941
set ring_period 10000

create_clock -name core_clock -period $core_period [get_ports core_clock]
create_clock -name ring_clock -period $ring_period [get_ports ring_clock]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_max_transition 60 -clock_path [all_clocks]

# Functional mode holds the scan multiplexers and the reset synchronizer
# bypass in their mission positions.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set snapshot_inputs  [get_ports {snapshot_valid snapshot_data[*] snapshot_group[*] snapshot_last}]
set snapshot_outputs [get_ports snapshot_ready]
set readout_inputs   [get_ports {readout_request_valid readout_request_group[*] readout_ready}]
set readout_outputs  [get_ports {readout_request_ready readout_valid readout_data[*] readout_last}]
set ring_inputs      [get_ports {ring_reset_n ring_data_in[*] ring_valid_in}]
set ring_outputs     [get_ports {ring_data_out[*] ring_valid_out}]
set core_inputs      [get_ports {core_reset_n scan_enable test_mode scan_in[*]}]
set core_outputs     [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clock ring_clock}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $snapshot_inputs $readout_inputs $ring_inputs $core_inputs]

set_load 2 [concat $snapshot_outputs $readout_outputs]
set_load 4 [concat $ring_outputs $core_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is characterized at the typical corner only, so its
# instances carry 10% in place of 5% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Snapshot and readout interfaces, against the abutting combiner
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clock]
set ring_outside [at_mean_arrival ring_clock]

set_input_delay  {*}$core_outside -max 330 [concat $snapshot_inputs $readout_inputs]
set_input_delay  {*}$core_outside -min 0   [concat $snapshot_inputs $readout_inputs]
set_output_delay {*}$core_outside -max 330 [concat $snapshot_outputs $readout_outputs]
set_output_delay {*}$core_outside -min 0   [concat $snapshot_outputs $readout_outputs]

# ----------------------------------------------------------------------------
# Configuration ring
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_outside -min 0                           $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0                           $ring_outputs

# ----------------------------------------------------------------------------
# Compute reset and test ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay  {*}$core_outside -min 0                           $core_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0                           $core_outputs

# Each scan input feeds the first stage of a tile's chain, up to 450 um
# from the west edge. Func mode holds scan_enable and test_mode low, so no
# register takes a value from scan_in: make func-scan-in proves it on the
# final netlists of both levels, and the bench drives scan_in at random
# through every functional run. Setup from these ports gets a second
# period; hold stays at the launch edge.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold  -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Ring crossing
# ----------------------------------------------------------------------------

# The ring registers and the status counters cross through a four-phase
# handshake with two-stage synchronizers, the data held while it is
# sampled. One compute period bounds every crossing path, so the held data
# settles before the synchronized request can select it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clock] -to [get_clocks core_clock]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clock] -to [get_clocks ring_clock]

# The clocks are asynchronous, so a hold check between them has no fixed
# edge pair. The synchronizers absorb what arrives near the capture edge.
set_false_path -hold -from [get_clocks ring_clock] -to [get_clocks core_clock]
set_false_path -hold -from [get_clocks core_clock] -to [get_clocks ring_clock]
