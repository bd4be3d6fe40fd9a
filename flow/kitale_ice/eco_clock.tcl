# ----------------------------------------------------------------------------
# eco_clock.tcl : kitale_ice clock balance on the routed top's extraction
# ----------------------------------------------------------------------------
#
# The tree stage balances the tile pins, the register root and the SRAM
# taps on placement parasitics, and the global-route stage again on global
# routes. Extraction of the routed top of run R13 still moved them apart:
# the tile pins, 17 ps apart at global route, spread over 54.8 ps at the
# slow corner, so the tiles' registers ran 7 to 62 ps ahead of the top's,
# and the SRAM leads spread over 60.5 ps. Here the same balance runs a
# third time, on the routed top's own extraction, and the buffers that it
# adds or takes away are routed incrementally. Hold repair follows in a
# stage of its own, on a fresh extraction.

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl
source flow/kitale_ice/clock_taps.tcl
source flow/kitale_ice/clock_rebalance.tcl

read_db $top_build/5_2_route.odb
if {[slvt_library_loaded]} {
    read_slvt_views {slow fast}
}
read_corner_views {slow fast}
set ::clock_tree_built 1
read_stage_constraints
set_kit_parasitics
set reports $top_build/reports

# The routed top's extraction, from a session of its own
read_spef $top_build/5_2_route.spef
# The port budgets count from the register nearest the mean clock arrival,
# found when the constraints are read, so they are read again with the
# parasitics in, as in the ECO swaps and the sign-off command.
read_stage_constraints
timing_summary "extracted, before the clock balance"

set block [ord::get_db_block]

# Each clock net's pins before the change, so that the nets whose pins
# change lose their wires and are routed again
proc clock_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set before [clock_net_pins]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
global_route -start_incremental

# Only the new buffers move in legalization.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Each SRAM 70 ps ahead of its drivers at the fast corner, as in the tree
# stage, and the top's registers at the tiles' registers.
rebalance_clocks 70.0 0.0

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set after   [clock_net_pins]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed clock nets changed"

global_route -end_incremental
detailed_route -output_drc $reports/5_3_clock_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain after the clock balance"
}

write_db $top_build/5_3_clock.odb
