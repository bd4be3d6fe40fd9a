# ----------------------------------------------------------------------------
# clock_rebalance.tcl : clock balance again on global-route parasitics
# ----------------------------------------------------------------------------
#
# The tree stage balances the tile pins, the register root and the SRAM
# taps on placement parasitics. On the first routed top these moved apart:
# the tile pins came out 70 to 110 ps earlier than estimated, so the tiles'
# registers ran 38 to 112 ps ahead of the top's, and the factor stores kept
# 17 to 19 ps of their 70 ps lead. Here each is measured again once the
# nets have a global route, and delay buffers are added or taken away.
# Each buffer's delay is read off the buffers already in place, so that no
# step needs another route.

# Clock arrival at an instance's pin, in ps
proc inst_pin_arrival {inst pin corner} {
    return [pin_arrival [get_pins "[$inst getName]/$pin"] $corner]
}

# The chain of buffers directly upstream of a load pin, nearest first,
# while their names match a pattern
proc upstream_buffers {iterm pattern} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
            }
        }
        if {$driver eq "" || ![string match $pattern [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# The delay and pad buffers directly in front of a pin, nearest first, so
# that each one taken away drives the pin at that moment
proc padding_chain {iterm} {
    set chain {}
    foreach buffer [upstream_buffers $iterm *] {
        if {![regexp {_(delay|pad)_} [$buffer getName]]} {
            break
        }
        lappend chain $buffer
    }
    return $chain
}

# Takes a buffer out of a load pin's path: the pin joins the buffer's
# input net. A buffer that drives nothing else goes with its output net.
# One that also drives other loads (an SRAM tap on the register root's
# delay chain) stays for them.
proc remove_driving_buffer {iterm buffer} {
    set output [[$buffer findITerm Y] getNet]
    set input  [[$buffer findITerm A] getNet]
    if {[$iterm getNet] ne $output} {
        error "clock: [$buffer getName] does not drive [[$iterm getInst] getName]"
    }
    $iterm disconnect
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    $iterm connect $input
}

# Adds count buffers in front of a load pin, beside it
proc add_delay_buffers {iterm master count label} {
    set block [ord::get_db_block]
    lassign [iterm_center $iterm] x y
    for {set i 0} {$i < $count} {incr i} {
        set name ${label}_$i
        while {[$block findInst $name] ne "NULL"} {
            append name _r
        }
        set net     [$iterm getNet]
        set delayed [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $delayed
        add_clock_buffer $name $master $net $delayed $x $y
    }
}

# Mean delay of the buffers of a chain at one corner, in ps
proc chain_step {chain corner fallback} {
    if {![llength $chain]} {
        return $fallback
    }
    set sum 0.0
    foreach buffer $chain {
        set sum [expr {$sum + [inst_pin_arrival $buffer Y $corner] - [inst_pin_arrival $buffer A $corner]}]
    }
    return [expr {max(1.0, $sum / [llength $chain])}]
}

proc tile_instances {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "kitale_tile"} {
            lappend tiles $inst
        }
    }
    return $tiles
}

# Everything is measured first and changed afterwards, inside one
# incremental global route. The stores' leads allow for their tiles'
# padding, the snapshot buffers' for the change at the register root,
# which moves the feeder registers that drive them.
proc rebalance_clocks {lead register_offset} {
    set block [ord::get_db_block]

    # Tile pins. A leg's arrival is part cell delay and part wire, and the
    # two scale differently between the corners: on run R17 the tile pins,
    # padded to the latest at the slow corner alone, spread 19.4 ps there
    # and 30.2 ps at the fast corner, where the padded tiles came out
    # latest. Each tile therefore starts padded to the latest at the slow
    # corner, and then single buffers are added or taken away, one tile at
    # a time, while that lowers the larger of the two corners' spreads (or
    # keeps it and lowers their sum). Padding in front of a pin buffer, the
    # leg's own delay buffers included, may be taken away.
    set tiles {}
    set latest 0
    foreach tile [tile_instances] {
        set latest [expr {max($latest, [inst_pin_arrival $tile core_clock slow])}]
    }
    foreach tile [tile_instances] {
        set front [[$block findInst [$tile getName]_clock_pin] findITerm A]
        set chain [padding_chain $front]
        set entry [dict create name [$tile getName] front $front chain $chain]
        foreach corner {slow fast} {
            dict set entry arrival_$corner [inst_pin_arrival $tile core_clock $corner]
            dict set entry step_$corner [chain_step $chain $corner [expr {$corner eq "slow" ? 28.0 : 18.0}]]
        }
        dict set entry moves [expr {max(0, int(floor(($latest - [dict get $entry arrival_slow]) / [dict get $entry step_slow] + 0.5)))}]
        lappend tiles $entry
    }
    proc tile_spreads {tiles} {
        set spreads {}
        foreach corner {slow fast} {
            set values [lmap entry $tiles {expr {[dict get $entry arrival_$corner] + [dict get $entry moves] * [dict get $entry step_$corner]}}]
            lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        }
        return [list [tcl::mathfunc::max {*}$spreads] [expr {[lindex $spreads 0] + [lindex $spreads 1]}] {*}$spreads]
    }
    set score [tile_spreads $tiles]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < [llength $tiles]} {incr i} {
            foreach change {1 -1} {
                set entry [lindex $tiles $i]
                set moves [expr {[dict get $entry moves] + $change}]
                if {$moves < -[llength [dict get $entry chain]] || $moves > 8} {
                    continue
                }
                set trial [lreplace $tiles $i $i [dict replace $entry moves $moves]]
                set trial_score [tile_spreads $trial]
                if {[lindex $trial_score 0] < [lindex $score 0] - 0.05
                    || ([lindex $trial_score 0] <= [lindex $score 0] + 0.05 && [lindex $trial_score 1] < [lindex $score 1] - 0.05)} {
                    set tiles $trial
                    set score $trial_score
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    set tile_adds  [dict create]
    set tile_delta [dict create]
    set planned_slow 0.0
    foreach entry $tiles {
        set moves [dict get $entry moves]
        dict set tile_adds [dict get $entry name] [list $moves [dict get $entry chain]]
        dict set tile_delta [dict get $entry name] [dict create \
            fast [expr {$moves * [dict get $entry step_fast]}] slow [expr {$moves * [dict get $entry step_slow]}]]
        set planned_slow [expr {$planned_slow + [dict get $entry arrival_slow] + $moves * [dict get $entry step_slow]}]
        puts [format "rebalance: %-8s pin %6.1f ps slow, %6.1f ps fast, steps %4.1f / %4.1f ps, %+d buffers, pin then %6.1f / %6.1f ps" \
            [dict get $entry name] [dict get $entry arrival_slow] [dict get $entry arrival_fast] \
            [dict get $entry step_slow] [dict get $entry step_fast] $moves \
            [expr {[dict get $entry arrival_slow] + $moves * [dict get $entry step_slow]}] \
            [expr {[dict get $entry arrival_fast] + $moves * [dict get $entry step_fast]}]]
    }
    set planned_slow [expr {$planned_slow / [llength $tiles]}]
    puts [format "rebalance: tile pins spread %.1f ps at the slow corner and %.1f ps at the fast corner" \
        [lindex $score 2] [lindex $score 3]]

    # The top's registers against the tiles' registers, at the input of the
    # register tree's root buffer, behind any root delay buffers of the tree
    # stage
    set root_buffer [$block findInst clkbuf_0_core_clock]
    if {$root_buffer eq "NULL"} {
        error "rebalance: the register tree has no root buffer clkbuf_0_core_clock"
    }
    set root [$root_buffer findITerm A]
    set tile_registers [expr {$planned_slow + [tile_insertion slow] + $register_offset}]
    lassign [::clock_arrival::measure core_clock] name measured means
    set registers  [sta::time_sta_ui [dict get $means slow]]
    set root_chain [upstream_buffers $root register_clock_*]
    set root_step  [chain_step $root_chain slow 24.0]
    set root_moves [expr {int(floor(($registers - $tile_registers) / $root_step + 0.5))}]
    set root_moves [expr {min($root_moves, [llength $root_chain])}]
    set root_delta [dict create \
        fast [expr {-$root_moves * [chain_step $root_chain fast 16.0]}] \
        slow [expr {-$root_moves * $root_step}]]
    puts [format "rebalance: top registers %6.1f ps, target %6.1f ps (slow), root step %4.1f ps, %+d root buffers" \
        $registers $tile_registers $root_step [expr {-$root_moves}]]

    # SRAM taps. Each SRAM's lead over its drivers is read at both corners,
    # with the changes above that move either: a store's drivers move with
    # its tile's padding, a snapshot buffer's with the register root, and
    # an SRAM whose tap hangs below a tile's pin buffer moves with that
    # tile's padding too. On run R13's extraction the stores' taps hung on
    # their tiles' pin nets, and a balance that left this out put two
    # stores 41 ps ahead at FF instead of 70. The leads then differ
    # between the corners by the make-up of the two clock paths (run R13:
    # 1.6 times the fast lead at SS for taps on the register root, 1.35 to
    # 1.45 for taps on a tile pin net), so they are equalized at the slow
    # corner, and no SRAM comes closer than the lead at the fast corner,
    # less 5 ps.
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
            continue
        }
        set label [string map {. _} [lindex [split [$inst getName] .] 0]]
        set front [[$block findInst ${label}_clock_tap] findITerm A]
        set shift [dict create fast 0.0 slow 0.0]
        foreach buffer [upstream_buffers $front *] {
            if {[regexp {^(u_tile_\d+)_clock_pin$} [$buffer getName] -> tile]} {
                foreach corner {fast slow} {
                    dict set shift $corner [dict get $tile_delta $tile $corner]
                }
            }
        }
        set delays [padding_chain $front]
        set entry  [dict create name [$inst getName] front $front delays $delays]
        foreach corner {fast slow} {
            if {[regexp {u_store_(\d+)\.} [$inst getName] -> index]} {
                set drivers [expr {[tile_register_arrival u_tile_$index $corner] + [dict get $tile_delta u_tile_$index $corner]}]
            } else {
                set drivers [expr {[driver_register_arrival $inst $corner] + [dict get $root_delta $corner]}]
            }
            set arrival [expr {[inst_pin_arrival $inst clk $corner] + [dict get $shift $corner]}]
            dict set entry lead_$corner [expr {$drivers - $arrival}]
            dict set entry step_$corner [chain_step $delays $corner [expr {$corner eq "fast" ? 16.0 : 24.0}]]
        }
        dict set entry fast_moves [expr {int(floor(([dict get $entry lead_fast] - $lead) / [dict get $entry step_fast] + 0.5))}]
        lappend srams $entry
    }
    # The slow target is chosen among the slow leads that the buffer steps
    # can give: the one whose larger spread of the two corners is least,
    # where every spread up to 15 ps counts as equal and the smaller
    # largest lead at the fast corner (less setup lost) then decides. An
    # SRAM loses no more delay buffers than its chain has.
    proc sram_plan {srams lead target} {
        set plan {}
        set leads [dict create fast {} slow {}]
        foreach entry $srams {
            set moves [expr {int(floor(([dict get $entry lead_slow] - $target) / [dict get $entry step_slow] + 0.5))}]
            set most  [expr {int(floor(([dict get $entry lead_fast] - ($lead - 5.0)) / [dict get $entry step_fast]))}]
            set moves [expr {max(min($moves, $most), -[llength [dict get $entry delays]])}]
            lappend plan $moves
            foreach corner {fast slow} {
                dict lappend leads $corner [expr {[dict get $entry lead_$corner] - $moves * [dict get $entry step_$corner]}]
            }
        }
        set spread 0.0
        foreach corner {fast slow} {
            set values [dict get $leads $corner]
            set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
        }
        set fast [dict get $leads fast]
        return [list $spread $plan [expr {[tcl::mathfunc::max {*}$fast]}]]
    }
    set best {}
    foreach entry $srams {
        for {set m [expr {[dict get $entry fast_moves] - 3}]} {$m <= [dict get $entry fast_moves] + 1} {incr m} {
            set target [expr {[dict get $entry lead_slow] - $m * [dict get $entry step_slow]}]
            lassign [sram_plan $srams $lead $target] spread plan latest
            set score [list [expr {max($spread, 15.0)}] $latest]
            if {![llength $best] || [lindex $score 0] < [lindex $best 3 0]
                || ([lindex $score 0] == [lindex $best 3 0] && [lindex $score 1] < [lindex $best 3 1])} {
                set best [list $spread $plan $target $score]
            }
        }
    }
    lassign $best spread plan slow_target score
    set sram_moves [dict create]
    foreach entry $srams moves $plan {
        dict set sram_moves [dict get $entry name] [list $moves [dict get $entry delays]]
        puts [format "rebalance: %-20s lead %5.1f ps fast, %5.1f ps slow, steps %4.1f / %4.1f ps, %+d buffers, lead then %5.1f / %5.1f ps" \
            [dict get $entry name] [dict get $entry lead_fast] [dict get $entry lead_slow] \
            [dict get $entry step_fast] [dict get $entry step_slow] $moves \
            [expr {[dict get $entry lead_fast] - $moves * [dict get $entry step_fast]}] \
            [expr {[dict get $entry lead_slow] - $moves * [dict get $entry step_slow]}]]
    }
    puts [format "rebalance: SRAM leads at a slow target of %5.1f ps, spread %4.1f ps at the worse corner" $slow_target $spread]

    # Changes
    # A tile's padding goes in front of its pin buffer, so the top's
    # registers that hang from the tile's clock pin net (cts.tcl) move with
    # it.
    dict for {name entry} $tile_adds {
        lassign $entry add chain
        set front [[$block findInst ${name}_clock_pin] findITerm A]
        if {$add > 0} {
            add_delay_buffers $front BUFx4_ASAP7_75t_L $add ${name}_clock_pad
        } elseif {$add < 0} {
            foreach buffer [lrange $chain 0 [expr {-$add - 1}]] {
                remove_driving_buffer $front $buffer
            }
        }
    }
    if {$root_moves > 0} {
        foreach buffer [lrange $root_chain 0 [expr {$root_moves - 1}]] {
            remove_driving_buffer $root $buffer
        }
    } elseif {$root_moves < 0} {
        add_delay_buffers $root BUFx12_ASAP7_75t_L [expr {-$root_moves}] register_clock_pad
    }
    dict for {name entry} $sram_moves {
        lassign $entry moves delays
        set label [string map {. _} [lindex [split $name .] 0]]
        set front [[$block findInst ${label}_clock_tap] findITerm A]
        if {$moves > 0} {
            add_delay_buffers $front BUFx4_ASAP7_75t_L $moves ${label}_clock_pad
        } elseif {$moves < 0} {
            set count [expr {min(-$moves, [llength $delays])}]
            foreach buffer [lrange $delays 0 [expr {$count - 1}]] {
                remove_driving_buffer $front $buffer
            }
            if {$count < -$moves} {
                puts "rebalance: $name has only $count delay buffers to take away"
            }
        }
    }
}
