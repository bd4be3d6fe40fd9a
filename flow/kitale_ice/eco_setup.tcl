# ----------------------------------------------------------------------------
# eco_setup.tcl : kitale_ice setup ECO on detoured tile links
# ----------------------------------------------------------------------------
#
# Global routing can send a tile-to-tile link around a tile when the channel
# beside its pins is crowded, and the repair at that stage then buffers the
# link along the detour. On the top built from commit 8f74eeb, tile 4's
# backward and readout links into tile 3 ran from the east channel down the
# gaps beside store 3 and along the die's south edge, about 500 um where the
# channel is 90 um, and missed setup by 29.7 ps after the flavour swaps.
# Here the buffers of every failing path into a tile pin that lie outside
# the box of the path's own end pins are taken out, and the nets that they
# joined are routed again.

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

set input_stage  [expr {[info exists ::env(TOP_ECO_INPUT)] ? $::env(TOP_ECO_INPUT) : "5_3_eco"}]
set output_stage [expr {[info exists ::env(TOP_ECO_OUTPUT)] ? $::env(TOP_ECO_OUTPUT) : "5_4_setup"}]

read_db $top_build/$input_stage.odb
read_corner_views {slow fast}
if {[slvt_library_loaded]} {
    read_slvt_views {slow fast}
}
set ::clock_tree_built 1
read_stage_constraints
set_kit_parasitics
set reports $top_build/reports
read_spef $top_build/$input_stage.spef
read_stage_constraints
timing_summary "extracted, before the link ECO"

set block [ord::get_db_block]

# Box of a path's launching and capturing pins, 20 um wider on each side
set box_margin [ord::microns_to_dbu 20.0]

proc pin_centre {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        return [$iterm getAvgXY]
    }
    set bterm [sta::sta_to_db_port $pin]
    set box [$bterm getBBox]
    return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Paths into a tile pin keep the margin of the flavour swaps: 5 ps and the
# on-chip variation of the tile's own clock tree, which its view leaves out
set lib [lsearch -inline -glob [corner_libs slow] *kitale_tile*]
set file [open $lib]
set text [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tree_path]} {
    error "eco: $lib gives no max_clock_tree_path"
}
set tile_margin [expr {5.0 + 0.05 * $tree_path}]

set tile_inputs [get_pins -quiet -filter "direction == input" u_tile_*/*]
if {![llength $tile_inputs]} {
    error "eco: no tile input pins found"
}
set detours {}
foreach path [find_timing_paths -path_delay max -corner slow -to $tile_inputs -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $tile_margin] {
    set points [get_property $path points]
    set first  [get_property [lindex $points 0] pin]
    if {[get_cells -quiet -of_objects $first] ne "" && [get_property $first direction] eq "input"} {
        set first [get_property [lindex $points 1] pin]
    }
    set last   [get_property [lindex $points end] pin]
    lassign [pin_centre $first] ok x0 y0
    lassign [pin_centre $last] ok x1 y1
    set x_min [expr {min($x0, $x1) - $box_margin}]
    set x_max [expr {max($x0, $x1) + $box_margin}]
    set y_min [expr {min($y0, $y1) - $box_margin}]
    set y_max [expr {max($y0, $y1) + $box_margin}]
    foreach point $points {
        set pin  [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        if {![regexp {^BUF} [get_property $cell ref_name]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
            lappend detours [$inst getName]
        }
    }
    puts [format "eco: %-40s %6.1f ps" [get_full_name $last] [get_property $path slack]]
}
set detours [lsort -unique $detours]
puts [format "eco: margin %.1f ps on paths into the tile pins" $tile_margin]
puts "eco: [llength $detours] buffers off the direct course: $detours"

if {[llength $detours]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.7
    set_global_routing_layer_adjustment M3 0.6

    # Nets on both sides of each buffer
    set touched {}
    foreach name $detours {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched [$net getName]
            }
        }
    }
    # remove_buffers takes every buffer of the design when a name matches
    # nothing, so each name is checked first
    foreach name $detours {
        if {[$block findInst $name] eq "NULL"} {
            error "eco: no instance $name"
        }
    }
    # The buffers go before the incremental router starts, which stops on a
    # merged net whose old route misses a moved pin (GRT-0703) when it
    # follows the removal. The merged nets then lose their wires.
    remove_buffers {*}$detours
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "eco: $name loses its wire"
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $reports/${output_stage}_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "eco: unrouted nets remain after the link ECO"
    }
}
timing_summary "after the link ECO, placement parasitics on the changed nets"
write_db $top_build/$output_stage.odb
