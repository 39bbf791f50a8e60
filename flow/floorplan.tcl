# Floorplan

set ::from ""
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $::site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Sum the netlist's areas
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the L at the target utilization
# The core L, inset by the margin from every edge, notch edges included, is
# (3a/4) H^2 - 2m (a + 1) H + 4 m^2 for a box of a H by H, so H solves a quadratic.
set margin $::floorplan(core_margin)
set aspect $::floorplan(aspect)
set l_target [expr {($cell_area + $sram_area) / $::floorplan(utilization)}]
set quadratic_b [expr {2.0 * $margin * ($aspect + 1)}]
set quadratic_a [expr {0.75 * $aspect}]
set height_exact [expr {($quadratic_b + sqrt($quadratic_b ** 2 - 4 * $quadratic_a * (4 * $margin ** 2 - $l_target))) / (2 * $quadratic_a)}]

# Take the locked outline
# The outline is a goal of the specification, fixed at the bounding box that
# the starting utilization gave for the frozen netlist, so a later netlist
# keeps it and only the utilization moves.
lassign $::floorplan(box) width height
set x_mid [expr {$width / 2.0}]
set y_mid [expr {$height / 2.0}]
set l_area [expr {$width * $height - $x_mid * $y_mid}]
set core_area [expr {($width - 2 * $margin) * ($y_mid - 2 * $margin) + ($x_mid - 2 * $margin) * $y_mid}]

puts "floorplan: cells [format %.1f $cell_area] um2 + SRAMs [format %.1f $sram_area] um2 = [format %.1f [expr {$cell_area + $sram_area}]] um2"
puts "floorplan: at [expr {100 * $::floorplan(utilization)}]% the core L would need [format %.1f $l_target] um2, so H = [format %.2f $height_exact] um"
puts "floorplan: box $width x $height um, notch $x_mid x $y_mid um, outline L [format %.1f $l_area] um2"
puts "floorplan: core L [format %.1f $core_area] um2 at a margin of $margin um, utilization [format %.2f [expr {100 * ($cell_area + $sram_area) / $core_area}]]%"

# Make the L outline and its rows
set die [list $x_mid 0 $width 0 $width $height 0 $height 0 $y_mid $x_mid $y_mid]
set x_inner [expr {$x_mid + $margin}]
set y_inner [expr {$y_mid + $margin}]
set x_outer [expr {$width - $margin}]
set y_outer [expr {$height - $margin}]
set core [list $x_inner $margin $x_outer $margin $x_outer $y_outer $margin $y_outer $margin $y_inner $x_inner $y_inner]
initialize_floorplan -die_area $die -core_area $core -site $::site
source $::platform/openRoad/make_tracks.tcl
run_hook floorplan_tracks

source [file join [file dirname [info script]] slices.tcl]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set geometry [floorplan_geometry $width $height $sram_width $sram_height $row_height $site_width]

# Place the SRAM row
# The placer moves each macro by less than a track so that its pins lie on
# the M4 tracks; the router finds no access to pins between tracks.
foreach inst $srams spot [dict get $geometry srams] {
  lassign $spot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] $orient at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
}

# Block the notch for cells and wires
set clearance $::floorplan(notch_clearance)
set notch [list 0 0 [expr {$x_mid - $clearance}] [expr {$y_mid - $clearance}]]
set notch_dbu [lmap value $notch {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_dbu
  }
}

# Cut rows at the macros and place taps
tapcell \
  -distance $::floorplan(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $::vts 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $::vts 0] \
  -halo_width_x $::floorplan(macro_halo) \
  -halo_width_y $::floorplan(macro_halo)

