# ----------------------------------------------------------------------------
# slice_place.tcl : bit-sliced sites for the boundary and rotation registers
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
set build $::env(TILE_BUILD)

read_db $build/2_2_power.odb
apply_platform_settings

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

# Three column groups lie side by side: the boundary unit (0), the rotation
# unit's phase rotator with its real theta rotator above it (1), and its
# imaginary theta rotator (2). Bands of rows hold the pipeline stages from
# the quadrant stage at the top (band 0) down to the output compensation
# (band 34). Within a band, bit b of a vector sits in column b of its group.
# Each rule gives a name pattern, the group, the band (offset by the stage
# number where the pattern has one) and the vector: x, y, a direction
# register, the read entry (w) or the exponent (control) of a scale stage.
set register_rules {
  {^u_boundary\.quadrant_([xy])_q\[(\d+)\]}                          0 0  xy
  {^u_boundary\.phase_stage\[(\d+)\]\.u_stage\.([xy])_q\[(\d+)\]}    0 1  stage
  {^u_boundary\.u_scale\.entry_q\[(\d+)\]}                           0 16 w
  {^u_boundary\.u_scale\.k_q\[(\d+)\]}                               0 16 control
  {^u_boundary\.u_scale\.result_q\[(\d+)\]}                          0 17 x
  {^u_boundary\.u_magnitude\.result_q\[(\d+)\]}                      0 17 y
  {^u_boundary\.theta_stage\[(\d+)\]\.u_stage\.([xy])_q\[(\d+)\]}    0 18 stage
  {^u_boundary\.u_diagonal\.result_q\[(\d+)\]}                       0 34 x

  {^u_rotation\.quadrant_flag_q}                                     1 0  direction
  {^u_rotation\.quadrant_([xy])_q\[(\d+)\]}                          1 0  xy
  {^u_rotation\.phase_direction_q\[(\d+)\]}                          1 1  direction
  {^u_rotation\.phase_stage\[(\d+)\]\.u_stage\.([xy])_q\[(\d+)\]}    1 1  stage
  {^u_rotation\.u_scale_re\.entry_q\[(\d+)\]}                        1 16 w
  {^u_rotation\.u_scale_im\.entry_q\[(\d+)\]}                        2 16 w
  {^u_rotation\.u_scale_(re|im)\.k_q\[(\d+)\]}                       2 16 control
  {^u_rotation\.u_scale_re\.result_q\[(\d+)\]}                       1 17 x
  {^u_rotation\.u_phase_u\.result_q\[(\d+)\]}                        1 17 y
  {^u_rotation\.u_scale_im\.result_q\[(\d+)\]}                       2 17 x
  {^u_rotation\.u_phase_v\.result_q\[(\d+)\]}                        2 17 y
  {^u_rotation\.theta_direction_q\[(\d+)\]}                          2 18 direction
  {^u_rotation\.theta_re_stage\[(\d+)\]\.u_stage\.([xy])_q\[(\d+)\]} 1 18 stage
  {^u_rotation\.theta_im_stage\[(\d+)\]\.u_stage\.([xy])_q\[(\d+)\]} 2 18 stage
  {^u_rotation\.u_entry_re\.result_q\[(\d+)\]}                       1 34 x
  {^u_rotation\.u_element_re\.result_q\[(\d+)\]}                     1 34 y
  {^u_rotation\.u_entry_im\.result_q\[(\d+)\]}                       2 34 x
  {^u_rotation\.u_element_im\.result_q\[(\d+)\]}                     2 34 y
}
set band_count  35
set group_count 3

# Registers of these units that no rule covers must be the control
# pipelines, so that a renamed datapath register stops the stage.
set control_pattern {^u_(boundary|rotation)\.(valid_q|tag_q)}

# ----------------------------------------------------------------------------
# Grid of the slices
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend rows [list $row_y [$row getOrient] $row_x [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]]
}
set rows        [lsort -integer -index 0 $rows]
set row_count   [llength $rows]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set core        [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]

# Lowest row of a band; band 0 is at the top of the core
proc band_base_row {band} {
  global row_count rows_per_band
  return [expr {$row_count - ($band + 1) * $rows_per_band}]
}

# ----------------------------------------------------------------------------
# Occupied spans
# ----------------------------------------------------------------------------

