# ----------------------------------------------------------------------------
# eco_hold.tcl : kitale_ice hold repair on the routed top
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

read_db $top_build/5_3_clock.odb
if {[slvt_library_loaded]} {
    read_slvt_views {slow fast}
}
read_corner_views {slow fast}
set ::clock_tree_built 1
read_stage_constraints
set_kit_parasitics
set reports $top_build/reports

# The extraction after the clock balance, from a session of its own
read_spef $top_build/5_3_clock.spef
# The port budgets count from the register nearest the mean clock arrival,
# found when the constraints are read, so they are read again with the
# parasitics in, as in the ECO swaps and the sign-off command.
read_stage_constraints
timing_summary "extracted, before hold repair"

# Registers that the routed clock leaves short of hold get a buffer in front
# of their D pin, beside it, and the touched nets are routed again. On run
# R12 one scan hop between two channel registers on different tile taps
# read -6.7 ps at FF after extraction.
set hold_margin 3.0
set hold_buffer BUFx2_ASAP7_75t_L

# Endpoint pins of standard cells under the margin, each with its worst
# hold slack over both corners
proc hold_endpoints {margin} {
    set worst [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin  [get_property $path endpoint]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_property [get_lib_cells -of_objects $cell] name] in {kitale_tile fakeram_256x128}} {
                continue
            }
            set name  [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    return $worst
}

set block   [ord::get_db_block]
set touched {}
set inserted 0
set endpoints [hold_endpoints $hold_margin]
puts "eco: [dict size $endpoints] endpoints under $hold_margin ps of hold"
if {[dict size $endpoints]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.7
    set_global_routing_layer_adjustment M3 0.6
    global_route -start_incremental

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # A BUFx2 beside the pin gives about 7 ps at FF
    dict for {name slack} $endpoints {
        set pin  [get_pins $name]
        set cell [get_cells -of_objects $pin]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set count [expr {int(ceil(($hold_margin - $slack) / 7.0))}]
        for {set i 0} {$i < $count} {incr i} {
            lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
            insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted
            lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
            incr inserted
        }
        puts [format "eco: %-60s %6.1f ps, %d buffers" $name $slack $count]
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "eco: unrouted nets remain after the hold buffers"
    }
}
puts "eco: $inserted hold buffers"

timing_summary "after hold repair, placement parasitics on the new nets"

write_db $top_build/5_3_hold.odb
