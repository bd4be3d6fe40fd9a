# ----------------------------------------------------------------------------
# top_paths.tcl : the top's own timing of flat worst paths
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set label  "$corner $mode"

proc stop {message} {
    puts "FLAT $::label error: $message"
    exit 1
}

proc input {name default} {
    set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {![file isfile $path] || [file size $path] == 0} {
        stop "$name names no readable file ($path)"
    }
    return $path
}

set database    [input FLAT_TOP_DB   $top_build/6_final.odb]
set spef        [input FLAT_TOP_SPEF $top_build/6_final.spef]
set constraints [input FLAT_SDC      constraints/kitale_ice/$mode.sdc]
set paths       [input FLAT_PATHS    build/flat/$mode/$corner/paths.txt]

# ----------------------------------------------------------------------------
# Top with the tiles' Liberty models, as the flow and sign-off time it
# ----------------------------------------------------------------------------

read_db $database
read_corner_views [list $corner]
if {[slvt_library_loaded]} {
    read_slvt_views [list $corner]
}
set_kit_parasitics
set ::clock_tree_built 1
# The constraints place the port references at the mean clock arrival that
# the timer gives when they are read, so the SPEF comes first, as in the
# flow's sign-off and ECO sessions.
read_spef $spef
read_sdc $constraints
suppress_msg 1010
set block [ord::get_db_block]

# The flat netlist names an instance plainly, where the database escapes
# the brackets in it
proc top_pin {name} {
    if {[string first / $name] < 0} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            stop "no port $name at the top"
        }
        return $port
    }
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set term_name [string range $name [expr {$split + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        stop "no instance $inst_name at the top"
    }
    set pin [sta::find_pin "[$inst getName]/$term_name"]
    if {$pin eq "NULL"} {
        stop "no pin $name at the top"
    }
    return $pin
}

# ----------------------------------------------------------------------------
# Flat and top slack of each path
# ----------------------------------------------------------------------------

# A difference beyond this is flagged
set agreement 3.0

set file [open $paths]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines]} {
    stop "$paths lists no paths"
}

set differing 0
foreach line $lines {
    lassign $line check flat start end from throughs to
    set route "$start -> $end"
    if {$to eq ""} {
        puts [format "FLAT %s compare %-5s flat %7.1f  top    none  inside %s: %s" $label $check $flat \
            [lindex [split $start /] 0] $route]
        continue
    }
    set options [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend options -from [top_pin $from]
    }
    foreach through $throughs {
        lappend options -through [top_pin $through]
    }
    lappend options -to [top_pin $to]
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
        puts [format "FLAT %s compare %-5s flat %7.1f  top untimed  differs: %s" $label $check $flat $route]
        incr differing
        continue
    }
    set top  [sta::time_sta_ui [[lindex $ends 0] slack]]
    set note [expr {abs($flat - $top) > $agreement ? [format "differs by %+.1f ps" [expr {$flat - $top}]] : "agrees"}]
    if {abs($flat - $top) > $agreement} {
        incr differing
    }
    puts [format "FLAT %s compare %-5s flat %7.1f  top %7.1f  %s: %s" $label $check $flat $top $note $route]
}
puts "FLAT $label compare: [llength $lines] paths, $differing differ from the top's own timing by more than $agreement ps or are untimed there"
