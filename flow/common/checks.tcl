# ----------------------------------------------------------------------------
# checks.tcl : flow checks that stop a stage on a bad input
# ----------------------------------------------------------------------------

# Every warning raised while the constraints are read is an error, so a name
# that matches nothing stops the stage.
proc read_sdc_strict {files} {
  rename ::sta::sta_warn ::sta::sta_warn_relaxed
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_relaxed ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
}

# Missing port delays, unclocked registers, unconstrained endpoints, loops
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "constraints: check_setup found unconstrained logic"
  }
  puts "constraints: check_setup clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is placed and fixed inside the core, on the manufacturing grid,
# in an orientation that keeps its pins on the sides that the floorplan
# expects, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is rotated ([$inst getOrient])"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net reaches its block pins through the grid.
proc check_supplies {nets} {
  set block  [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] pins: [join [lrange $faults 0 9] {; }]"
  }
  foreach name $nets {
    if {[catch {check_power_grid -net $name} message] || !$message} {
      error "supplies: $name fails check_power_grid $message"
    }
  }
  puts "supplies: every supply pin connected, grid of [join $nets { and }] clean"
}
