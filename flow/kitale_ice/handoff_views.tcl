# ----------------------------------------------------------------------------
# handoff_views.tcl : kitale_ice abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

# One corner a session, so that each model keeps its own clock-to-output.
set corner   $::env(TOP_VIEW_CORNER)
set database $top_build/6_final.odb
set spef     $top_build/6_final.spef

read_db $database
read_corner_views [list $corner]
if {[slvt_library_loaded]} {
    read_slvt_views [list $corner]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Written once, from the slow corner's session. The signal pins on M4 and
# M5 and the M9 supply straps are the pins, and M1 to M9 are blocked.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $top_build/kitale_ice.lef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF older than the database can miss instances renamed after the
# extraction, and every name that the reader cannot match leaves a net
# without its parasitics, so either stops the run.
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    error "$spef is missing or older than $database"
}
sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
set mismatches [lsearch -all -inline -nocase [split $messages "\n"] *warning*]
if {[llength $mismatches]} {
    puts [join [lrange $mismatches 0 9] "\n"]
    error "[llength $mismatches] names in $spef do not match $database"
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc of the
# model, so the views read the functional constraints without
# set_driving_cell. Scan enable stays free, so that the scan paths keep
# their arcs for shift mode.
set source [open constraints/kitale_ice/func.sdc]
set text   [string map [list "\\\n" " "] [read $source]]
close $source

set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
    }
}
set views_sdc $top_build/views_func.sdc
set target [open $views_sdc w]
puts $target [join $kept "\n"]
close $target

set ::clock_tree_built 1
read_sdc $views_sdc
unset_case_analysis [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name kitale_ice_$corner $top_build/kitale_ice_$corner.lib
