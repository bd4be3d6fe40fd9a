# ----------------------------------------------------------------------------
# scan.tcl : kitale_ice scan flops and sixteen chains
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl

read_db $top_build/3_2_place.odb
read_corner_views {slow}
read_stage_constraints
set_kit_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The shared swap stops once it finds registers without a scan twin. At
# the top these are exactly the four flops of the two reset synchronizers,
# whose asynchronous reset no scan flop has and which stay out of the
# chains, so that failure alone is accepted.
set reset_flops {}
set flop_sites  [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        lappend reset_flops [$inst getName]
    } elseif {[string match DFFHQN* $master]} {
        dict set flop_sites [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
if {[catch {source flow/common/scan_swap.tcl} message]} {
    set plain {}
    if {[regexp {no scan twin: (.*)$} $message -> listed]} {
        foreach entry [split $listed ,] {
            lappend plain [lindex [string trim $entry] 0]
        }
    }
    if {[llength $reset_flops] != 4 || [lsort $plain] ne [lsort $reset_flops]} {
        error $message
    }
}
puts "scan: reset synchronizer flops stay plain: [join $reset_flops {, }]"

# The swap makes new instances, which take the places of the old ones
# until legalization makes room for the wider scan flops
dict for {name site} $flop_sites {
    set inst [$block findInst $name]
    $inst setLocation {*}[lrange $site 0 1]
    $inst setOrient [lindex $site 2]
    $inst setPlacementStatus PLACED
}
puts "scan: [dict size $flop_sites] flops swapped"

# The swap joins every SE pin to the scan_enable port itself. They move
# behind the port's input buffer, whose net repair then buffers.
set enable_port_net [port_net $block scan_enable]
set enable_net ""
foreach iterm [$enable_port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$enable_net eq ""} {
    error "scan: scan_enable has no input buffer"
}
foreach iterm [$enable_port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
        $iterm disconnect
        $iterm connect $enable_net
    }
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A synchronizer's second stage follows its first, so no chain ends on a
# first stage and the first stage feeds nothing but the second. Each
# register or synchronizer is one unit, and a unit's pins are the SI of
# its first register and the QN of its last.
set flops_by_prefix [dict create]
set scan_flops      {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        dict lappend flops_by_prefix [join [lrange [split [$inst getName] .] 0 end-1] .] $inst
    }
}

set second_stage [dict create]
foreach inst $scan_flops {
    if {[regexp {^(.*_sync)\.stage_1\$} [$inst getName] -> prefix]} {
        set partners [lsearch -all -inline -not -exact [dict get $flops_by_prefix $prefix] $inst]
        if {[llength $partners] != 1} {
            error "scan: synchronizer $prefix has [llength $partners] second stages"
        }
        dict set second_stage $inst [lindex $partners 0]
    }
}
set second_stages [dict values $second_stage]

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    if {$name ni {core_clock ring_clock}} {
        error "scan: [$inst getName] is clocked by $name"
    }
    return $name
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    return [list $x $y]
}

