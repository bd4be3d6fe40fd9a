# ----------------------------------------------------------------------------
# platform.tcl : ASAP7 views, corners and wire parasitics
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# Cell flavours, LVT first
set vt_names [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT"}]
set vt_tags  {}
foreach vt $vt_names {
  lappend vt_tags [string map {VT ""} $vt]
}
set primary_tag [lindex $vt_tags 0]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The placement stages time the slow corner alone. A stage that also repairs
# hold sets flow_corners to {slow fast} before sourcing this file.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_codes {slow SS fast FF typical TT}

source $platform_dir/liberty_suppressions.tcl

define_corners {*}$flow_corners
foreach corner $flow_corners {
  set code [dict get $corner_codes $corner]
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz]
      read_liberty -corner $corner [lindex $found 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
}

# ----------------------------------------------------------------------------
# Settings that need a linked design
# ----------------------------------------------------------------------------

# The sub-unit drive cells crowd the pins, as in the platform's own list.
# DFFHQx4 has no scan twin and the negative-edge scan flops are not used.
proc apply_platform_settings {} {
  global platform_dir
  set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*]
  source $platform_dir/setRC.tcl
}
