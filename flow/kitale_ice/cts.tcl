# ----------------------------------------------------------------------------
# cts.tcl : kitale_ice clock tree, SRAM clock taps and timing repair
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/common/checks.tcl

read_db $top_build/3_3_scan.odb
read_corner_views {slow fast}
read_stage_constraints
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M7 with its trunks on M5, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the tiles and the SRAMs on one macro tree, which
# here spread the tiles' clock pins over 290 ps and clocked the SRAMs far
# from the registers around them. Their clock pins are taken off before
# the register tree is built and fed from it afterwards.
set tile_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "kitale_tile"} {
        set pin [$inst findITerm core_clock]
        lappend tile_pins $pin
    } elseif {$master eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
    } else {
        continue
    }
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "core_clock"} {
        error "clock: [$inst getName] is not on core_clock"
    }
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# Sink clustering spread the top's registers over 110 ps, against 40 ps
# without it.
repair_clock_inverters
clock_tree_synthesis -repair_clock_nets -dont_use_dummy_load \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L
set register_root [lindex [lsearch -all -inline -not [[[$block findBTerm core_clock] getNet] getITerms] NULL] 0]

# ----------------------------------------------------------------------------
# Tile trunk
# ----------------------------------------------------------------------------

source flow/kitale_ice/clock_taps.tcl

# The register tree hangs from the trunk's west half, so that paths
# between the top's registers and the tiles share the clock path that far
# and carry less on-chip variation.
# Long clock wires get repeaters every 80 um, which keeps the slew at the
# tree's pins under the kit's 60 ps at the typical corner, on the trunk
# and on the leaves that reach the few registers beside the tiles.
build_tile_trunk $tile_pins
$register_root disconnect
$register_root connect [$block findNet tile_clock_west]
repair_clock_nets -max_wire_length 80
detailed_placement

set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# Every tile's clock pin is delayed to the latest one at the slow corner.
set latest 0
foreach pin $tile_pins {
    set latest [expr {max($latest, [pin_arrival [sta_pin $pin] slow])}]
}
set tile_sum 0.0
foreach pin $tile_pins {
    set tile [[$pin getInst] getName]
    lassign [delay_to_target $pin BUFx4_ASAP7_75t_L $latest slow ${tile}_clock] count arrival
    set tile_sum [expr {$tile_sum + $arrival}]
    puts [format "clock: %-8s pin %6.1f ps at the slow corner, %d delay buffers" $tile $arrival $count]
}

# The top's registers are then delayed as a whole, at their root, until
# they meet the tiles' registers, which the tiles' pins reach after the
# insertion delay of the tile's Liberty.
proc register_mean {} {
    lassign [::clock_arrival::measure core_clock] name pins means
    return [sta::time_sta_ui [dict get $means slow]]
}
set tile_registers [expr {$tile_sum / [llength $tile_pins] + [tile_insertion slow]}]
lassign [iterm_center $register_root] x y
set count 0
while {[register_mean] < $tile_registers - 5 && $count < 40} {
    set net     [$register_root getNet]
    set delayed [odb::dbNet_create $block register_clock_$count]
    $register_root disconnect
    $register_root connect $delayed
    add_clock_buffer register_clock_delay_$count BUFx12_ASAP7_75t_L $net $delayed $x $y
    incr count
    estimate_parasitics -placement
}
puts [format "clock: registers %6.1f ps, tile registers %6.1f ps at the slow corner, %d delay buffers at the root" \
    [register_mean] $tile_registers $count]

# The delay buffers stand at the root, away from the trunk's west node
repair_clock_nets -max_wire_length 80

detailed_placement
estimate_parasitics -placement
timing_summary "after the tree, SRAMs off"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM is clocked about 70 ps ahead, at the fast corner, of the
# registers that drive it, so that its 50 ps of input hold is met without
# buffers on every input. A factor store's drivers are its tile's
# registers. The snapshot buffers' drivers are feeder registers.
set lead 70.0
foreach pin $sram_pins {
    set sram [$pin getInst]
    if {[regexp {u_store_(\d+)\.} [$sram getName] -> index]} {
        set target [expr {[tile_register_arrival u_tile_$index fast] - $lead}]
    } else {
        set target [expr {[driver_register_arrival $sram fast] - $lead}]
    }
    tap_sram_clock $pin $target
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival. Hold is
# repaired with 10 ps to spare for routing and flat timing.
read_stage_constraints
estimate_parasitics -placement
timing_summary "after the taps"

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $top_build/reports

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/4_cts_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/4_cts_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

timing_summary "after repair"
report_design_area

write_db $top_build/4_cts.odb
