# Floorplan geometry

# Work out quarters, SRAM row and lane slices from the outline
proc floorplan_geometry {width height sram_width sram_height row_height site_width} {
  set margin $::floorplan(core_margin)
  set halo $::floorplan(macro_halo)
  set x_mid [expr {$width / 2.0}]
  set y_mid [expr {$height / 2.0}]
  set x_inner [expr {$x_mid + $margin}]
  set y_inner [expr {$y_mid + $margin}]
  set x_outer [expr {$width - $margin}]
  set y_outer [expr {$height - $margin}]
  set geometry [dict create width $width height $height x_mid $x_mid y_mid $y_mid \
    x_inner $x_inner y_inner $y_inner x_outer $x_outer y_outer $y_outer margin $margin]

  # SRAM row under the AXI strip, west edge on the core's edge
  # Narrow the channels where the row would reach past the north-west quarter.
  set sram_top [expr {$y_outer - $::floorplan(axi_strip)}]
  set sram_y [expr {$margin + floor(($sram_top - $sram_height - $margin) / $row_height + 1e-6) * $row_height}]
  set room [expr {$x_inner - $halo - $margin - 4 * $sram_width - $::floorplan(sram_gap) - 4 * $site_width}]
  set channel [expr {min($::floorplan(sram_channel), $room / 2.0)}]
  if {$channel < $::floorplan(sram_channel_min)} {
    error "SRAM row does not fit the north-west quarter: channel $channel um"
  }
  set x $margin
  set srams {}
  foreach orient $::floorplan(sram_orient) step [list $channel $::floorplan(sram_gap) $channel 0] {
    lappend srams [list [format %.3f $x] [format %.3f $sram_y] $orient]
    set x_end [expr {$x + $sram_width}]
    set x [expr {ceil(($x_end + $step) / $site_width - 1e-6) * $site_width}]
  }
  dict set geometry srams $srams
  dict set geometry channel [format %.3f $channel]
  dict set geometry sram_row [list $margin $sram_y [format %.3f $x_end] [expr {$sram_y + $sram_height}]]
  set strip_top [expr {$sram_y - $halo}]
  dict set geometry strip_top $strip_top

  # Lanes 0 to 3 across the south-east quarter
  set slices {}
  set rows [expr {round(($y_inner - $margin) / $row_height)}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set y0 [expr {$margin + round($rows * $lane / 4.0) * $row_height}]
    set y1 [expr {$margin + round($rows * ($lane + 1) / 4.0) * $row_height}]
    dict set slices $lane [list [list east $x_inner $y0 $x_outer $y1]]
  }

  # Lanes 4 to 7: nested L pieces at the corner, then arms across the north-east quarter
  set corner_step [expr {floor($::floorplan(corner_width) / 4.0 / $site_width + 1e-6) * $site_width}]
  set corner_rows [expr {floor(($strip_top - $y_inner) / $row_height / 4.0 + 1e-6)}]
  set corner_rise [expr {$corner_rows * $row_height}]
  set north_rows [expr {round(($y_outer - $y_inner) / $row_height)}]
  set band_rows [expr {round($north_rows * $::floorplan(estimator_band))}]
  set arm_rows [expr {($north_rows - $band_rows) / 4}]
  for {set k 0} {$k < 4} {incr k} {
    set lane [expr {4 + $k}]
    set x_west [expr {$x_inner - ($k + 1) * $corner_step}]
    set x_leg [expr {$x_inner - $k * $corner_step}]
    set boxes {}
    if {$k > 0} {
      lappend boxes [list north $x_west $y_inner $x_leg [expr {$y_inner + $k * $corner_rise}]]
    }
    lappend boxes [list east $x_west [expr {$y_inner + $k * $corner_rise}] $x_inner [expr {$y_inner + ($k + 1) * $corner_rise}]]
    lappend boxes [list east $x_inner [expr {$y_inner + $k * $arm_rows * $row_height}] \
      $x_outer [expr {$y_inner + ($k + 1) * $arm_rows * $row_height}]]
    dict set slices $lane $boxes
  }
  dict set geometry slices $slices
  dict set geometry estimator [list $x_inner [expr {$y_inner + 4 * $arm_rows * $row_height}] $x_outer $y_outer]
  dict set geometry corner [list [expr {$x_inner - 4 * $corner_step}] $y_inner $x_inner [expr {$y_inner + 4 * $corner_rise}]]
  return $geometry
}