proc port_xy {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set units {}
foreach inst $scan_flops {
    if {$inst in $second_stages} {
        continue
    }
    set flops [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend flops [dict get $second_stage $inst]
        if {[clock_of [lindex $flops 1]] ne [clock_of $inst]} {
            error "scan: synchronizer stages of [$inst getName] have different clocks"
        }
    }
    set id [llength $units]
    lappend units $id
    set unit_flops($id) $flops
    set unit_clock($id) [clock_of $inst]
    set unit_in($id)    [pin_xy [$inst findITerm SI]]
    set unit_out($id)   [pin_xy [[lindex $flops end] findITerm QN]]
}

# Costs are lists compared item by item, the first item deciding
proc cheaper {cost best} {
    if {![llength $best]} {
        return 1
    }
    foreach item $cost other $best {
        if {$item != $other} {
            return [expr {$item < $other}]
        }
    }
    return 0
}

proc flop_count {ids} {
    set count 0
    foreach id $ids {
        incr count [llength $::unit_flops($id)]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Chain ends and shares
# ----------------------------------------------------------------------------

# Chain c leaves tile c / 2 at its scan output and ends at scan_out[c] on
# the west edge. Each chain takes an equal share of the top's registers.
set chain_count 16
set total       [llength $scan_flops]
set port_x      0
set port_y      0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile  [$block findInst u_tile_[expr {$chain / 2}]]
    set start($chain) [pin_xy [$tile findITerm scan_out\[[expr {$chain % 2}]\]]]
    set end($chain)   [port_xy $block scan_out\[$chain\]]
    set share($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    incr port_x [lindex $end($chain) 0]
    incr port_y [lindex $end($chain) 1]
}
set ports [list [expr {$port_x / $chain_count}] [expr {$port_y / $chain_count}]]

# The top's own core_clock registers stand mostly in the west column. The
# few east of the tile array's west edge lie in the channels.
set array_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kitale_tile"} {
        set array_edge [expr {min($array_edge, [[$inst getBBox] xMin])}]
    }
}
set channel_units {}
set column_units  {}
set ring_units    {}
foreach id $units {
    if {$unit_clock($id) eq "ring_clock"} {
        lappend ring_units $id
    } elseif {[lindex $unit_in($id) 0] >= $array_edge} {
        lappend channel_units $id
    } else {
        lappend column_units $id
    }
}

# ----------------------------------------------------------------------------
# West column depth
# ----------------------------------------------------------------------------

# Units by distance from the scan ports, nearest first
proc by_depth {ids} {
    global unit_in ports
    set items {}
    foreach id $ids {
        lappend items [list [distance $unit_in($id) $ports] $id]
    }
    set order {}
    foreach item [lsort -integer -index 0 $items] {
        lappend order [lindex $item 1]
    }
    return $order
}

# Position across the column at equal distance from the ports, so that
# units of one lane line up from band to band
proc across {id} {
    global unit_in ports
    return [expr {[lindex $unit_in($id) 0] - abs([lindex $unit_in($id) 1] - [lindex $ports 1])}]
}

set column_order [by_depth $column_units]

# ----------------------------------------------------------------------------
# Channel paths
# ----------------------------------------------------------------------------

# Every chain must get from its tile's scan output to one of the column's
# units nearest the ports, the first 48 of the order, over channel
# registers that no other chain takes. The paths are a maximum flow with
# unit capacity at every register, found again at shorter and shorter
# hops until sixteen paths no longer exist.
set entry_count [expr {min(3 * $chain_count, [llength $column_order])}]
set entry_units [lrange $column_order 0 [expr {$entry_count - 1}]]

proc add_edge {from to} {
    global capacity neighbours
    if {![info exists capacity($from,$to)]} {
        set capacity($from,$to) 0
        lappend neighbours($from) $to
        lappend neighbours($to) $from
    }
    if {![info exists capacity($to,$from)]} {
        set capacity($to,$from) 0
    }
    incr capacity($from,$to)
}

proc augment {} {
    global capacity neighbours
    set previous(S) ""
    set queue {S}
    while {[llength $queue] && ![info exists previous(T)]} {
        set queue [lassign $queue node]
        foreach next $neighbours($node) {
            if {![info exists previous($next)] && $capacity($node,$next) > 0} {
                set previous($next) $node
                lappend queue $next
            }
        }
    }
    if {![info exists previous(T)]} {
        return 0
    }
    for {set node T} {$previous($node) ne ""} {set node $from} {
        set from $previous($node)
        incr capacity($from,$node) -1
        incr capacity($node,$from)
    }
    return 1
}

# Paths as lists of channel units, each ending on the column unit that
# it reaches, or nothing where fewer than all chains get through.
proc channel_paths {limit} {
    global capacity neighbours start unit_in unit_out chain_count channel_units entry_units
    array unset capacity
    array unset neighbours
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        add_edge S source$chain
        foreach id [concat $channel_units $entry_units] {
            if {[distance $start($chain) $unit_in($id)] <= $limit} {
                add_edge source$chain [expr {$id in $entry_units ? "entry$id" : "in$id"}]
            }
        }
    }
    foreach id $channel_units {
        add_edge in$id out$id
        foreach other [concat $channel_units $entry_units] {
            if {$other != $id && [distance $unit_out($id) $unit_in($other)] <= $limit} {
                add_edge out$id [expr {$other in $entry_units ? "entry$other" : "in$other"}]
            }
        }
    }
    foreach id $entry_units {
        add_edge entry$id T
    }
    array set original [array get capacity]

    set flow 0
    while {$flow < $chain_count && [augment]} {
        incr flow
    }
    if {$flow < $chain_count} {
        return {}
    }

    set paths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set path {}
        set node source$chain
        while {![string match entry* $node]} {
            foreach next $neighbours($node) {
                if {$original($node,$next) > $capacity($node,$next)} {
                    break
                }
            }
            if {[regexp {^in(\d+)$} $next -> id]} {
                lappend path $id
                set node out$id
            } else {
                set node $next
            }
        }
        lappend path [string range $node 5 end]
        lappend paths $path
    }
    return $paths
}

