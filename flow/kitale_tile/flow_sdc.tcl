# ----------------------------------------------------------------------------
# flow_sdc.tcl : functional constraints as the placement stages use them
# ----------------------------------------------------------------------------

read_sdc_strict constraints/kitale_tile/func.sdc

# Sign-off holds scan_enable low in func mode. The flow leaves it free, so
# that repair buffers its fanout to every SE pin and the shift paths get
# timed. It arrives with the clock edge here because its own budget is that
# of the 10 ns shift period, far looser than one compute period.
unset_case_analysis [get_ports scan_enable]
set_input_delay -clock core_clock -max 0  [get_ports scan_enable]
set_input_delay -clock core_clock -min 30 [get_ports scan_enable]
