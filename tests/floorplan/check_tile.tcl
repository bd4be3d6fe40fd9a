# ----------------------------------------------------------------------------
# check_tile.tcl : placed kitale_tile against floorplan and scan targets
# ----------------------------------------------------------------------------

set build    [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/kitale_tile"}]
set database [expr {[info exists ::env(TILE_CHECK_DB)] ? $::env(TILE_CHECK_DB) : "$build/3_3_place.odb"}]
source flow/common/platform.tcl

read_db $database
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set faults {}
set passed 0

proc judge {name ok detail} {
  global faults passed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    lappend faults $name
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]

judge outline_grid \
  [expr {abs($die_width / 0.432 - round($die_width / 0.432)) < 1e-6 && abs($die_height / 2.16 - round($die_height / 2.16)) < 1e-6}] \
  [format "die %.3f x %.3f um on the 0.432 x 2.16 um grid" $die_width $die_height]
judge aspect_ratio [expr {abs($die_height / $die_width - 2.0) < 0.1}] \
  [format "height/width %.3f, planned 2" [expr {$die_height / $die_width}]]

set starting [odb::dbDoubleProperty_find $block starting_cell_area]
if {$starting eq "NULL"} {
  judge starting_utilization 0 "the floorplan left no starting cell area"
} else {
  set value [expr {100.0 * [$starting getValue] / $core_area}]
  judge starting_utilization [expr {$value >= 56.0 && $value <= 58.0}] \
    [format "%.1f%% of the core, specified 58%%" $value]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $cell_area / $core_area}]
judge placed_utilization [expr {$placed_utilization <= 68.0}] \
  [format "%.1f%% with taps and repair, at most 68%%" $placed_utilization]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, layer and centre of each signal pin
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    dict set pins [$bterm getName] {none none 0 0}
    continue
  }
  set box   [lindex [$bpin getBoxes] 0]
  set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge  [expr {$x < $die_width / 2 ? "west" : "east"}]
  if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
    set edge [expr {$y < $die_height / 2 ? "south" : "north"}]
  }
  dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] $x $y]
}

set off_layer {}
set unplaced  {}
dict for {name pin} $pins {
  lassign $pin edge layer
  if {$edge eq "none"} {
    lappend unplaced $name
  } elseif {$layer ne "M4"} {
    lappend off_layer "$name ($layer)"
  }
}
judge pins_placed [expr {![llength $unplaced]}] "[dict size $pins] signal pins, [llength $unplaced] unplaced"
judge pin_layer   [expr {![llength $off_layer]}] "signal pins on M4 [join [lrange $off_layer 0 4] {, }]"

# Store pins on the west edge at the SRAM's pin centres
set sram_y [dict create]
set lef [open $platform_dir/lef/fakeram_256x128.lef]
set pin_name ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> y0 y1]} {
    dict set sram_y $pin_name [expr {($y0 + $y1) / 2.0}]
    set pin_name ""
  }
}
close $lef

set store_map {store_read_data rd_out store_write_data wd_in store_address addr_in store_write_enable we_in store_chip_enable ce_in}
set misplaced {}
set store_count 0
dict for {name pin} $pins {
  foreach {port sram_pin} $store_map {
    if {[string first $port $name] == 0} {
      regsub "^$port" $name $sram_pin target
      lassign $pin edge layer x y
      if {$edge ne "west" || abs($y - [dict get $sram_y $target]) > 0.001} {
        lappend misplaced "$name ($edge, y $y)"
      }
      incr store_count
    }
  }
}
judge store_pins [expr {$store_count == 266 && ![llength $misplaced]}] \
  "$store_count store pins at the SRAM pin heights on the west edge [join [lrange $misplaced 0 4] {, }]"

