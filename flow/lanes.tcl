# Lane slices, fences and register placement

set ::from scan_swap
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set ::row_height $row_height
set sram_master [[ord::get_db] findMaster $::sram_master]
set geometry [floorplan_geometry $width $height \
  [expr {[$sram_master getWidth] / double($dbu)}] [expr {[$sram_master getHeight] / double($dbu)}] \
  $row_height $site_width]
set slices [dict get $geometry slices]

# Collect the lane registers by lane and edge
set registers [dict create]
set register_count 0
foreach inst [$block getInsts] {
  if {![regexp $::lanes(register_master) [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $::lanes(register_pattern) $name -> lane signal edge bit]} continue
  if {$bit eq ""} {
    set bit 0
  }
  set entries [expr {[dict exists $registers $lane $edge] ? [dict get $registers $lane $edge] : {}}]
  dict set registers $lane $edge [linsert $entries end [list $signal $bit $inst]]
  incr register_count
}
puts "lanes: $register_count registers in [dict size $registers] lanes"
if {$register_count == 0} {
  error "no lane register matches $::lanes(register_pattern)"
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp $::lanes(sequential_master) [$master getName]]}
}

proc inst_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# Weigh each stage by the logic ahead of its registers
set owner [dict create]
foreach lane [lsort -integer [dict keys $registers]] {
  set stages [dict get $registers $lane]
  foreach edge [lsort -integer [dict keys $stages]] {
    set logic 0.0
    set area 0.0
    set queue {}
    foreach entry [dict get $stages $edge] {
      set inst [lindex $entry 2]
      set area [expr {$area + [inst_area $inst]}]
      lappend queue $inst
    }
    while {[llength $queue] > 0} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set driver [$other getInst]
          if {[is_register $driver] || [dict exists $owner $driver]} continue
          dict set owner $driver $lane
          set logic [expr {$logic + [inst_area $driver]}]
          lappend queue $driver
        }
      }
    }
    dict set weights $lane $edge [list $area $logic]
  }
}

# Measure a slice's boxes along the flow in area, so that the corner pieces
# of lanes 4 to 7 count for the little room they hold
proc box_cross {box} {
  lassign $box direction x0 y0 x1 y1
  expr {$direction eq "east" ? $y1 - $y0 : $x1 - $x0}
}

proc box_area {box} {
  lassign $box direction x0 y0 x1 y1
  expr {($x1 - $x0) * ($y1 - $y0)}
}

proc slice_area {boxes} {
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + [box_area $box]}]
  }
  return $total
}

# Find the box and the coordinate in it after an area along the flow
proc slice_point {boxes area} {
  set index 0
  foreach box $boxes {
    set size [box_area $box]
    if {$area < $size || $index == [llength $boxes] - 1} {
      lassign $box direction x0 y0 x1 y1
      set distance [expr {max(0.0, min($size, $area)) / [box_cross $box]}]
      if {$direction eq "east"} {
        return [list $index [expr {$x0 + $distance}]]
      }
      return [list $index [expr {$y0 + $distance}]]
    }
    set area [expr {$area - $size}]
    incr index
  }
}

# Estimate the area of flow that a stage's register columns take
proc block_area {boxes area count pitch} {
  lassign [slice_point $boxes $area] index coordinate
  set box [lindex $boxes $index]
  lassign $box direction x0 y0 x1 y1
  set count [expr {$count * $::lanes(register_slack)}]
  set cross [box_cross $box]
  if {$direction eq "east"} {
    set rows [expr {max(1, floor($cross / $::row_height))}]
    return [expr {ceil($count / $rows) * $pitch * $cross}]
  }
  set across [expr {max(1, floor($cross / $pitch))}]
  expr {ceil($count / $across) * $::row_height * $cross}
}

# Index the rows and what already stands in them
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]

