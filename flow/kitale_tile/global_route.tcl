# ----------------------------------------------------------------------------
# global_route.tcl : kitale_tile global routing and routed-estimate repair
# ----------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/timing_summary.tcl
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/4_cts.odb

# Flavours that the tree's database does not hold yet
foreach tag $vt_tags {
  if {[[ord::get_db] findLib asap7sc7p5t_28_${tag}_1x_220121a] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}
apply_platform_settings
set ::clock_tree_built 1
source flow/kitale_tile/flow_sdc.tcl

# Scan shift times every input from 0 ps after the mean clock arrival. For
# hold that is tighter than the functional budgets (100 ps on the store read
# data), so the repair below also sees it. scan_enable keeps its own budget,
# since a second delay against the reference pin would move its setup too.
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_enable test_mode}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival core_clock] -min 0 -add_delay $shift_inputs

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Any overflow stops the stage
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary "at global route"

# ----------------------------------------------------------------------------
# Repair against the routed estimate
# ----------------------------------------------------------------------------

global_route -start_incremental

# The scan-enable leaf nets of about 62 loads reached 0.33 ns at their far
# pins after routing, against 0.32 ns, so the nets are split with margin here.
repair_design -slew_margin 20
# Margins cover the step from the global-route estimate to extraction,
# which cost 2 ps of setup and 8 ps of hold in the first routed run.
repair_timing -setup -setup_margin 15 -verbose
repair_timing -hold -hold_margin 16 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
timing_summary "after repair"

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_1_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
report_design_area

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