# The limit of 230 um on every hop is derived in the specification from
# the tile pitch and the height of the row 1 tiles' scan pins above the
# channel.
set hop_limit [ord::microns_to_dbu 230.0]
set shortest  0
set longest   $hop_limit
set paths     [channel_paths $longest]
if {![llength $paths]} {
    error [format "scan: the tiles' scan outputs have no separate paths to the west column with hops of %.0f um or less" \
        [ord::dbu_to_microns $hop_limit]]
}
while {$longest - $shortest > [ord::microns_to_dbu 0.5]} {
    set limit [expr {($shortest + $longest) / 2}]
    set found [channel_paths $limit]
    if {[llength $found]} {
        set paths   $found
        set longest $limit
    } else {
        set shortest $limit
    }
}
set channel_hop $longest
puts [format "scan: channel paths found with hops up to %.1f um" [ord::dbu_to_microns $channel_hop]]

set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set path [lindex $paths $chain]
    set channel_head($chain)  [lrange $path 0 end-1]
    set channel_entry($chain) [lindex $path end]
    lappend taken {*}$path
}

# Registers of a chain outside the column lanes
proc fixed_flops {chain} {
    global channel_head channel_entry ring_block
    return [flop_count [concat $channel_head($chain) $channel_entry($chain) $ring_block($chain)]]
}

# ----------------------------------------------------------------------------
# Ring blocks
# ----------------------------------------------------------------------------

# The ring_clock registers go in serpentine order by rows, cut into blocks
# of at most half a share, each visited once by one chain between two
# lock-up latches. The chains with the shortest channel paths take them.
set rows [dict create]
foreach id $ring_units {
    lassign $unit_in($id) x y
    dict lappend rows $y [list $x $id]
}
set ring_order {}
set reverse 0
foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {$reverse} {
        set row [lreverse $row]
    }
    foreach entry $row {
        lappend ring_order [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
}

set ring_flops  [flop_count $ring_order]
set block_count [expr {$ring_flops ? (2 * $ring_flops + $total / $chain_count - 1) / ($total / $chain_count) : 0}]
set blocks {}
set current {}
foreach id $ring_order {
    lappend current $id
    if {[flop_count [concat {*}$blocks $current]] >= ([llength $blocks] + 1) * $ring_flops / $block_count} {
        lappend blocks $current
        set current {}
    }
}
if {[llength $current]} {
    lappend blocks $current
}

# Every chain keeps two registers for its lanes, one to go out on and one
# to come back on, so that it ends in the column near its port.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ring_block($chain) {}
}
foreach ring $blocks {
    set best {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[llength $ring_block($chain)] || [fixed_flops $chain] + [flop_count $ring] + 2 > $share($chain)} {
            continue
        }
        set cost [list [llength $channel_head($chain)] [distance $unit_in($channel_entry($chain)) $unit_in([lindex $ring 0])]]
        if {[cheaper $cost [lindex $best 0]]} {
            set best [list $cost $chain]
        }
    }
    if {![llength $best]} {
        error "scan: no chain has room for a block of [flop_count $ring] ring_clock registers"
    }
    set ring_block([lindex $best 1]) $ring
}

# ----------------------------------------------------------------------------
# Spare channel registers
# ----------------------------------------------------------------------------

