# ----------------------------------------------------------------------------
# detail_place.tcl : kitale_ice repair, legalization and placed timing
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl

read_db $top_build/3_1_global.odb
read_slow_views
read_sdc constraints/kitale_ice/func.sdc
set_kit_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset-forced outputs
# ----------------------------------------------------------------------------

# The compute reset forces snapshot_ready, readout_request_ready and
# readout_valid low through a gate, and that path has only what the two
# port budgets leave of the period. The placer pulls each gate toward the
# register behind it, so the gate and the buffers between it and the port
# are moved beside the pin and legalized there. A cell that also feeds
# other logic stays where the placer put it.
set block [ord::get_db_block]
foreach port {snapshot_ready readout_request_ready readout_valid} {
    set bterm [$block findBTerm $port]
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set pin_y [expr {[[$bterm getBBox] yMin] + [ord::microns_to_dbu 3.0]}]
    set net   [$bterm getNet]
    while {$net ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver found behind $port"
        }
        if {[llength [$net getITerms]] > 2} {
            break
        }
        $driver setLocation $pin_x $pin_y
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
    }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $top_build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $top_build/reports/3_2_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $top_build/reports/3_2_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $top_build/reports/3_2_place_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $top_build/3_2_place.odb