# Place one cell at the first free site in a row from x on, within a limit
proc place_in_row {inst y x limit} {
  global rows taken site_dbu
  if {![dict exists $rows $y]} {
    return 0
  }
  set cell_width [[$inst getMaster] getWidth]
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1 orient
    set start [expr {max($x, $row_x0)}]
    set start [expr {$row_x0 + (($start - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    while {$start + $cell_width <= min($row_x1, $limit)} {
      set clash ""
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span span_x0 span_x1
          if {$start < $span_x1 && $span_x0 < $start + $cell_width} {
            set clash $span_x1
            break
          }
        }
      }
      if {$clash eq ""} {
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus $::lanes(register_status)
        dict lappend taken $y [list $start [expr {$start + $cell_width}]]
        lappend ::placed [list $start $y [expr {$start + $cell_width}] [expr {$y + [[$inst getMaster] getHeight]}]]
        return 1
      }
      set start [expr {$row_x0 + (($clash - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    }
  }
  return 0
}

proc bounding_box {boxes} {
  set x0 [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  list $x0 $y0 $x1 $y1
}

# Fill a stage's registers into a slice from a point along the flow
proc fill_stage {entries boxes index along} {
  global dbu row_dbu
  # Interleave the buses bit by bit, so that each bit's logic sits at one height.
  set entries [lsort -integer -index 1 [lsort -dictionary -index 0 $entries]]
  set pending $entries
  set column [expr {round($along * $dbu)}]
  while {[llength $pending] > 0 && $index < [llength $boxes]} {
    set ::placed {}
    lassign [lindex $boxes $index] direction x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set pitch [expr {[[[lindex $pending 0 2] getMaster] getWidth] + 2 * $::site_dbu}]
    if {$direction eq "east"} {
      for {set x [expr {max($column, $x0)}]} {$x < $x1 && [llength $pending] > 0} {incr x $pitch} {
        for {set y [expr {$y0 + (($y0 - $::margin_dbu) % $row_dbu == 0 ? 0 : $row_dbu - ($y0 - $::margin_dbu) % $row_dbu)}]} \
            {$y + $row_dbu <= $y1 && [llength $pending] > 0} {incr y $row_dbu} {
          if {[place_in_row [lindex $pending 0 2] $y $x [expr {min($x1, $x + $pitch + $row_dbu)}]]} {
            set pending [lrange $pending 1 end]
          }
        }
      }
    } else {
      set y [expr {max($column, $y0)}]
      set y [expr {$::margin_dbu + (($y - $::margin_dbu + $row_dbu - 1) / $row_dbu) * $row_dbu}]
      for {} {$y + $row_dbu <= $y1 && [llength $pending] > 0} {incr y $row_dbu} {
        for {set x $x0} {$x < $x1 && [llength $pending] > 0} {incr x $pitch} {
          if {[place_in_row [lindex $pending 0 2] $y $x $x1]} {
            set pending [lrange $pending 1 end]
          }
        }
      }
    }
    if {[llength $::placed] > 0} {
      lappend ::fence [bounding_box $::placed]
    }
    incr index
    set column -1
  }
  return [llength $pending]
}

set ::margin_dbu [expr {round($::floorplan(core_margin) * $dbu)}]
set slice_file [open $::build/slices.txt w]
puts $slice_file "# lane box direction x0 y0 x1 y1 (um), in flow order"

# Place each lane's stages west to east
# Each stage's registers take the columns they need, and the rest of the slice
# is divided into room for the logic ahead of each stage, so a stage starts
# after the logic that feeds it.
foreach lane [lsort -integer [dict keys $registers]] {
  set boxes [dict get $slices $lane]
  set length [slice_area $boxes]
  set edges [lsort -integer [dict keys [dict get $weights $lane]]]
  set blocks {}
  set logic_total 0.0
  set block_total 0.0
  set position 0.0
  foreach edge $edges {
    set entries [dict get $registers $lane $edge]
    set pitch [expr {([[[lindex $entries 0 2] getMaster] getWidth] + 2 * $site_dbu) / double($dbu)}]
    set span [block_area $boxes $position [llength $entries] $pitch]
    dict set blocks $edge $span
    set block_total [expr {$block_total + $span}]
    set logic_total [expr {$logic_total + [lindex [dict get $weights $lane $edge] 1]}]
    set position [expr {$position + $span}]
  }
  set room [expr {max(0.0, $length - $block_total)}]
  set position 0.0
  set summary {}
  set ::fence {}
  foreach edge $edges {
    set logic [lindex [dict get $weights $lane $edge] 1]
    if {$edge > [lindex $edges 0] && $logic_total > 0} {
      set position [expr {$position + $room * $logic / $logic_total}]
    }
    lassign [slice_point $boxes $position] index along
    set left [fill_stage [dict get $registers $lane $edge] $boxes $index $along]
    if {$left > 0} {
      puts "lanes: lane $lane edge $edge: $left registers found no site"
    }
    lappend summary "$edge:[format %.2f [expr {$position / $length}]]"
    set position [expr {$position + [dict get $blocks $edge]}]
  }
  puts "lanes: lane $lane, [format %.0f $length] um2 of slice, stages start at shares $summary"

  # Fence the lane's register columns inside its slice
  # The placer keeps every other cell out of a region, so the fence covers the
  # register columns only and leaves the lane's logic free between them. The
  # registers join the fence after global placement, which stops on a fence
  # whose members are all fixed.
  set region [odb::dbRegion_create $block lane_slice_$lane]
  $region setRegionType $::lanes(region_type)
  foreach box $::fence {
    odb::dbBox_create $region {*}$box
  }
  set index 0
  foreach box $boxes {
    lassign $box direction x0 y0 x1 y1
    puts $slice_file "$lane $index $direction $x0 $y0 $x1 $y1"
    incr index
  }
}
close $slice_file

save_stage lanes
