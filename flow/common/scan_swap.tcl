# ----------------------------------------------------------------------------
# scan_swap.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------

# Synthesis maps every flop to DFFHQNx1 to x3, which hold the inverse of D
# on QN like SDFHx1 to x3 with SE low, so CLK, D and QN move across unchanged
# and the register keeps its name. SE joins scan_enable.
# Until the chains are stitched by location after placement, SI takes the
# flop's own QN, so that it is a timed endpoint with the load that a chain
# will give it, and shifting leaves the flop's state as it is.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped     [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name        [$inst getName]
  set nets        [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] eq "NULL"} {
    error "scan: $name drives nothing"
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Every flop must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]] || [string match DLL* [$master getName]] ||
      [string match DHL* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] registers have no scan twin: [join [lrange $plain 0 9] {, }]"
}

dict for {change count} $swapped {
  puts [format "scan: %6d  %s" $count $change]
}
