# ----------------------------------------------------------------------------
# eco.tcl : kitale_ice setup repair on the routed top by SLVT swaps
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

read_db $top_build/5_3_hold.odb
read_lef $slvt_lef
read_corner_views {slow fast}
read_slvt_views {slow fast}
set ::clock_tree_built 1
read_stage_constraints
set_kit_parasitics
set reports $top_build/reports

# The routed top's own extraction, from a session of its own, since an
# extraction here would drop the router's patches from the database that
# this stage writes. A swap keeps every pin and wire, so the parasitics
# still hold after it.
read_spef $top_build/5_3_hold.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find when they are read, so they are read again
# now that the parasitics are in. Read only before them, R16's final
# timing put readout_ready into the readout FIFO at +7.2 ps, and the
# sign-off command, with the parasitics in first, at -0.4 ps.
read_stage_constraints
timing_summary "extracted, before the swaps"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Paths that still miss setup with extracted parasitics get the SLVT twins
# of their data-path cells, worst path first. The twin has the same
# footprint and pins, so no wire moves. It is faster at every corner, so a
# cell is swapped only where its output keeps 20 ps of hold slack.
proc swap_to_slvt {name} {
    set cell [get_cells $name]
    if {![regsub {_ASAP7_75t_L$} [get_property $cell ref_name] {_ASAP7_75t_SL} twin]} {
        return 0
    }
    replace_cell $cell $twin
    return 1
}

set setup_margin 5.0
set hold_keep    20.0
set swapped      0

# Paths into a tile are held to a larger margin. The tile's view gives
# each input a setup arc that ends at the capturing register with the
# tile's own clock path inside it, so the top's early derate of 5% (the
# constraints' on-chip variation) never shortens that clock path; timed
# flat, it does. On run R14 a path from tile 3 into tile 4 read +15.3 ps
# here and -2.3 ps flat. The margin adds 5% of the longest clock tree
# path in the tile's slow view.
proc tile_clock_tree_path {} {
    set lib  [lsearch -inline -glob [corner_libs slow] *kitale_tile*]
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "eco: $lib gives no max_clock_tree_path"
    }
    return $value
}
set tile_margin [expr {$setup_margin + 0.05 * [tile_clock_tree_path]}]
set tile_inputs [get_pins -quiet -filter "direction == input" u_tile_*/*]
if {![llength $tile_inputs]} {
    error "eco: no tile input pins found"
}
puts [format "eco: setup margin %.1f ps, %.1f ps on paths into the %d tile input pins" $setup_margin $tile_margin [llength $tile_inputs]]

# The cells of the paths in a report that may be swapped
proc swap_candidates {file} {
    set report [open $file]
    set cells {}
    foreach line [split [read $report] "\n"] {
        if {![regexp {[v^] (\S+)/(\S+) \((\S+)\)$} $line -> name pin master]} {
            continue
        }
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || $master in {kitale_tile fakeram_256x128}} {
            continue
        }
        set output [get_pins -quiet $name/$pin]
        if {$output ne "" && [get_property $output slack_min] > $::hold_keep} {
            lappend cells $name
        }
    }
    close $report
    return [lsort -unique $cells]
}

proc tile_input_slack {} {
    return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $::tile_inputs] 0] slack]
}

for {set round 1} {$round <= 8} {incr round} {
    set all_met  [expr {[sta::worst_slack -corner slow -max] >= $setup_margin}]
    set tile_met [expr {[tile_input_slack] >= $tile_margin}]
    if {$all_met && $tile_met} {
        break
    }
    set cells {}
    if {!$all_met} {
        set file $reports/5_3_setup_round$round.txt
        report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $setup_margin -digits 1 > $file
        lappend cells {*}[swap_candidates $file]
    }
    if {!$tile_met} {
        set file $reports/5_3_setup_tiles_round$round.txt
        report_checks -path_delay max -corner slow -to $tile_inputs -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $tile_margin -digits 1 > $file
        lappend cells {*}[swap_candidates $file]
    }
    set count 0
    foreach name [lsort -unique $cells] {
        incr count [swap_to_slvt $name]
    }
    incr swapped $count
    puts [format "eco: round %d, worst %.1f ps, into the tiles %.1f ps, %d cells swapped" $round \
        [sta::worst_slack -corner slow -max] [tile_input_slack] $count]
    if {!$count} {
        break
    }
}
puts "eco: $swapped data-path cells swapped to SLVT"
timing_summary "after the swaps"


report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_3_hold_fast.txt

write_db $top_build/5_3_eco.odb
