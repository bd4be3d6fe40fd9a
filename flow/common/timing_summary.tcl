# ----------------------------------------------------------------------------
# timing_summary.tcl : one line of slack per corner for the logs
# ----------------------------------------------------------------------------

proc timing_summary {label} {
  set fields {}
  foreach corner [sta::scenes] {
    lappend fields [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts "timing $label: [join $fields {; }]"
}
