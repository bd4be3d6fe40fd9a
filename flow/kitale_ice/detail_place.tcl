# ----------------------------------------------------------------------------
# detail_place.tcl : kitale_ice repair, legalization and placed timing
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl

read_db $top_build/3_1_global.odb
read_slow_views
read_flow_constraints
set_kit_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset-forced outputs
# ----------------------------------------------------------------------------

# The compute reset forces snapshot_ready, readout_request_ready and
# readout_valid low through a gate, and that path has only what the two
# port budgets leave of the period. The placer pulls each gate toward the
# logic that it also feeds, so the buffers between the gate and the port
# are moved beside the pin, and a gate with other loads is cloned there for
# the port alone.
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

foreach port {snapshot_ready readout_request_ready readout_valid} {
    set bterm [$block findBTerm $port]
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set pin_y [expr {[[$bterm getBBox] yMin] + [ord::microns_to_dbu 3.0]}]
    set net   [$bterm getNet]
    set load  ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver found behind $port"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            set clone [odb::dbInst_create $block [$driver getMaster] ${port}_gate]
            foreach iterm $inputs {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set clone_net [odb::dbNet_create $block ${port}_gate_out]
            [output_iterm $clone] connect $clone_net
            $load disconnect
            $load connect $clone_net
            $clone setLocation $pin_x $pin_y
            $clone setPlacementStatus PLACED
            break
        }
        $driver setLocation $pin_x $pin_y
        if {[llength $inputs] != 1} {
            break
        }
        set load [lindex $inputs 0]
        set net  [$load getNet]
    }
}
global_connect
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

# Reported in the functional mode as signed off, test ports held at 0
set_case_analysis 0 [get_ports {scan_enable test_mode}]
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