# Place pins in evenly spaced rows along one edge, on the M4 and M5 tracks
# (0.024 wide, 0.048 apart from 0.012)
proc place_pin_row {pins edge from to} {
  set count [llength $pins]
  if {$count == 0} return
  set pitch [expr {($to - $from) / double($count)}]
  if {$edge eq "vertical"} {
    set layer $::floorplan(pin_layer_h)
    set size [list $::floorplan(pin_length) 0.024]
  } else {
    set layer $::floorplan(pin_layer_v)
    set size [list 0.024 $::floorplan(pin_length)]
  }
  set half [expr {$::floorplan(pin_length) / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    lassign $::pin_edge($edge) line inward inset
    set depth [expr {$half + $inset}]
    if {$edge eq "vertical"} {
      set location [list [expr {$line + $inward * $depth}] $along]
    } else {
      set location [list $along [expr {$line + $inward * $depth}]]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

set slices [dict get $geometry slices]
set corner_zone $::floorplan(corner_pins)

# Place the converter's pins on the notch's inner edges
# They stand a little inside the L, because the router takes a pin that
# touches the notch's edge for a short to the area outside the die.
set inset $::floorplan(notch_pin_inset)
set ::pin_edge(vertical) [list $x_mid 1 $inset]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex [dict get $slices $lane] 0] direction x0 y0 x1 y1
  set y1 [expr {min($y1, $y_mid - $corner_zone)}]
  place_pin_row [bus_bits adc_data [expr {12 * $lane}] [expr {12 * $lane + 11}]] vertical $y0 $y1
}
set corner_pins [concat clk rst_n adc_valid [port_names adc_ph0*]]
place_pin_row $corner_pins vertical [expr {$y_mid - $corner_zone}] $y_mid

set ::pin_edge(horizontal) [list $y_mid 1 $inset]
for {set lane 4} {$lane < 8} {incr lane} {
  lassign [lindex [dict get $slices $lane] 0] direction x0 y0 x1 y1
  set x1 [expr {min($x1, $x_mid - 0.3)}]
  place_pin_row [bus_bits adc_data [expr {12 * $lane}] [expr {12 * $lane + 11}]] horizontal $x0 $x1
}

# Place the down-converter's pins on the east edge
set ::pin_edge(vertical) [list $width -1 0]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lindex [dict get $slices $lane] end] direction x0 y0 x1 y1
  place_pin_row [bus_bits ddc_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] vertical $y0 $y1
}
lassign [dict get $geometry estimator] x0 y0 x1 y1
place_pin_row ddc_valid vertical $y0 [expr {$y0 + 1.0}]

# Place scan and AXI pins on the north edge over the AXI strip
set ::pin_edge(horizontal) [list $height -1 0]
set scan_pins [concat scan_en [port_names scan_in*] [port_names scan_out*]]
set axi_pins [concat aclk [port_names s_axi_*]]
set north_from [expr {$margin + 1.0}]
set north_to [expr {$x_inner - 1.0}]
set north_split [expr {$north_from + ($north_to - $north_from) * [llength $scan_pins] / double([llength $scan_pins] + [llength $axi_pins])}]
place_pin_row $scan_pins horizontal $north_from $north_split
place_pin_row $axi_pins horizontal $north_split $north_to

# Report the SRAM row, the corner strip and the slices
lassign [dict get $geometry sram_row] sram_x0 sram_y0 sram_x1 sram_y1
puts "floorplan: SRAM row $sram_x0 to $sram_x1 um, channel [dict get $geometry channel] um"
puts "floorplan: corner strip [format %.2f [expr {[dict get $geometry strip_top] - $y_inner}]] um high"
foreach lane [lsort -integer [dict keys $slices]] {
  puts "floorplan: lane $lane slice [dict get $slices $lane]"
}

# Write the tables for the floorplan description
# A trial run in another build folder keeps its tables beside its build, so
# the committed file follows the main build alone.
proc um {value} {
  format %.3f $value
}

proc thousands {value} {
  regsub -all {\d(?=(\d{3})+(\.|$))} $value {&,}
}

proc span {x0 y0 x1 y1} {
  return "x [um $x0] to [um $x1], y [um $y0] to [um $y1]"
}

