# ----------------------------------------------------------------------------
# backend.tcl : kitale_ice corners and constraints after placement
# ----------------------------------------------------------------------------

source flow/kitale_ice/views.tcl
source flow/common/timing_summary.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each corner takes the slow list with its own cell and tile views. The
# SRAM has a typical view alone, which the SDC derates by 10%.
set corner_codes {slow SS typical TT fast FF}

proc corner_libs {corner} {
    set code [dict get $::corner_codes $corner]
    set libs {}
    foreach lib $::slow_libs {
        if {$lib eq $::tile_slow_lib} {
            lappend libs [string map [list _slow.lib _$corner.lib] $lib]
        } else {
            lappend libs [string map [list _SS_ _${code}_] $lib]
        }
    }
    return $libs
}

proc read_corner_views {corners} {
    source $::platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# scan_enable changes only between shift cycles, so its paths in the flow
# are held to the 10 ns shift period less the port's 40% and not to one
# compute period. The tile's own scan enable tree needs about 680 ps of
# setup at its pin, which no compute cycle gives. It is constant in both
# signed-off modes, and the flow times it from the ideal clock edge, so
# its hold checks against the built tree are dropped rather than padded.
#
# test_mode is held at 0 again, as in both signed-off modes it is constant.
# Freed, it opens a path from core_reset_n past the reset synchronizer to
# every tile that exists only in scan shift, at 10 ns. Its net was buffered
# at placement.
proc read_stage_constraints {} {
    read_flow_constraints
    set_max_delay 6000 -from [get_ports scan_enable]
    set_false_path -hold -from [get_ports scan_enable]
    set_case_analysis 0 [get_ports test_mode]
}
