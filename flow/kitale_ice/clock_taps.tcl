# ----------------------------------------------------------------------------
# clock_taps.tcl : tile clock trunk, delay padding and SRAM taps
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock arrival of a rising core_clock edge at one pin, midway between
# early and late, in ps
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clock $corner]} {
        error "clock: no core_clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [sta::time_sta_ui [dict get $times core_clock $corner]]
}

# Insertion delay inside the tile from its clock pin to its registers,
# midway between the Liberty's shortest and longest clock tree path
proc tile_insertion {corner} {
    set lib [lsearch -inline -glob [corner_libs $corner] *kitale_tile*]
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value($kind)]} {
            error "clock: $lib gives no ${kind}_clock_tree_path"
        }
    }
    return [expr {($value(min) + $value(max)) / 2}]
}

proc tile_register_arrival {tile corner} {
    set pin [get_pins $tile/core_clock]
    return [expr {[pin_arrival $pin $corner] + [tile_insertion $corner]}]
}

# Mean clock arrival of the registers that drive an instance's inputs,
# found backwards through the logic in front of them
proc driver_register_arrival {inst corner} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen      [dict create]
    set registers [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} {
                continue
            }
            set clock [$driver findITerm CLK]
            if {$clock ne "NULL"} {
                # Registers not yet on the tree are left out
                if {[$clock getNet] ne "NULL"} {
                    dict set registers [$driver getName] $clock
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    if {![dict size $registers]} {
        error "clock: no register drives [$inst getName]"
    }
    set sum 0.0
    dict for {name clock} $registers {
        set sum [expr {$sum + [pin_arrival [sta_pin $clock] $corner]}]
    }
    return [expr {$sum / [dict size $registers]}]
}

# Nets of the core_clock tree below the port, each with its driver
proc clock_tree_drivers {} {
    set block   [ord::get_db_block]
    set nets    [list [[$block findBTerm core_clock] getNet]]
    set drivers {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend drivers $output
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $drivers
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {name master input_net output_net x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $output_net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# An SRAM clock pin is tapped from the latest tree net, within reach, whose
# driver switches at least 50 ps before the target at the fast corner, so
# that the tap has delay buffers for the later balance to take away,
# through a BUFx8 beside the SRAM, whose clock pin a BUFx4 drove at 64 ps
# on run R10. Delay buffers then go in front of the tap until the pin is
# within 5 ps of the target. A tap that arrives late is taken away again
# and an earlier net is tried.
proc tap_sram_clock {pin target} {
    set block [ord::get_db_block]
    set sram  [$pin getInst]
    set label [string map {. _} [lindex [split [$sram getName] .] 0]]
    lassign [iterm_center $pin] pin_x pin_y
    set limit [expr {$target - 50}]

    for {set attempt 0} {$attempt < 8} {incr attempt} {
        set candidates {}
        foreach driver [clock_tree_drivers] {
            # Another SRAM's delay chain is never a tap: on run R12 three
            # stores tapped a neighbour's chain 112 um away, and global
            # route put their clocks up to 36 ps after their drivers.
            if {[regexp {^u_(store|buffer)_\d+_clock} [[$driver getInst] getName]]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set arrival  [pin_arrival [sta_pin $driver] fast]
            if {$arrival <= $limit} {
                set ring [expr {$distance <= [ord::microns_to_dbu 120]}]
                lappend candidates [list $ring $arrival $distance $driver]
            }
        }
        if {![llength $candidates]} {
            error "clock: no tree net switches early enough for [$sram getName]"
        }
        # The latest net within 120 um, else the nearest
        set best [lindex [lsort -decreasing -integer -index 0 [lsort -decreasing -real -index 1 $candidates]] 0]
        if {![lindex $best 0]} {
            set best [lindex [lsort -integer -index 2 $candidates] 0]
        }
        lassign $best near tap_arrival distance driver

        set net [odb::dbNet_create $block ${label}_clock]
        $pin connect $net
        set tap [add_clock_buffer ${label}_clock_tap BUFx8_ASAP7_75t_L [$driver getNet] $net $pin_x $pin_y]
        lassign [delay_to_target $pin BUFx4_ASAP7_75t_L $target fast ${label}_clock [$tap findITerm A]] count arrival
        if {$arrival <= $target + 10} {
            break
        }

        # Too late: the tap and its delay buffers go
        $pin disconnect
        foreach inst [$block getInsts] {
            if {[string match ${label}_clock* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
        }
        set limit [expr {$tap_arrival - 10}]
    }
    puts [format "clock: %-20s tap %-24s at %6.1f ps, %5.1f um away, %2d delay buffers, arrival %6.1f ps, target %6.1f ps (fast)" \
        [$sram getName] [[$driver getNet] getName] $tap_arrival [ord::dbu_to_microns $distance] $count $arrival $target]
    if {abs($arrival - $target) > 10} {
        error "clock: [$sram getName] is clocked at $arrival ps, $target ps wanted"
    }
}

# Buffers in front of a pin (by default the load pin itself), one at a
# time beside it, until the load pin's clock arrives no more than 5 ps
# before the target
proc delay_to_target {pin master target corner label {front ""}} {
    set block [ord::get_db_block]
    if {$front eq ""} {
        set front $pin
    }
    lassign [iterm_center $front] x y
    set count 0
    estimate_parasitics -placement
    set arrival [pin_arrival [sta_pin $pin] $corner]
    while {$arrival < $target - 5 && $count < 40} {
        set net     [$front getNet]
        set delayed [odb::dbNet_create $block ${label}_$count]
        $front disconnect
        $front connect $delayed
        add_clock_buffer ${label}_delay_$count $master $net $delayed $x $y
        incr count
        estimate_parasitics -placement
        set arrival [pin_arrival [sta_pin $pin] $corner]
    }
    return [list $count $arrival]
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Slews are read after a full timing update: read straight after a netlist
# change, they kept the values from before it.
proc worst_load_slew {net} {
    sta::worst_slack_cmd max
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

# A clock net over the target gets a second driver, a clone of its buffer
# fed from the same net and placed beside it, and its loads are split in
# two by position along the longer side. The driver stays where it is, so
# that the net above gains a pin and no wire: on run R13 each clone stood
# at the middle of its loads, and the net above grew with every clone, to
# 110 by 80 um and 153 ps routed on one register-tree net.
proc split_clock_net {net index} {
    set block  [ord::get_db_block]
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [concat [iterm_center $iterm] [list $iterm]]
        }
    }
    set xs    [lmap load $loads {lindex $load 0}]
    set ys    [lmap load $loads {lindex $load 1}]
    set axis  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half  [expr {[llength $loads] / 2}]
    lassign [$driver getLocation] x y
    set width [[$driver getMaster] getWidth]
    set clone_net [odb::dbNet_create $block clock_split_net_$index]
    add_clock_buffer clock_split_$index [[$driver getMaster] getName] [[$driver findITerm A] getNet] $clone_net \
        [expr {$x + $width}] $y
    foreach load [lrange $loads $half end] {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $clone_net
    }
}

# A net's loads inherit its driver's input slew, so a net is split only
# where it causes its own slew: its loads are over the target and its
# driver's input is not. A net under a slow parent waits until the parent
# is split. On run R13 every round split the nets under a slow parent,
# whose clones then loaded that parent further: one register-tree net
# ended with 14 clones over 110 by 80 um, each driving one register, at
# 153 ps routed.
proc clock_net_causes_slew {output target} {
    set net [$output getNet]
    if {[worst_load_slew $net] <= $target} {
        return 0
    }
    set input [[$output getInst] findITerm A]
    return [expr {[get_property [sta_pin $input] slew_max] <= $target}]
}

# A net with one load and its own slew over the target gets a repeater of
# its driver's master halfway to the load.
proc repeat_clock_net {net index} {
    set block  [ord::get_db_block]
    set driver ""
    set load   ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            set load $iterm
        }
    }
    lassign [iterm_center $driver] x0 y0
    lassign [iterm_center $load] x1 y1
    set far [odb::dbNet_create $block clock_repeat_net_$index]
    $load disconnect
    $load connect $far
    add_clock_buffer clock_repeat_$index [[[$driver getInst] getMaster] getName] $net $far \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Every net of the core_clock tree below a buffer is split until its loads
# see no more than the target at the slow corner on placement parasitics,
# judged after legalization, since the placer moved clones that stood on
# a macro by up to 40 um on run R13. The stage stops if a net is still
# over after twelve rounds.
proc split_slow_clock_nets {target} {
    set splits 0
    for {set round 1} {$round <= 12} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set over    {}
        set waiting 0
        foreach output [clock_tree_drivers] {
            set net [$output getNet]
            if {[worst_load_slew $net] <= $target} {
                continue
            }
            if {[clock_net_causes_slew $output $target]} {
                lappend over $net
            } else {
                incr waiting
            }
        }
        puts "clock: round $round, [llength $over] tree nets over $target ps at the slow corner, $waiting more below them"
        if {![llength $over]} {
            return $splits
        }
        foreach net $over {
            if {[llength [$net getITerms]] >= 3} {
                split_clock_net $net $splits
            } else {
                repeat_clock_net $net $splits
            }
            incr splits
        }
    }
    error "clock: tree nets still over $target ps after $splits splits"
}