proc write_table {channel name caption header rows} {
  puts $channel ".. begin $name"
  puts $channel ""
  puts $channel ".. list-table:: $caption (floorplan of netlist $::netlist_sum)"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [linsert $rows 0 $header] {
    set prefix "   * - "
    foreach cell $row {
      set lines [split $cell "\n"]
      puts $channel "$prefix[lindex $lines 0]"
      foreach line [lrange $lines 1 end] {
        puts $channel "       $line"
      }
      set prefix "     - "
    }
  }
  puts $channel ""
  puts $channel ".. end $name"
  puts $channel ""
}

set tables_file [expr {$::build eq "build/ical" ? "doc/floorplan_tables.rst" : "$::build/floorplan_tables.rst"}]
set netlist_sum [string range [lindex [exec sha256sum $::netlist] 0] 0 11]
set tables [open $tables_file.new w]
puts $tables ".. Generated by the floorplan stage (flow/floorplan.tcl, make floorplan) from"
puts $tables "   the synthesized netlist and flow/settings.tcl. Do not edit: run the stage again."
puts $tables ""

# Tabulate the sizes
set sram_count [llength $srams]
set rows {}
lappend rows [list "standard cells" [thousands $cell_count]]
lappend rows [list "standard cell area, before scan" "[thousands [format %.1f $cell_area]] um2"]
lappend rows [list "$sram_count ``[$sram_master getName]`` ([format %.2f $sram_width] x [format %.2f $sram_height] um each)" "[thousands [format %.1f $sram_area]] um2"]
lappend rows [list "core L needed at [format %.0f [expr {100 * $::floorplan(utilization)}]]%" "[thousands [format %.1f $l_target]] um2 (box height [format %.2f $height_exact] um)"]
lappend rows [list "bounding box, fixed in the settings" "[um $width] x [um $height] um ([format %.2f [expr {$width / $height}]]:1)"]
lappend rows [list "notch" "[um $x_mid] x [um $y_mid] um"]
lappend rows [list "outline L" "[thousands [format %.1f $l_area]] um2"]
lappend rows [list "core L, at a margin of $margin um" "[thousands [format %.1f $core_area]] um2"]
lappend rows [list "utilization of the core L at the floorplan" "[format %.2f [expr {100 * ($cell_area + $sram_area) / $core_area}]]%"]
write_table $tables sizes "Sizes from the netlist of [thousands $cell_count] cells" {Quantity Value} $rows

# Tabulate the quarters
set rows {}
lappend rows [list north-west [span $margin $y_inner $x_inner $y_outer] "[thousands [format %.1f [expr {($x_inner - $margin) * ($y_outer - $y_inner)}]]] um2"]
lappend rows [list north-east [span $x_inner $y_inner $x_outer $y_outer] "[thousands [format %.1f [expr {($x_outer - $x_inner) * ($y_outer - $y_inner)}]]] um2"]
lappend rows [list south-east [span $x_inner $margin $x_outer $y_inner] "[thousands [format %.1f [expr {($x_outer - $x_inner) * ($y_inner - $margin)}]]] um2"]
write_table $tables quarters "Quarters of the core, which meet at x = [um $x_inner], y = [um $y_inner]" {Quarter Extent Area} $rows

# Tabulate the regions
set strip_top [dict get $geometry strip_top]
set corner [dict get $geometry corner]
set rows {}
lappend rows [list "AXI strip" [span $margin [expr {$y_outer - $::floorplan(axi_strip)}] $x_inner $y_outer]]
lappend rows [list "SRAM row, without halos" [span $sram_x0 $sram_y0 $sram_x1 $sram_y1]]
lappend rows [list "strip under the SRAM row" [span $margin $y_inner $x_inner $strip_top]]
lappend rows [list "corner pieces of lanes 4 to 7" [span {*}$corner]]
lappend rows [list "lanes 0 to 3" [span $x_inner $margin $x_outer $y_inner]]
lappend rows [list "lanes 4 to 7, east of the corner" [span $x_inner $y_inner $x_outer [lindex [dict get $geometry estimator] 1]]]
lappend rows [list "estimator band" [span {*}[dict get $geometry estimator]]]
write_table $tables regions "Regions of the core" {Region Extent} $rows

