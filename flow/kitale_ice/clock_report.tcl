# ----------------------------------------------------------------------------
# clock_report.tcl : kitale_ice clock skew, insertion delay and slew
# ----------------------------------------------------------------------------

source flow/kitale_ice/backend.tcl
source flow/kitale_ice/slvt.tcl
source flow/kitale_ice/clock_taps.tcl

set corner   $::env(TOP_CLOCK_CORNER)
set database $::env(TOP_CLOCK_DB)

read_db $database
read_corner_views [list $corner]
if {[slvt_library_loaded]} {
    read_slvt_views [list $corner]
}
set_kit_parasitics
set ::clock_tree_built 1
read_sdc constraints/kitale_ice/func.sdc

set spef $top_build/6_final.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
}
set block [ord::get_db_block]

proc stats {values} {
    set values [lsort -real $values]
    return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Registers by clock and by unit
# ----------------------------------------------------------------------------

foreach clock {core_clock ring_clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set all {}
    set groups [dict create]
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        lappend all $time
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict lappend groups [lindex [split [$inst getName] .] 0] $time
    }
    lassign [stats $all] earliest mean latest
    set mean_$clock $mean
    puts [format "clock %-7s %-10s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps (%s)" \
        $corner $clock [llength $all] $earliest $mean $latest [expr {$latest - $earliest}] $parasitics]
    foreach group [lsort [dict keys $groups]] {
        lassign [stats [dict get $groups $group]] earliest mean latest
        puts [format "clock %-7s %-10s group %-22s %5d  min %6.1f mean %6.1f max %6.1f ps" \
            $corner $clock $group [llength [dict get $groups $group]] $earliest $mean $latest]
    }
}

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------

# A tile's registers lie the tile's own insertion delay behind its pin.
# Each SRAM is set against the registers that drive it.
set insertion [tile_insertion $corner]
for {set tile 0} {$tile < 8} {incr tile} {
    set pin [pin_arrival [get_pins u_tile_$tile/core_clock] $corner]
    puts [format "clock %-7s u_tile_%d    pin %6.1f ps, registers %6.1f ps, %+6.1f ps against the top's mean" \
        $corner $tile $pin [expr {$pin + $insertion}] [expr {$pin + $insertion - $mean_core_clock}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set pin [pin_arrival [sta_pin [$inst findITerm clk]] $corner]
    if {[regexp {u_store_(\d+)\.} [$inst getName] -> index]} {
        set drivers [tile_register_arrival u_tile_$index $corner]
    } else {
        set drivers [driver_register_arrival $inst $corner]
    }
    puts [format "clock %-7s %-20s clock pin %6.1f ps, drivers %6.1f ps, %5.1f ps ahead" \
        $corner [$inst getName] $pin $drivers [expr {$drivers - $pin}]]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------------

# From each clock port through buffers and inverters to the clock pins of
# registers, latches, tiles and SRAMs
set worst {0 none}
foreach port {core_clock ring_clock} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set slew [get_property [sta_pin $iterm] slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
puts [format "clock %-7s worst clock-pin slew %.1f ps at %s" $corner {*}$worst]

# The kit's sign-off holds clock-pin slew to 60 ps at the typical corner
set slew_limit 60.0
if {$corner eq "typical" && [lindex $worst 0] > $slew_limit} {
    puts "clock: slew over $slew_limit ps at the typical corner"
    exit 1
}