# Channel registers on no path join the path where they add the least
# wire, preferably without a hop longer than the paths' own. One that no
# path takes within the hop limit is ordered with the column instead.
set spare {}
foreach id $channel_units {
    if {$id ni $taken} {
        lappend spare [list [distance $unit_in($id) $ports] $id]
    }
}
set column_spare {}
foreach item [lsort -integer -decreasing -index 0 $spare] {
    set id   [lindex $item 1]
    set best {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[fixed_flops $chain] + [llength $unit_flops($id)] + 2 > $share($chain)} {
            continue
        }
        set points [list $start($chain)]
        foreach other $channel_head($chain) {
            lappend points $unit_out($other)
        }
        set next_points {}
        foreach other [concat $channel_head($chain) $channel_entry($chain)] {
            lappend next_points $unit_in($other)
        }
        for {set position 0} {$position < [llength $points]} {incr position} {
            set from    [lindex $points $position]
            set to      [lindex $next_points $position]
            set before  [distance $from $to]
            set hop_in  [distance $from $unit_in($id)]
            set hop_out [distance $unit_out($id) $to]
            if {max($hop_in, $hop_out) > $hop_limit} {
                continue
            }
            set over [expr {max($hop_in, $hop_out) > max($channel_hop, $before)}]
            set cost [list $over [expr {$hop_in + $hop_out - $before}]]
            if {[cheaper $cost [lindex $best 0]]} {
                set best [list $cost $chain $position]
            }
        }
    }
    if {![llength $best]} {
        puts "scan: [[lindex $unit_flops($id) 0] getName] joins no channel path within the hop limit and is ordered with the west column"
        lappend column_spare $id
        continue
    }
    lassign $best cost chain position
    set channel_head($chain) [linsert $channel_head($chain) $position $id]
}

# ----------------------------------------------------------------------------
# Lanes through the west column
# ----------------------------------------------------------------------------

# Each chain runs out from the ports along one lane and back along a
# second beside it, so it ends near its scan_out port. The column is cut
# by distance from the ports into bands, each holding as many registers
# as the chains want from it. Every chain takes two units of the first
# band, one for each lane, and then one or two of every band in
# proportion to its room, so its lanes reach every depth in short steps
# however the registers are spread. Each band is dealt out across, the
# chains in the order of their entry units, a chain's outward lane on the
# side of the chain before it.
set largest 2
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room($chain) [expr {$share($chain) - [fixed_flops $chain]}]
    if {$room($chain) < 2} {
        error "scan: chain $chain has no room left for the west column"
    }
    set largest [expr {max($largest, $room($chain))}]
    set dealt($chain) 0
    set lane(out$chain)  {}
    set lane(back$chain) {}
}
set band_count [expr {max(2, ($largest - 1) / 2 + 1)}]
set steps      [expr {$band_count - 1}]

set by_entry {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend by_entry [list [across $channel_entry($chain)] $chain]
}
set chain_order {}
foreach item [lsort -integer -index 0 $by_entry] {
    lappend chain_order [lindex $item 1]
}

set remaining {}
foreach id [by_depth [concat $column_units $column_spare]] {
    if {$id ni $taken} {
        lappend remaining $id
    }
}

for {set band 0} {$band < $band_count} {incr band} {
    set size 0
    foreach chain $chain_order {
        set target [expr {2 + (($room($chain) - 2) * $band + $steps - 1) / $steps}]
        set need($chain) [expr {$target - $dealt($chain)}]
        incr size [expr {max($need($chain), 0)}]
    }

    set units {}
    set flops 0
    while {[llength $remaining] && ($flops < $size || $band == $band_count - 1)} {
        set remaining [lassign $remaining id]
        lappend units [list [across $id] $id]
        incr flops [llength $unit_flops($id)]
    }
    set units [lsort -integer -index 0 $units]

    foreach chain $chain_order {
        set got {}
        while {$need($chain) > 0 && [llength $units]} {
            set units [lassign $units item]
            set id [lindex $item 1]
            lappend got $id
            incr need($chain) -[llength $unit_flops($id)]
            incr dealt($chain) [llength $unit_flops($id)]
        }
        set count [llength $got]
        set outward [expr {$count / 2}]
        if {$count % 2 && [llength $lane(out$chain)] <= [llength $lane(back$chain)]} {
            incr outward
        }
        lappend lane(out$chain)  {*}[lrange $got 0 [expr {$outward - 1}]]
        lappend lane(back$chain) {*}[lrange $got $outward end]
    }

    # A unit that the band took beyond what the chains wanted goes back
    # to the front of the queue
    set returned {}
    foreach item $units {
        lappend returned [lindex $item 1]
    }
    set remaining [concat [by_depth $returned] $remaining]
}
if {[llength $remaining]} {
    error "scan: [llength $remaining] west column registers are in no lane"
}

