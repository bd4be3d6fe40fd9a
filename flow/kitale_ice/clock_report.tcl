# ----------------------------------------------------------------------------
# clock_report.tcl : kitale_ice clock insertion, skew and slew
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl
source flow/kitale_ice/clock_taps.tcl
source flow/common/clock_tree.tcl

set corner   $::env(TOP_CLOCK_CORNER)
set mode     [expr {[info exists ::env(TOP_CLOCK_MODE)] ? $::env(TOP_CLOCK_MODE) : "func"}]
set database $::env(TOP_CLOCK_DB)
set label    [format "clock %-7s %-10s" $corner $mode]

# ----------------------------------------------------------------------------
# Group skew targets
# ----------------------------------------------------------------------------

# Largest skew in ps (latest less earliest) of each group, at every corner
# and mode and on each clock where the group has members. For the port
# registers it is their largest distance from the clock's mean, from which
# the port budgets count, and for sram_lead the spread of the SRAMs' leads.
# An empty target is reported and not judged.
set skew_targets [dict create \
    feeder          50 \
    sequencer       50 \
    readout         50 \
    channel         60 \
    lockup          20 \
    sram_pins       {} \
    sram_lead       20 \
    tile_pins       25 \
    tile_registers  25 \
    port_registers  45]

# The clock slew rule of the specification holds at every corner, and the
# tree is built to meet it at the slow corner.
set slew_limit 60.0

proc stop {message} {
    puts "$::label error: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_db $database
read_corner_views [list $corner]
if {[slvt_library_loaded]} {
    read_slvt_views [list $corner]
}
set_kit_parasitics

# A cell without a timing view would cut the tree short and leave its
# registers out
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists timed($master)]} {
        set signals [lsearch -all -not -regexp [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}] {POWER|GROUND}]
        set timed($master) [expr {![llength $signals] || [sta::find_liberty_cell $master] ne "NULL"}]
    }
    if {!$timed($master)} {
        stop "no timing view of $master ([$inst getName])"
    }
}

set constraints constraints/kitale_ice/$mode.sdc
if {![file exists $constraints]} {
    stop "no constraints for mode $mode ($constraints)"
}
set ::clock_tree_built 1
read_sdc $constraints

# The figures are judged on the final layout only, so a missing or stale
# SPEF fails the report rather than falling back on estimates.
set spef $top_build/6_final.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    stop "no SPEF at $spef newer than $database"
}
read_spef $spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros, tree pins and port registers
# ----------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        kitale_tile     { lappend tiles $inst }
        fakeram_256x128 { lappend srams $inst }
    }
}
if {![llength $tiles] || ![llength $srams]} {
    stop "[llength $tiles] tiles and [llength $srams] SRAMs found"
}

# Registers placed within the tile array's outline are the channel's
set array_box [list \
    [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]] \
    [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]] \
    [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]] \
    [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set tree_pins [clock_tree_pins [lsort -unique $clock_ports]]

# The clock pin of each macro is the tree's pin on it
set macro_clock [dict create]
foreach pin $tree_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set macro_clock [$inst getName] $pin
    }
}
foreach inst [concat $tiles $srams] {
    if {![dict exists $macro_clock [$inst getName]]} {
        stop "no clock reaches [$inst getName]"
    }
}

# Registers with a timed path from an input or to an output, constant
# ports aside
set port_registers [dict create]
set port_pins [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing]]
foreach pin $port_pins {
    if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}

proc latch_clock {inst pin} {
    set master [[$inst getMaster] getName]
    if {![info exists ::latch_clock($master/$pin)]} {
        set ::latch_clock($master/$pin) 0
        foreach arcs [[sta::find_liberty_cell $master] timing_arc_sets] {
            if {[[$arcs from] name] eq $pin && [$arcs role] eq "Latch En to Q"} {
                set ::latch_clock($master/$pin) 1
            }
        }
    }
    return $::latch_clock($master/$pin)
}

proc register_group {inst pin} {
    lassign $::array_box west south east north
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[latch_clock $inst $pin]} {
        return lockup
    } elseif {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
        return channel
    } elseif {[string first . $name] > 0} {
        return [regsub {^u_} [lindex [split $name .] 0] {}]
    }
    return top
}

# ----------------------------------------------------------------------------
# Group table
# ----------------------------------------------------------------------------

