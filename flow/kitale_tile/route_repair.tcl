# ----------------------------------------------------------------------------
# route_repair.tcl : kitale_tile timing repair on the routed tile
# ----------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/timing_summary.tcl
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/5_2_route.odb
apply_platform_settings
set_routing_layers -signal M2-M6 -clock M4-M6
set ::clock_tree_built 1
source flow/kitale_tile/flow_sdc.tcl

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_before_repair.spef
read_spef $build/5_3_before_repair.spef
timing_summary "routed, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move in legalization, so that every
# other wire stays valid. Nets whose pins changed or moved lose their
# wires and are routed again.
set block     [ord::get_db_block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose

set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "repair: wires of $changed nets removed for rerouting"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "routing: unrouted nets remain"
}
report_design_area

write_db $build/5_3_repair.odb
