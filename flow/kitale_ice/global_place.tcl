# ----------------------------------------------------------------------------
# global_place.tcl : kitale_ice global placement of the top logic
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl

read_db $top_build/2_2_power.odb
read_slow_views
read_flow_constraints
set_kit_parasitics
set_dont_use $dont_use_cells

# Port buffers first, so that the placer sees the cells that drive the
# combiner's pins and take the ring and test inputs.
buffer_ports -inputs -outputs
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Tile control registers
# ----------------------------------------------------------------------------

# The registers that pass reset and gate enable on to the tiles, and those
# that combine the tiles' ready and flushed flags, stand in the middle of
# the channel between the tile rows, so that no tile pin is more than
# about 280 um of wire from them.
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kitale_tile"} {
        lappend tiles [$inst getBBox]
    }
}
set tile_ys [lmap box $tiles {$box yMin}]
set row_split [expr {([tcl::mathfunc::min {*}$tile_ys] + [tcl::mathfunc::max {*}$tile_ys]) / 2}]
set lower_top    0
set upper_bottom [[$block getDieArea] yMax]
foreach box $tiles {
    if {[$box yMin] < $row_split} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
}
set hub_x [expr {([tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]) / 2}]
set hub_y [expr {($lower_top + $upper_bottom) / 2}]

set hub {}
foreach inst [$block getInsts] {
    if {[regexp {^(tile_reset_n|tile_gate_enable|tiles_ready|tiles_flushed)\$} [$inst getName]]} {
        lappend hub $inst
    }
}
if {[llength $hub] != 4} {
    error "placement: [llength $hub] tile control registers found, 4 expected"
}

set hub_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $hub_y && $hub_y < [$box yMax] && [$box xMin] <= $hub_x && $hub_x < [$box xMax]} {
        set hub_row $row
    }
}
if {$hub_row eq ""} {
    error "placement: no row at the channel centre ($hub_x, $hub_y)"
}
set site_width [[$hub_row getSite] getWidth]
lassign [$hub_row getOrigin] row_x row_y
set x [expr {$row_x + (($hub_x - $row_x) / $site_width) * $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hub] {
    $inst setOrient [$hub_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "placement: %s at (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
}

# Each tile's fetch register stands in the same channel row, at the x of
# that tile's readout_fetch pin, so that about half of the way from the
# readout control lies before it and the rest, up or down the tile's
# pin edge, after it.
set fetch_count 0
foreach inst [$block getInsts] {
    if {![regexp {^tile_readout_fetch\\?\[(\d)\\?\]\$} [$inst getName] -> index]} {
        continue
    }
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL"} {
        error "placement: no u_tile_$index for [$inst getName]"
    }
    set pin_box [[$tile findITerm readout_fetch] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$row_x + (($pin_x - $row_x) / $site_width) * $site_width}]
    set row_box [$hub_row getBBox]
    if {$x < [$row_box xMin] || $x + [[$inst getMaster] getWidth] > [$row_box xMax]} {
        error "placement: [$inst getName] at x [ord::dbu_to_microns $x] lies outside the channel row"
    }
    $inst setOrient [$hub_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "placement: %s at (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
    incr fetch_count
}
if {$fetch_count != 8} {
    error "placement: $fetch_count tile fetch registers found, 8 expected"
}

global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.60 \
    -pad_left 1 \
    -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $top_build/3_1_global.odb
