# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------

# Every scan flop of the block goes into one of the chains, in serpentine
# order by rows from the bottom of the core, cut into chains of equal length.
# SDFH has only QN, so each SI takes the QN of the flop before it and the
# shifted bit is inverted at every stage. A chain of even length delivers at
# its scan output what entered at its scan input.
proc stitch_scan_chains {inputs outputs buffer_name} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_name]
  if {[llength $inputs] != [llength $outputs] || ![llength $inputs]} {
    error "scan: [llength $inputs] scan inputs against [llength $outputs] scan outputs"
  }

  # Flops by row, then along the row in alternate directions
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x $inst]
    }
  }
  set order {}
  set reverse 0
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {$reverse} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }

  set count [llength $inputs]
  if {[llength $order] % $count} {
    error "scan: [llength $order] flops do not split into $count chains of equal length"
  }
  set length [expr {[llength $order] / $count}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # Head: the scan input's buffer, added where the port has none
    set in_net [port_net $block [lindex $inputs $chain]]
    set head   [port_buffer_output $block $in_net $buffer]

    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $head
      set head [[$inst findITerm QN] getNet]
    }

    # Tail: the last QN drives the scan output through a buffer of its own,
    # and the tie cell that held the output low goes
    set port   [$block findBTerm [lindex $outputs $chain]]
    set output [port_buffer_input $block $port $buffer]
    $output connect $head

    puts [format "scan: chain %d  %-12s -> %-12s  %d flops, first %s, last %s" $chain \
      [lindex $inputs $chain] [lindex $outputs $chain] $length \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net behind the input buffer of a scan input. A port with no loads has
# no buffer yet, so one is added beside the pin.
proc port_buffer_output {block net buffer} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength [$net getITerms]]} {
    error "scan: [$net getName] has loads but no input buffer"
  }
  set name  [$net getName]
  set inst  [odb::dbInst_create $block $buffer "scan_input_buffer_[string map {[ _ ] {}} $name]"]
  set out   [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set box  [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $inst setPlacementStatus PLACED
  return $out
}

# The input pin of the buffer that drives a scan output. The port's tie
# net is cut away and its tie cell removed once nothing else uses it.
proc port_buffer_input {block port buffer} {
  set net    [$port getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    if {$old_net ne "NULL"} {
      remove_tie_net $old_net
    }
    return $input
  }

  set name [string map {[ _ ] {}} [$port getName]]
  $port disconnect
  if {$net ne "NULL"} {
    remove_tie_net $net
  }
  set out  [odb::dbNet_create $block [$port getName]]
  $port connect $out
  set inst [odb::dbInst_create $block $buffer "scan_output_buffer_$name"]
  [$inst findITerm Y] connect $out
  set box  [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# A net left with only tie cells on it goes with them
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
