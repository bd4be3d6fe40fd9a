# ----------------------------------------------------------------------------
# clock_report.tcl : kitale_tile clock skew, latency and slew per corner
# ----------------------------------------------------------------------------

set corner       $::env(TILE_CLOCK_CORNER)
set database     $::env(TILE_CLOCK_DB)
set flow_corners [list $corner]
source flow/common/platform.tcl
set build $::env(TILE_BUILD)

read_db $database
apply_platform_settings
set ::clock_tree_built 1
read_sdc constraints/kitale_tile/func.sdc

if {[file exists $build/6_final.spef] && [file mtime $build/6_final.spef] >= [file mtime $database]} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Midway between early and late arrival at each register's clock pin, as
# the port budgets count them
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clock] {
  lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# ----------------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------------

# From the clock port through buffers, inverters and clock gates to the
# register clock pins
set block   [ord::get_db_block]
set nets    [list [[$block findBTerm core_clock] getNet]]
set seen    [dict create]
set worst_tree  {0 none}
set worst_sink  {0 none}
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
    set name   "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin    [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      set pin [get_pins $name]
    }
    set slew [get_property $pin slew_max]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      if {$slew > [lindex $worst_tree 0]} {
        set worst_tree [list $slew $name]
      }
      if {[$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    } elseif {$slew > [lindex $worst_sink 0]} {
      set worst_sink [list $slew $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "clock %-7s registers %d  insertion min %.1f mean %.1f max %.1f ps  skew %.1f ps  slew tree %.1f ps (%s)  clock pins %.1f ps (%s)" \
  $corner [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}] \
  {*}$worst_tree {*}$worst_sink]

# The clock pins' slew limit of the kit's sign-off is held at the typical
# corner
set slew_limit 60.0
if {$corner eq "typical" && max([lindex $worst_tree 0], [lindex $worst_sink 0]) > $slew_limit} {
  puts "clock: slew over $slew_limit ps at the typical corner"
  exit 1
}