proc stats {values} {
    set values [lsort -real $values]
    return [list [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

set failures {}

# One row of the table. The skew column is judged against the group's
# target, or the largest distance from the mean for the port registers.
proc group_row {clock group values mean} {
    lassign [stats $values] count earliest average latest
    set skew [expr {$latest - $earliest}]
    if {$mean eq ""} {
        set from_mean -
        set figure $skew
    } else {
        set below [expr {$earliest - $mean}]
        set above [expr {$latest - $mean}]
        set from_mean [format "%+6.1f / %+6.1f" $below $above]
        set figure [expr {$group eq "port_registers" ? max(abs($below), abs($above)) : $skew}]
    }
    set target -
    set verdict ""
    if {[dict exists $::skew_targets $group] && [dict get $::skew_targets $group] ne ""} {
        set target [dict get $::skew_targets $group]
        set verdict [expr {$figure <= $target ? "met" : "over"}]
        if {$verdict eq "over"} {
            lappend ::failures [format "%s %s at %.1f ps against a target of %s ps" $clock $group $figure $target]
        }
    }
    puts [string trimright [format "%s %-10s %-16s %5d %8.1f %8.1f %8.1f %7.1f  %-17s %6s %s" $::label $clock $group \
        $count $earliest $average $latest $skew $from_mean $target $verdict]]
}

puts [format "%s %-10s %-16s %5s %8s %8s %8s %7s  %-17s %6s" $label clock group \
    count min mean max skew "from mean" target]

set tile_means {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        stop "$clock reaches no register"
    }
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set all {}
    set groups [dict create]
    set ports {}
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lappend all $time
        dict lappend groups [register_group $inst [$pin port_name]] $time
        if {[dict exists $port_registers [$inst getName]]} {
            lappend ports $time
        }
    }
    group_row $clock registers $all $mean
    foreach group [lsort [dict keys $groups]] {
        group_row $clock $group [dict get $groups $group] $mean
    }
    if {[llength $ports]} {
        group_row $clock port_registers $ports $mean
    }
    set mean_$clock $mean
}

# A tile's registers lie the midpoint of its Liberty's clock tree paths
# behind its clock pin
set insertion [tile_insertion $corner]
set tile_pins {}
set tile_registers [dict create]
foreach tile $tiles {
    set pin [pin_arrival [dict get $macro_clock [$tile getName]] $corner]
    lappend tile_pins $pin
    dict set tile_registers [$tile getName] [expr {$pin + $insertion}]
}
group_row core_clock tile_pins $tile_pins {}
group_row core_clock tile_registers [dict values $tile_registers] $mean_core_clock

# Each SRAM is set against the mean clock of the registers and tiles that
# drive its inputs, found backwards through the logic in front of it
proc driving_arrivals {sram} {
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen     [dict create]
    set arrivals [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[dict exists $seen [$net getName]] || [dict exists $::clock_nets [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set name   [$driver getName]
            if {[dict exists $::tile_registers $name]} {
                dict set arrivals $name [dict get $::tile_registers $name]
            } elseif {[dict exists $::register_arrival $name]} {
                dict set arrivals $name [dict get $::register_arrival $name]
            } elseif {![[$driver getMaster] isBlock]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return [dict values $arrivals]
}

set clock_nets [dict create]
foreach pin $tree_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict set clock_nets [$net getName] 1
    }
}
set register_arrival [dict create]
lassign [::clock_arrival::measure core_clock] name pins means
dict for {pin corners} $pins {
    dict set register_arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $corners $corner]]
}

set sram_pins  {}
set sram_leads {}
set sram_lines {}
foreach sram $srams {
    set pin [pin_arrival [dict get $macro_clock [$sram getName]] $corner]
    set drivers [driving_arrivals $sram]
    if {![llength $drivers]} {
        stop "no register drives [$sram getName]"
    }
    set drivers [lindex [stats $drivers] 2]
    lappend sram_pins  $pin
    lappend sram_leads [expr {$drivers - $pin}]
    lappend sram_lines [format "%s %-20s clock pin %6.1f ps, drivers %6.1f ps, %5.1f ps ahead" \
        $label [$sram getName] $pin $drivers [expr {$drivers - $pin}]]
}
group_row core_clock sram_pins $sram_pins $mean_core_clock
group_row core_clock sram_lead $sram_leads {}

# At the fast corner each SRAM leads its drivers by at least the hold
# lead of the specification less the 5 ps that whole delay buffers allow.
set sram_lead_least 65.0
if {$corner eq "fast"} {
    set least [tcl::mathfunc::min {*}$sram_leads]
    puts [format "%s core_clock sram_lead least %5.1f ps at the fast corner, at least %.0f ps" $label $least $sram_lead_least]
    if {$least < $sram_lead_least} {
        lappend failures [format "an SRAM leads its drivers by %.1f ps at the fast corner, under %.0f ps" $least $sram_lead_least]
    }
}

foreach tile $tiles {
    set registers [dict get $tile_registers [$tile getName]]
    puts [format "%s %-20s clock pin %6.1f ps, registers %6.1f ps, %+6.1f ps against the top's mean" \
        $label [$tile getName] [expr {$registers - $insertion}] $registers [expr {$registers - $mean_core_clock}]]
}
foreach line $sram_lines {
    puts $line
}

# ----------------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters, gates and multiplexers to
# the clock pins of registers, latches, tiles and SRAMs
set slews [clock_tree_slews $tree_pins]
set over  {}
foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
        lappend over $entry
    }
}
puts [format "%s slew pins %d  worst %.1f ps at %s  over %.0f ps: %d" \
    $label [llength $slews] {*}[lindex $slews 0] $slew_limit [llength $over]]
foreach entry [lrange $over 0 9] {
    puts [format "%s slew %6.1f ps at %s" $label {*}$entry]
}
if {[llength $over]} {
    lappend failures "[llength $over] clock tree pins over $slew_limit ps"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "$label FAIL: [join $failures {; }]"
    exit 1
}
puts "$label PASS"