# Order of each chain, with its ring block ahead of the core_clock unit
# where it adds the least wire
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set core [concat $channel_head($chain) $channel_entry($chain) $lane(out$chain) [lreverse $lane(back$chain)]]
    set order($chain) $core
    set ring $ring_block($chain)
    if {![llength $ring]} {
        continue
    }
    set best {}
    set from $start($chain)
    for {set position 0} {$position < [llength $core]} {incr position} {
        set to [lindex $core $position]
        set hop_in  [distance $from $unit_in([lindex $ring 0])]
        set hop_out [distance $unit_out([lindex $ring end]) $unit_in($to)]
        set cost [list [expr {max($hop_in, $hop_out) > $hop_limit}] \
            [expr {$hop_in + $hop_out - [distance $from $unit_in($to)]}]]
        if {[cheaper $cost [lindex $best 0]]} {
            set best [list $cost $position]
        }
        set from $unit_out($to)
    }
    set order($chain) [linsert $core [lindex $best 1] ring]
}

# ----------------------------------------------------------------------------
# Exchanges between lanes
# ----------------------------------------------------------------------------

# Where the column's density changes from one band to the next, lanes
# that lie side by side cross. Two lane units of the same flop count swap
# places wherever that shortens the wire around them and keeps each new
# hop within the limit. Candidates stand within about 15 um of the middle
# of the other's two neighbours.
set movable [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_length($chain) [llength $order($chain)]
    set index 0
    foreach item $order($chain) {
        set element($chain,$index) $item
        if {$item in $lane(out$chain) || $item in $lane(back$chain)} {
            set slot($item) [list $chain $index]
            dict set movable $item 1
        }
        incr index
    }
}

proc point_out {chain index} {
    global start element unit_out ring_block
    if {$index < 0} {
        return $start($chain)
    }
    set item $element($chain,$index)
    return [expr {$item eq "ring" ? $unit_out([lindex $ring_block($chain) end]) : $unit_out($item)}]
}

proc point_in {chain index} {
    global end element unit_in ring_block chain_length
    if {$index >= $chain_length($chain)} {
        return $end($chain)
    }
    set item $element($chain,$index)
    return [expr {$item eq "ring" ? $unit_in([lindex $ring_block($chain) 0]) : $unit_in($item)}]
}

set bucket [ord::microns_to_dbu 10.0]
foreach id [dict keys $movable] {
    lassign $unit_in($id) x y
    lappend grid([expr {$x / $bucket}],[expr {$y / $bucket}]) $id
}

# One register's first exchange that shortens the wire
proc exchange {id} {
    global slot grid bucket unit_in unit_out unit_flops element hop_limit
    lassign $slot($id) chain index
    set before [point_out $chain [expr {$index - 1}]]
    set after  [point_in $chain [expr {$index + 1}]]
    set column [expr {([lindex $before 0] + [lindex $after 0]) / 2 / $bucket}]
    set row    [expr {([lindex $before 1] + [lindex $after 1]) / 2 / $bucket}]
    set now    [expr {[distance $before $unit_in($id)] + [distance $unit_out($id) $after]}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set cell [expr {$column + $dx}],[expr {$row + $dy}]
            if {![info exists grid($cell)]} {
                continue
            }
            foreach other $grid($cell) {
                lassign $slot($other) other_chain other_index
                if {$other == $id || ($other_chain == $chain && abs($other_index - $index) < 2)
                        || [llength $unit_flops($other)] != [llength $unit_flops($id)]} {
                    continue
                }
                set other_before [point_out $other_chain [expr {$other_index - 1}]]
                set other_after  [point_in $other_chain [expr {$other_index + 1}]]
                set hops [list \
                    [distance $before $unit_in($other)] [distance $unit_out($other) $after] \
                    [distance $other_before $unit_in($id)] [distance $unit_out($id) $other_after]]
                set old [expr {$now + [distance $other_before $unit_in($other)] + [distance $unit_out($other) $other_after]}]
                if {[tcl::mathop::+ {*}$hops] >= $old || [tcl::mathfunc::max {*}$hops] > $hop_limit} {
                    continue
                }
                set element($chain,$index) $other
                set element($other_chain,$other_index) $id
                set slot($other) [list $chain $index]
                set slot($id)    [list $other_chain $other_index]
                return 1
            }
        }
    }
    return 0
}

