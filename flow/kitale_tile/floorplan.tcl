# ----------------------------------------------------------------------------
# floorplan.tcl : kitale_tile scan swap, outline, rows and pins
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
set build $::env(TILE_BUILD)

read_verilog $build/1_synth.v
link_design kitale_tile
apply_platform_settings

source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline steps by 0.432 um across (sites and M5 tracks) and by 2.16 um
# up (rows and M4 tracks), so that every copy lands on the top's grids and
# the store pins keep the SRAM's track positions.
set utilization 0.58
set margin      1.08
set step_x      0.432
set step_y      2.16

# The link and control pins of the west edge stand in one stack above the
# SRAM, so the tile is at least that tall.
set sram_height     84.0
set link_pin_pitch  0.096
set link_pin_count  0
foreach bterm [$block getBTerms] {
  if {![regexp {^(store|forward_out|backward_in|readout_in)_} [$bterm getName]]} {
    incr link_pin_count
  }
}
set link_pin_gap    1.0
set minimum_height  [expr {$sram_height + 2 * $link_pin_gap + $link_pin_count * $link_pin_pitch + 2 * $margin}]

set core_area   [expr {$cell_area / $utilization}]
set core_height [expr {max(sqrt(2.0 * $core_area), $minimum_height - 2 * $margin)}]
set core_width  [expr {$core_area / $core_height}]
set die_width   [expr {ceil(($core_width + 2 * $margin) / $step_x) * $step_x}]
set die_height  [expr {ceil(($core_height + 2 * $margin) / $step_y) * $step_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# The starting cell area stays with the database for the floorplan check
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height \
  [expr {100.0 * $cell_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin is on M4, on the west and east edges. The placer's notes on
# snapping each pin to its track are left out of the log.
suppress_message PPL 70
proc place_edge_pin {port edge y} {
  global die_width
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
}

# Bits of one port in index order, whatever order the netlist gives them in
proc port_bits {port} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend keyed [list 0 $name]
    } elseif {[string first "$port\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend keyed [list $index $name]
    }
  }
  if {![llength $keyed]} {
    error "pins: no port $port"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# Factor store port, west edge
# The tile in R0 has its SRAM to the west with both bottom edges level, so
# each store pin takes the height of the SRAM pin that it faces, read from
# the SRAM's LEF.
set sram_lef    $platform_dir/lef/fakeram_256x128.lef
set sram_pins   [dict create]
set lef         [open $sram_lef]
set pin_name    ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict set sram_pins $pin_name [expr {($y0 + $y1) / 2.0}]
    set pin_name ""
  }
}
close $lef

set store_ports [dict create \
  store_read_data    rd_out  \
  store_write_data   wd_in   \
  store_address      addr_in \
  store_write_enable we_in   \
  store_chip_enable  ce_in]
set placed {}
dict for {port sram_pin} $store_ports {
  foreach name [port_bits $port] {
    regsub "^$port" $name $sram_pin target
    if {![dict exists $sram_pins $target]} {
      error "pins: $name faces no SRAM pin $target"
    }
    place_edge_pin $name west [dict get $sram_pins $target]
    lappend placed $name
  }
}

# Links, west and east edges above the SRAM
# A link output of one tile faces the matching input of its neighbour, so
# each pair shares its height and the links run straight across.
set link_pairs {
  forward_in_start   forward_out_start
  forward_in_header  forward_out_header
  forward_in_data    forward_out_data
  backward_out_start backward_in_start
  backward_out_header backward_in_header
  backward_out_data  backward_in_data
  readout_out_valid  readout_in_valid
  readout_out_data   readout_in_data
}
set track_y [expr {ceil(($sram_height + $link_pin_gap - 0.012) / 0.048) * 0.048 + 0.012}]
foreach {west_port east_port} $link_pairs {
  set west_bits [port_bits $west_port]
  set east_bits [port_bits $east_port]
  if {[llength $west_bits] != [llength $east_bits]} {
    error "pins: $west_port and $east_port differ in width"
  }
  foreach west_name $west_bits east_name $east_bits {
    place_edge_pin $west_name west $track_y
    place_edge_pin $east_name east $track_y
    lappend placed $west_name $east_name
    set track_y [expr {$track_y + $link_pin_pitch}]
  }
}

# Clock, reset, test and control, west edge above the links
# These come from the top's west column, so they continue the west stack.
set control_ports {
  core_clock core_reset_n gate_enable tile_index readout_fetch readout_flushed
  tile_ready scan_enable test_mode scan_in scan_out
}
set track_y [expr {ceil(($track_y + $link_pin_gap - 0.012) / 0.048) * 0.048 + 0.012}]
foreach port $control_ports {
  foreach name [port_bits $port] {
    place_edge_pin $name west $track_y
    lappend placed $name
    set track_y [expr {$track_y + $link_pin_pitch}]
  }
}

# Every port must have been placed by one of the rules above
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no rule places [join $missing {, }]"
}
puts "pins: [llength $placed] placed"

write_db $build/2_1_floorplan.odb