# Links: west and east pins in pairs at one height, above the SRAM, bits in order
set link_pairs {forward_in forward_out backward_out backward_in readout_out readout_in}
set link_faults {}
set previous_y 84.0
foreach {west_port east_port} $link_pairs {
  set west_names [lsort -dictionary [dict keys $pins ${west_port}_*]]
  foreach west_name $west_names {
    set east_name [string map [list $west_port $east_port] $west_name]
    lassign [dict get $pins $west_name] west_edge - - west_y
    lassign [expr {[dict exists $pins $east_name] ? [dict get $pins $east_name] : {none - 0 0}}] east_edge - - east_y
    if {$west_edge ne "west" || $east_edge ne "east" || abs($west_y - $east_y) > 0.001 || $west_y <= 84.0} {
      lappend link_faults "$west_name/$east_name"
    }
  }
}
foreach bus {forward_in_data forward_in_header backward_out_data backward_out_header readout_out_data} {
  set heights {}
  for {set bit 0} {[dict exists $pins "$bus\[$bit\]"]} {incr bit} {
    lappend heights [lindex [dict get $pins "$bus\[$bit\]"] 3]
  }
  if {$heights ne [lsort -real $heights]} {
    lappend link_faults "$bus out of bit order"
  }
}
judge link_pins [expr {![llength $link_faults]}] "west and east pairs level, above the SRAM, in bit order [join [lrange $link_faults 0 4] {, }]"

set control_faults {}
foreach name {core_clock core_reset_n gate_enable readout_fetch readout_flushed tile_ready scan_enable test_mode} {
  lassign [dict get $pins $name] edge - - y
  if {$edge ne "west" || $y <= 84.0} {
    lappend control_faults $name
  }
}
judge control_pins [expr {![llength $control_faults]}] "clock, reset, test and control on the west edge above the SRAM [join $control_faults {, }]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge grid_layers [expr {![llength $high] && $supply_layers eq "M6"}] \
  "grid within M1 to M6, supply pins on [join $supply_layers { }]"

set settings_faults {}
foreach script [glob flow/kitale_tile/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high_layer] && $high_layer ne "M6"} {
      lappend settings_faults "[file tail $script]: $high_layer"
    }
  }
  close $file
}
judge routing_layers [expr {![llength $settings_faults]}] "flow routes signals up to M6 [join $settings_faults {, }]"

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------

set sited     0
set far       {}
set missing   {}
set worst     0.0
foreach inst [$block getInsts] {
  set site_x [odb::dbIntProperty_find $inst slice_site_x]
  set name   [string map {\\ {}} [$inst getName]]
  if {$site_x eq "NULL"} {
    if {[regexp {^u_(boundary|rotation)\.(quadrant|phase_stage|theta\w*_stage|u_\w+\.(result|entry|k)_q|\w+_direction_q)} $name]} {
      lappend missing $name
    }
    continue
  }
  set site_y [odb::dbIntProperty_find $inst slice_site_y]
  lassign [$inst getLocation] x y
  set distance [um [expr {max(abs($x - [$site_x getValue]), abs($y - [$site_y getValue]))}]]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 1.0} {
    lappend far "$name [format %.3f $distance]"
  }
  incr sited
}
judge slice_registers [expr {$sited > 0 && ![llength $missing]}] \
  "$sited registers with a scripted site, [llength $missing] unit registers without [join [lrange $missing 0 4] {, }]"
judge slice_sites [expr {$sited > 0 && ![llength $far]}] \
  [format "worst %.3f um from its site, at most 1 um %s" $worst [join [lrange $far 0 4] {, }]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flops      0
set scan_flops 0
set open_scan  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
    if {[string match SDFH* $master]} {
      incr scan_flops
      foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          lappend open_scan "[$inst getName]/$pin"
        }
      }
    }
  }
}
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
judge scan_share [expr {$flops > 0 && $scan_flops == $flops}] \
  [format "%d of %d flops are scan flops (%.1f%%), full scan specified" $scan_flops $flops $share]

# scan_enable reaches the SE pins through repair buffers only
set enabled 0
set nets    [list [[$block findBTerm scan_enable] getNet]]
set seen    [dict create]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SE"} {
      incr enabled
    } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
judge scan_enable [expr {$enabled == $scan_flops && ![llength $open_scan]}] \
  "$enabled scan flops enabled from scan_enable, [llength $open_scan] open SE or SI pins"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, [llength $faults] failed"
if {[llength $faults]} {
  exit 1
}