# Taps and endcaps are fixed already. Each slice register takes the nearest
# free span to its column in its row, and that span is its scripted site.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_site {row_index x width} {
  global rows occupied site_width
  lassign [lindex $rows $row_index] row_y orient row_start row_end
  set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
  set x [expr {$row_start + (($x - $row_start) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {$candidate < $row_start || $candidate + $width > $row_end} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend occupied $row_y [list $candidate [expr {$candidate + $width}]]
        return [list $candidate $row_y $orient]
      }
    }
  }
  error "slices: no free site near x [expr {double($x) / 1000}] in row $row_index"
}

# ----------------------------------------------------------------------------
# Registers of the slices
# ----------------------------------------------------------------------------

set slice_registers {}
set unmapped        {}
set bit_count       0

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set rule ""
  foreach {pattern group band vector} $register_rules {
    if {[regexp $pattern $name -> first second third]} {
      set rule [list $group $band $vector]
      break
    }
  }
  if {$rule eq ""} {
    if {[regexp {^u_(boundary|rotation)\.} $name] && ![regexp $control_pattern $name]} {
      lappend unmapped $name
    }
    continue
  }
  lassign $rule group band vector

  # Stage number, vector and bit from the name
  switch $vector {
    stage     { set band [expr {$band + $first}]; set vector $second; set bit $third }
    xy        { set vector $first; set bit $second }
    x - y - w { set bit $first }
    control   { set vector direction; set bit "" }
    direction {
      if {[info exists first] && $first ne ""} {
        set band [expr {$band + $first}]
      }
      set bit ""
    }
  }
  unset -nocomplain first second third
  if {$bit ne ""} {
    set bit_count [expr {max($bit_count, $bit + 1)}]
  }
  lappend slice_registers [list $inst $name $group $band $vector $bit]
}

if {[llength $unmapped]} {
  error "slices: [llength $unmapped] unit registers match no rule: [join [lrange $unmapped 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Column pitch
# ----------------------------------------------------------------------------

set flop_width  [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_tag] getWidth]
set group_width [expr {$core_width / $group_count}]
set bit_pitch   [expr {($group_width / $bit_count / $site_width) * $site_width}]

# A vector's even and odd bits alternate between rows (more rows where the
# pitch is narrower), so that neighbouring columns never collide.
set stagger       [expr {int(ceil(double($flop_width + $site_width) / $bit_pitch))}]
set rows_per_band [expr {$row_count / $band_count}]
if {3 * $stagger + 1 > $rows_per_band} {
  error "slices: a band of $rows_per_band rows cannot hold three vectors staggered over $stagger rows"
}

puts [format "slices: %d bands of %d rows, bit pitch %.3f um, %d-row stagger" \
  $band_count $rows_per_band [expr {double($bit_pitch) / $dbu}] $stagger]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

set placed   0
set per_band [dict create]

foreach register $slice_registers {
  lassign $register inst name group band vector bit
  set width [[$inst getMaster] getWidth]
  set group_x [expr {[$core xMin] + $group * $group_width}]
  if {$vector eq "direction"} {
    # A direction register drives every bit of its stage. It sits on the
    # row above the x and y vectors, at the middle of the columns it drives:
    # the phase rotator's for the quadrant and phase stages, both theta
    # rotators' for the theta stages.
    set row_index [expr {[band_base_row $band] + 2 * $stagger}]
    if {$band >= 18} {
      set x [expr {$group_x - $width / 2}]
    } else {
      set x [expr {$group_x + $group_width / 2 - $width / 2}]
    }
  } else {
    set vector_row [dict get [list y 0 x $stagger w [expr {2 * $stagger + 1}]] $vector]
    set row_index  [expr {[band_base_row $band] + $vector_row + $bit % $stagger}]
    set x [expr {$group_x + $bit * $bit_pitch}]
  }

  if {[catch {free_site $row_index $x $width} site]} {
    error "$site for $name"
  }
  lassign $site site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst slice_site_x $site_x
  odb::dbIntProperty_create $inst slice_site_y $site_y
  dict incr per_band $band
  incr placed
}


dict for {band count} [lsort -stride 2 -integer -index 0 $per_band] {
  puts [format "slices: band %2d  %3d registers" $band $count]
}
puts "slices: $placed registers fixed on their sites"

write_db $build/3_1_slices.odb
