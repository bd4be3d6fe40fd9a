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
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# An SRAM clock pin is tapped from the latest tree net, within reach, whose
# driver switches at least 25 ps before the target at the fast corner,
# through a buffer beside the SRAM. Further buffers then follow that one
# until the pin is within 5 ps of the target. A tap that arrives late is
# taken away again and an earlier net is tried.
proc tap_sram_clock {pin target} {
    set block [ord::get_db_block]
    set sram  [$pin getInst]
    set label [string map {. _} [lindex [split [$sram getName] .] 0]]
    lassign [iterm_center $pin] pin_x pin_y
    set reach [ord::microns_to_dbu 80]
    set limit [expr {$target - 25}]

    for {set attempt 0} {$attempt < 8} {incr attempt} {
        set candidates {}
        foreach driver [clock_tree_drivers] {
            if {[string match ${label}_clock* [[$driver getInst] getName]]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set arrival  [pin_arrival [sta_pin $driver] fast]
            if {$arrival <= $limit} {
                lappend candidates [list [expr {$distance <= $reach}] $arrival $distance $driver]
            }
        }
        if {![llength $candidates]} {
            error "clock: no tree net switches early enough for [$sram getName]"
        }
        set best [lindex [lsort -decreasing -integer -index 0 [lsort -decreasing -real -index 1 $candidates]] 0]
        if {![lindex $best 0]} {
            set best [lindex [lsort -integer -index 2 $candidates] 0]
        }
        lassign $best near tap_arrival distance driver

        set net [odb::dbNet_create $block ${label}_clock]
        $pin connect $net
        set tap [add_clock_buffer ${label}_clock_tap BUFx4_ASAP7_75t_L [$driver getNet] $net $pin_x $pin_y]
        lassign [delay_to_target $pin BUFx4_ASAP7_75t_L $target fast ${label}_clock] count arrival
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

# Buffers in front of a load pin, one at a time beside it, until the
# pin's clock arrives no more than 5 ps before the target
proc delay_to_target {pin master target corner label} {
    set block [ord::get_db_block]
    lassign [iterm_center $pin] x y
    set count 0
    estimate_parasitics -placement
    set arrival [pin_arrival [sta_pin $pin] $corner]
    while {$arrival < $target - 5 && $count < 40} {
        set net     [$pin getNet]
        set delayed [odb::dbNet_create $block ${label}_$count]
        $pin disconnect
        $pin connect $delayed
        add_clock_buffer ${label}_delay_$count $master $net $delayed $x $y
        incr count
        estimate_parasitics -placement
        set arrival [pin_arrival [sta_pin $pin] $corner]
    }
    return [list $count $arrival]
}

# ----------------------------------------------------------------------------
# Tile trunk
# ----------------------------------------------------------------------------

# The tiles' clock pins get a trunk of their own: a root buffer at the
# clock port, a buffer at the middle of the channel between the two tile
# rows, one at the middle of each half of the array, and a leaf buffer
# beside each tile's clock pin. Long wires are buffered afterwards.
proc build_tile_trunk {pins} {
    set block [ord::get_db_block]
    set um    [ord::microns_to_dbu 1]
    set core  [$block getCoreArea]

    set lower_top    0
    set upper_bottom [$core yMax]
    set tile_ys {}
    foreach pin $pins {
        lappend tile_ys [[[$pin getInst] getBBox] yMin]
    }
    set row_split [expr {([tcl::mathfunc::min {*}$tile_ys] + [tcl::mathfunc::max {*}$tile_ys]) / 2}]
    set by_x {}
    foreach pin $pins {
        set box [[$pin getInst] getBBox]
        if {[$box yMin] < $row_split} {
            set lower_top [expr {max($lower_top, [$box yMax])}]
        } else {
            set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
        }
        lappend by_x [list [lindex [iterm_center $pin] 0] $pin]
    }
    set channel_y [expr {($lower_top + $upper_bottom) / 2}]
    set by_x [lsort -integer -index 0 $by_x]
    set halves [list [lrange $by_x 0 3] [lrange $by_x 4 end]]

    set port_net [[$block findBTerm core_clock] getNet]
    set box      [[lindex [[$block findBTerm core_clock] getBPins] 0] getBBox]
    set root_net [odb::dbNet_create $block tile_clock_root]
    add_clock_buffer tile_clock_root_buffer BUFx12_ASAP7_75t_L $port_net $root_net \
        [expr {[$core xMin] + $um}] [expr {max([$box yMin], [$core yMin])}]

    set middle_x   [expr {([lindex $by_x 0 0] + [lindex $by_x end 0]) / 2}]
    set middle_net [odb::dbNet_create $block tile_clock_middle]
    add_clock_buffer tile_clock_middle_buffer BUFx12_ASAP7_75t_L $root_net $middle_net $middle_x $channel_y

    foreach half $halves side {west east} {
        set half_x 0
        foreach entry $half {
            incr half_x [lindex $entry 0]
        }
        set half_x   [expr {$half_x / [llength $half]}]
        set half_net [odb::dbNet_create $block tile_clock_$side]
        add_clock_buffer tile_clock_${side}_buffer BUFx12_ASAP7_75t_L $middle_net $half_net $half_x $channel_y

        foreach entry $half {
            set pin   [lindex $entry 1]
            set tile  [[$pin getInst] getName]
            set box   [[$pin getInst] getBBox]
            lassign [iterm_center $pin] x y
            set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - 5 * $um : $x + 5 * $um}]
            set leaf_net [odb::dbNet_create $block ${tile}_clock]
            add_clock_buffer ${tile}_clock_leaf BUFx8_ASAP7_75t_L $half_net $leaf_net $x $y
            $pin connect $leaf_net
        }
    }
}
