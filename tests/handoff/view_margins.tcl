# ----------------------------------------------------------------------------
# view_margins.tcl : kitale_ice port timing as the views see it
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl

set corner  $::env(VIEW_CORNER)
set request $::env(VIEW_REQUEST)
set result  $::env(VIEW_RESULT)

# ----------------------------------------------------------------------------
# Session as the hand-off views are written
# ----------------------------------------------------------------------------

read_db $top_build/6_final.odb
read_corner_views [list $corner]
if {[slvt_library_loaded]} {
    read_slvt_views [list $corner]
}

sta::redirect_string_begin
read_spef $top_build/6_final.spef
set messages [sta::redirect_string_end]
set mismatches [lsearch -all -inline -nocase [split $messages "\n"] *warning*]
if {[llength $mismatches]} {
    puts [join [lrange $mismatches 0 9] "\n"]
    error "[llength $mismatches] names in $top_build/6_final.spef do not match the database"
}

set ::clock_tree_built 1
read_sdc $top_build/views_func.sdc
unset_case_analysis [get_ports scan_enable]

# The views hold no clock uncertainty, which the chip's own constraints add,
# so it is taken out here too. The 5% on-chip variation stays.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Each line of the request names a port, its direction and the clock of
# its arcs in the view. Inputs are launched at the clock port's edge, and
# outputs are loaded with the first load of the view's tables.
# A path end lives only until the next search, so its figure is read at once.
proc worst {delay figure args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set value [expr {$figure eq "slack" ? [$end slack] : [[$end path] arrival]}]
    return [format %.2f [sta::time_sta_ui $value]]
}

set requests {}
set channel [open $request]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
        lappend requests $line
    } elseif {[string trim $line] ne ""} {
        error "unreadable request line: $line"
    }
}
close $channel

foreach entry $requests {
    lassign $entry port direction clock load
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load $load [get_ports $port]
    }
}

set registers [all_registers -clock_pins]
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins]]

proc measure_ports {channel derate} {
    foreach entry $::requests {
        lassign $entry port direction clock load
        set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set hold  [worst min slack -${edge}_from [get_ports $port] -to $::endpoints]
                set setup [worst max slack -${edge}_from [get_ports $port] -to $::endpoints]
                if {$hold eq "" || $setup eq ""} {
                    puts $channel "$derate $port $edge none"
                    continue
                }
                puts $channel [format "%s %s %s hold %.2f setup %.2f" $derate $port $edge \
                    [expr {-$hold}] [expr {$period - $setup}]]
            } else {
                set early [worst min arrival -from $::registers -${edge}_to [get_ports $port]]
                set late  [worst max arrival -from $::registers -${edge}_to [get_ports $port]]
                if {$early eq "" || $late eq ""} {
                    puts $channel "$derate $port $edge none"
                    continue
                }
                puts $channel "$derate $port $edge early $early late $late"
            }
        }
    }
}

set channel [open $result w]
foreach clock [all_clocks] {
    puts $channel "clock [get_name $clock] [format %.2f [sta::time_sta_ui [$clock period]]]"
}
measure_ports $channel ocv

# Again without the derate, which shows whether the views took it in
foreach early_late {-early -late} {
    set_timing_derate $early_late -cell_delay 1.0
    set_timing_derate $early_late -net_delay  1.0
    set_timing_derate $early_late -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
}
measure_ports $channel none
close $channel
puts "view_margins: $corner, [llength $requests] ports measured"