set swaps  0
set passes 0
while {$passes < 20} {
    incr passes
    set found 0
    foreach id [dict keys $movable] {
        incr found [exchange $id]
    }
    incr swaps $found
    if {!$found} {
        break
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order($chain) {}
    for {set index 0} {$index < $chain_length($chain)} {incr index} {
        lappend order($chain) $element($chain,$index)
    }
}
puts "scan: $swaps lane exchanges in $passes passes"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain c enters at scan_in[c], which the RTL wires to scan input c mod 2
# of tile c / 2, so the chain runs through the tile first. Its ring_clock
# registers lie behind a lock-up latch on core_clock that is transparent
# while that clock is low and holds the last core bit for half a period,
# and a second latch on ring_clock returns the chain to core_clock, so
# that scan_out is launched by core_clock like every other scan output and
# no functional-mode path runs from a ring_clock register to a core_clock
# port.
set buffer   [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup   [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set core_net [port_net $block core_clock]
set ring_net [port_net $block ring_clock]
set stitched 0

# A register's QN also drives its functional loads, so a chain wire longer
# than 40 um leaves it through a buffer of its own beside the register,
# to keep the wire's load off the functional paths.
set tap_length [ord::microns_to_dbu 40.0]
set taps       0

# Every hop is kept as the element's output pin and the input pin or port
# that it drives, to be measured again once the cells have moved.
proc link {iterm point {target ""}} {
    global block buffer tap_length taps head head_pin head_point head_shared hop chain chain_hops
    set length [distance $head_point $point]
    set hop    [expr {max($hop, $length)}]
    lappend chain_hops [list $chain $head_pin [expr {$target eq "" ? $iterm : $target}]]
    if {$head_shared && $length > $tap_length} {
        set tap [odb::dbInst_create $block $buffer scan_tap_[incr taps]]
        [$tap findITerm A] connect $head
        set head [odb::dbNet_create $block scan_tap_${taps}_out]
        [$tap findITerm Y] connect $head
        $tap setLocation {*}$head_point
        $tap setPlacementStatus PLACED
    }
    $iterm disconnect
    $iterm connect $head
}

proc append_flop {inst} {
    global head head_pin head_point head_shared
    set si [$inst findITerm SI]
    link $si [pin_xy $si]
    set qn          [$inst findITerm QN]
    set head        [$qn getNet]
    set head_pin    $qn
    set head_point  [pin_xy $qn]
    set head_shared 1
}

proc append_lockup {name clock location} {
    global block lockup head head_pin head_point head_shared
    set latch [odb::dbInst_create $block $lockup $name]
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock
    link [$latch findITerm D] $location
    set head        [odb::dbNet_create $block ${name}_q]
    set head_pin    [$latch findITerm Q]
    set head_point  $location
    set head_shared 0
    [$latch findITerm Q] connect $head
}

proc element_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Hops measured pin to pin where the cells now stand. The stage stops on
# one over the limit, so that no such chain reaches the clock tree.
proc check_hops {when} {
    global block chain_hops hop_limit
    set longest {}
    set over    {}
    foreach item $chain_hops {
        lassign $item chain from to
        if {[string match scan_out* $to]} {
            set length [distance [pin_xy $from] [port_xy $block $to]]
            set name   $to
        } else {
            set length [distance [pin_xy $from] [pin_xy $to]]
            set name   [element_name $to]
        }
        set hop [list $length $chain [element_name $from] $name]
        if {![llength $longest] || $length > [lindex $longest 0]} {
            set longest $hop
        }
        if {$length > $hop_limit} {
            lappend over $hop
        }
    }
    puts [format "scan: longest hop %.1f um, on chain %d from %s to %s, %s" \
        [ord::dbu_to_microns [lindex $longest 0]] {*}[lrange $longest 1 end] $when]
    foreach hop [lsort -integer -decreasing -index 0 $over] {
        puts [format "scan: chain %d: %.1f um from %s to %s" [lindex $hop 1] \
            [ord::dbu_to_microns [lindex $hop 0]] {*}[lrange $hop 2 end]]
    }
    if {[llength $over]} {
        error [format "scan: %d hops over the limit of %.0f um %s" [llength $over] \
            [ord::dbu_to_microns $hop_limit] $when]
    }
}

# The net that a port drives, followed through the buffers that the flow
# put behind it
proc behind_buffers {net} {
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [$master getType] eq "CORE"} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# No chain holds more than one register above the equal share rounded up
set most [expr {($total + $chain_count - 1) / $chain_count + 1}]
set chain_hops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile    [$block findInst u_tile_[expr {$chain / 2}]]
    set index   [expr {$chain % 2}]
    set tile_in [$tile findITerm scan_in\[$index\]]
    set driven  [behind_buffers [port_net $block scan_in\[$chain\]]]
    if {[$tile_in getNet] ne $driven} {
        error "scan: scan_in\[$chain\] does not reach [$tile getName] scan_in\[$index\]"
    }
    set tile_out [$tile findITerm scan_out\[$index\]]
    if {[$tile_out getNet] ne "NULL"} {
        error "scan: [$tile getName] scan_out\[$index\] is already connected"
    }
    set head        [odb::dbNet_create $block scan_chain_${chain}_tile]
    set head_pin    $tile_out
    set head_point  $start($chain)
    set head_shared 0
    set hop         0
    $tile_out connect $head

    set core_flops 0
    foreach item $order($chain) {
        if {$item eq "ring"} {
            set ring $ring_block($chain)
            append_lockup scan_lockup_$chain $core_net $unit_in([lindex $ring 0])
            foreach id $ring {
                foreach inst $unit_flops($id) {
                    append_flop $inst
                }
            }
            append_lockup scan_lockup_${chain}_return $ring_net $unit_out([lindex $ring end])
            continue
        }
        foreach inst $unit_flops($item) {
            append_flop $inst
            incr core_flops
        }
    }
    if {$unit_clock($item) ne "core_clock"} {
        error "scan: chain $chain ends on ring_clock"
    }

    # Tail
    link [port_buffer_input $block [$block findBTerm scan_out\[$chain\]] $buffer] $end($chain) scan_out\[$chain\]

    set ring_flops [flop_count $ring_block($chain)]
    incr stitched [expr {$core_flops + $ring_flops}]
    puts [format "scan: chain %2d  tile %d chain %d, %3d core_clock and %3d ring_clock registers, %d lock-up latches, longest hop %5.1f um, last %s" \
        $chain [expr {$chain / 2}] $index $core_flops $ring_flops [expr {$ring_flops ? 2 : 0}] \
        [ord::dbu_to_microns $hop] [[lindex $unit_flops($item) end] getName]]
    if {$core_flops + $ring_flops > $most} {
        error "scan: chain $chain holds [expr {$core_flops + $ring_flops}] registers, more than $most"
    }
}
if {$stitched != $total} {
    error "scan: $stitched of $total registers stitched"
}
puts "scan: $taps chain wires leave through a buffer"
check_hops "before legalization"

global_connect
check_constrained

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The tile pins carry no slew limit, so a chain wire across the die into
# one is buffered by its length alone. Such a buffer can land over a tile,
# 82 um from its nearest edge at most, so the legalizer may move it that
# far (its default stops at 100 rows, 27 um).
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 200
detailed_placement -max_displacement {60 90}
check_placement -verbose
check_hops "after legalization"

# ----------------------------------------------------------------------------
# Timing after stitching, slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
timing_summary "after stitching"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $top_build/reports/3_3_scan_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $top_build/reports/3_3_scan_electrical.rpt
report_design_area

write_db $top_build/3_3_scan.odb
write_def $top_build/3_3_scan.def