# Tabulate the SRAM row
set rows {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend rows [list "``[$inst getName]``" [$inst getOrient] "([um [expr {[$box xMin] / double($dbu)}]], [um [expr {[$box yMin] / double($dbu)}]])"]
}
write_table $tables srams "SRAM row, channels of [dict get $geometry channel] um, halo $::floorplan(macro_halo) um" {Instance Orientation "Lower-left corner"} $rows

# Tabulate the slices
set rows {}
foreach lane [lsort -integer [dict keys $slices]] {
  set boxes {}
  foreach box [dict get $slices $lane] {
    lassign $box direction x0 y0 x1 y1
    lappend boxes "- $direction, [span $x0 $y0 $x1 $y1]"
  }
  lappend rows [list $lane [join $boxes "\n"]]
}
write_table $tables slices "Lane slices, in flow order" {Lane Boxes} $rows

# Tabulate the pins by edge
# Group each pin by its bus slot and find its edge from where it stands.
proc pin_group {name} {
  if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
    set slot [expr {$bit / 12}]
    return [list [expr {$slot < 4 ? $slot : $slot + 1}] "``adc_data\[[expr {12 * $slot + 11}]:[expr {12 * $slot}]\]``, slot $slot"]
  }
  if {[regexp {^ddc_data\[(\d+)\]$} $name -> bit]} {
    set slot [expr {$bit / 16}]
    return [list [expr {20 + $slot}] "``ddc_data\[[expr {16 * $slot + 15}]:[expr {16 * $slot}]\]``, slot $slot"]
  }
  if {[regexp {^(clk|rst_n|adc_valid|adc_ph0.*)$} $name]} {
    return [list 4 "``clk``, ``rst_n``, ``adc_valid``, ``adc_ph0``"]
  }
  if {$name eq "ddc_valid"} {
    return [list 30 "``ddc_valid``"]
  }
  if {[regexp {^scan_} $name]} {
    return [list 40 "``scan_en``, ``scan_in``, ``scan_out``"]
  }
  return [list 50 "``aclk``, ``s_axi_*``"]
}

set pin_rows [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {abs($x - $width) < 1.0} {
    set edge east
    set along $y
  } elseif {abs($y - $height) < 1.0} {
    set edge north
    set along $x
  } elseif {abs($x - $x_mid) < 1.0 && $y < $y_mid} {
    set edge "notch, east edge"
    set along $y
  } elseif {abs($y - $y_mid) < 1.0 && $x < $x_mid} {
    set edge "notch, north edge"
    set along $x
  } else {
    error "pin [$bterm getName] at ($x, $y) is on no edge of the L"
  }
  lassign [pin_group [$bterm getName]] order label
  set key [list $order $label $edge $layer]
  if {[dict exists $pin_rows $key]} {
    lassign [dict get $pin_rows $key] count low high
    dict set pin_rows $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set pin_rows $key [list 1 $along $along]
  }
}
set rows {}
foreach key [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $pin_rows]] {
  lassign $key order label edge layer
  lassign [dict get $pin_rows $key] count low high
  set axis [expr {[string match *east* $edge] ? "y" : "x"}]
  set pin_place [expr {$count == 1 ? "$axis [um $low]" : "$axis [um $low] to [um $high]"}]
  lappend rows [list $label $edge $layer $count $pin_place]
}
write_table $tables pins "Pins by edge, centres of the first and last pin" {Pins Edge Layer Count Place} $rows
close $tables
file rename -force $tables_file.new $tables_file
puts "floorplan: tables written to $tables_file"

save_stage floorplan
