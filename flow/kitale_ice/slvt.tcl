# ----------------------------------------------------------------------------
# slvt.tcl : kitale_ice SLVT cell views for the routed stages
# ----------------------------------------------------------------------------

# Only the ECO stage puts SLVT cells into the top, so only the stages after
# it read their abstracts and timing views.
set slvt_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds

proc slvt_libs {corner} {
    set code [dict get $::corner_codes $corner]
    set libs {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${code}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "slvt: [llength $found] $group SLVT views at $code"
        }
        lappend libs [lindex $found 0]
    }
    return $libs
}

proc read_slvt_views {corners} {
    foreach corner $corners {
        foreach lib [slvt_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc slvt_library_loaded {} {
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
            return 1
        }
    }
    return 0
}
