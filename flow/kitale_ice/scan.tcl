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
# Chain order
# ----------------------------------------------------------------------------

# Registers go by clock, core_clock first and ring_clock last, each in
# serpentine order by rows. A synchronizer's second stage follows its
# first, so no chain ends on a first stage and the first stage feeds
# nothing but the second.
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

set rows(core_clock) [dict create]
set rows(ring_clock) [dict create]
foreach inst $scan_flops {
    if {$inst in $second_stages} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend unit [dict get $second_stage $inst]
        if {[clock_of [lindex $unit 1]] ne [clock_of $inst]} {
            error "scan: synchronizer stages of [$inst getName] have different clocks"
        }
    }
    lassign [$inst getLocation] x y
    dict lappend rows([clock_of $inst]) $y [list $x $unit]
}

set order {}
foreach clock {core_clock ring_clock} {
    set reverse 0
    foreach y [lsort -integer [dict keys $rows($clock)]] {
        set row [lsort -integer -index 0 [dict get $rows($clock) $y]]
        if {$reverse} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set reverse [expr {!$reverse}]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain i enters at scan_in[i], which the RTL wires to scan input i mod 2
# of tile i / 2, so the chain runs through the tile first. The tile's scan
# output then feeds this chain's share of the top's core_clock registers,
# taken in the direction that starts nearer the tile's pin. Its ring_clock
# registers come last, behind a lock-up latch on core_clock that is
# transparent while that clock is low and holds the last core bit for half
# a period.
set buffer      [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup      [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set chain_count 16
set total       [llength $scan_flops]
set core_net    [port_net $block core_clock]
set ring_net    [port_net $block ring_clock]
set next        0
set placed      0

proc append_flop {inst} {
    upvar head head
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $head
    set head [[$inst findITerm QN] getNet]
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

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Share of the top's registers for each chain, cut where the running
# count reaches that chain's part of the total
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set limit [expr {($chain + 1) * $total / $chain_count}]
    set share_core($chain) {}
    set share_ring($chain) {}
    while {$next < [llength $order] && $placed < $limit} {
        set unit [lindex $order $next]
        if {[clock_of [lindex $unit 0]] eq "core_clock"} {
            lappend share_core($chain) $unit
        } else {
            lappend share_ring($chain) {*}$unit
        }
        incr placed [llength $unit]
        incr next
    }
}

# A chain of ring_clock registers alone borrows the last core_clock unit
# of the chain before it to end on
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set previous [expr {$chain - 1}]
    if {[llength $share_ring($chain)] && ![llength $share_core($chain)] && [llength $share_core($previous)] > 1} {
        set share_core($chain)    [list [lindex $share_core($previous) end]]
        set share_core($previous) [lrange $share_core($previous) 0 end-1]
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set core_units $share_core($chain)
    set ring_flops $share_ring($chain)

    # Tile chain, reached from the port in the RTL
    set tile    [$block findInst u_tile_[expr {$chain / 2}]]
    set index   [expr {$chain % 2}]
    set tile_in [$tile findITerm scan_in\[$index\]]
    set driven  [behind_buffers [port_net $block scan_in\[$chain\]]]
    if {[$tile_in getNet] ne $driven} {
        error "scan: scan_in\[$chain\] does not reach [$tile getName] scan_in\[$index\]"
    }
    set head [odb::dbNet_create $block scan_chain_${chain}_tile]
    set tile_out [$tile findITerm scan_out\[$index\]]
    if {[$tile_out getNet] ne "NULL"} {
        error "scan: [$tile getName] scan_out\[$index\] is already connected"
    }
    $tile_out connect $head

    # The top's core_clock registers, from the end nearer the tile pin
    if {[llength $core_units]} {
        lassign [$tile_out getAvgXY] ok px py
        set first [lindex $core_units 0 0]
        set last  [lindex $core_units end end]
        if {[distance $last $px $py] < [distance $first $px $py]} {
            set core_units [lreverse $core_units]
        }
    }

    # A chain with ring_clock registers ends on its last core_clock unit,
    # behind a second lock-up latch, so that scan_out is launched by
    # core_clock like every other scan output and no functional-mode path
    # runs from a ring_clock register to a core_clock port.
    set tail_flops {}
    if {[llength $ring_flops]} {
        if {![llength $core_units]} {
            error "scan: chain $chain has ring_clock registers and no core_clock unit to end on"
        }
        set tail_flops [lindex $core_units end]
        set core_units [lrange $core_units 0 end-1]
    }
    set core_flops [concat {*}$core_units]
    foreach inst $core_flops {
        append_flop $inst
    }

    # The ring_clock registers behind the latch
    if {[llength $ring_flops]} {
        set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
        [$latch findITerm CLK] connect $core_net
        [$latch findITerm D] connect $head
        set head [odb::dbNet_create $block scan_chain_${chain}_lockup]
        [$latch findITerm Q] connect $head
        $latch setLocation {*}[[lindex $ring_flops 0] getLocation]
        $latch setPlacementStatus PLACED
        foreach inst $ring_flops {
            if {[clock_of $inst] ne "ring_clock"} {
                error "scan: chain $chain returns to core_clock"
            }
            append_flop $inst
        }

        # Back to core_clock behind a latch on ring_clock, transparent
        # while that clock is low
        set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_return]
        [$latch findITerm CLK] connect $ring_net
        [$latch findITerm D] connect $head
        set head [odb::dbNet_create $block scan_chain_${chain}_return]
        [$latch findITerm Q] connect $head
        $latch setLocation {*}[[lindex $ring_flops end] getLocation]
        $latch setPlacementStatus PLACED
        foreach inst $tail_flops {
            append_flop $inst
        }
    }

    # Tail
    [port_buffer_input $block [$block findBTerm scan_out\[$chain\]] $buffer] connect $head

    set last [lindex [concat $core_flops $ring_flops $tail_flops] end]
    puts [format "scan: chain %2d  tile %d chain %d, %3d core_clock and %3d ring_clock registers, %d lock-up latches, last %s" \
        $chain [expr {$chain / 2}] $index [expr {[llength $core_flops] + [llength $tail_flops]}] [llength $ring_flops] \
        [expr {[llength $ring_flops] > 0 ? 2 : 0}] [$last getName]]
}
if {$placed != $total} {
    error "scan: $placed of $total registers stitched"
}

global_connect
check_constrained

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The tile pins carry no slew limit, so a chain wire across the die into
# one is buffered by its length alone.
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 200
detailed_placement
check_placement -verbose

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
