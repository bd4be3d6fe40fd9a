# ----------------------------------------------------------------------------
# views.tcl : kitale_tile abstract and timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded every model
# takes the slow corner's clock-to-output and hides hold at the top.
set corner     $::env(TILE_VIEW_CORNER)
set database   $::env(TILE_VIEW_DB)
set flow_corners [list $corner]
source flow/common/platform.tcl
set build $::env(TILE_BUILD)

read_db $database
apply_platform_settings

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Written once, from the slow corner's session. Pins stay on M4 and the
# supply pins on M6, and M1 to M6 are blocked over the whole tile.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/kitale_tile.lef
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc of the
# model (25 ps on the clock), so the views read the functional constraints
# without set_driving_cell. Scan enable stays free, so that the scan paths
# keep their arcs for the top's shift mode.
set source [open constraints/kitale_tile/func.sdc]
set text   [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set views_sdc $build/views_func.sdc
set target [open $views_sdc w]
puts $target [join $kept "\n"]
close $target

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $views_sdc
unset_case_analysis [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "views: $corner corner, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}],\
  [expr {$routed ? {extracted} : {placement}}] parasitics"

write_timing_model -library_name kitale_tile_$corner $build/kitale_tile_$corner.lib
