# ----------------------------------------------------------------------------
# view_readback.tcl : kitale_ice early and late views at chip level
# ----------------------------------------------------------------------------

# The block stands alone in a wrapper, clocks propagated, each input
# launched at its clock port's edge and each output loaded as the session
# was, so that every slack and arrival reads one arc of the views.
read_liberty -min $::env(VIEW_EARLY)
read_liberty -max $::env(VIEW_LATE)
read_verilog $::env(VIEW_WRAPPER)
link_design kitale_ice_wrapper

create_clock -name core_clock -period $::env(VIEW_CORE_PERIOD) [get_ports core_clock]
create_clock -name ring_clock -period $::env(VIEW_RING_PERIOD) [get_ports ring_clock]
set_propagated_clock [all_clocks]

proc worst {delay figure args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    set end [lindex $ends 0]
    set value [expr {$figure eq "slack" ? [$end slack] : [[$end path] arrival]}]
    return [format %.2f [sta::time_sta_ui $value]]
}

set requests {}
set channel [open $::env(VIEW_REQUEST)]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
        lappend requests $line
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

set channel [open $::env(VIEW_RESULT) w]
foreach entry $requests {
    lassign $entry port direction clock load
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set check [list -${edge}_from [get_ports $port] -to [get_pins u_block/$port]]
            puts $channel "$port $edge hold [worst min slack {*}$check] setup [worst max slack {*}$check]"
        } else {
            puts $channel "$port $edge early [worst min arrival -from [get_cells u_block] -${edge}_to [get_ports $port]]\
                late [worst max arrival -from [get_cells u_block] -${edge}_to [get_ports $port]]"
        }
    }
}
close $channel
puts "view_readback: [llength $requests] ports timed"
