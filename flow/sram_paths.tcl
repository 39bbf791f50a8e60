# Faster flavours on the SRAM's input paths

# Swap cells of the worst setup path into each SRAM input to the next faster
# threshold flavour, until the pin meets the setup margin or its path has no
# cell left to swap. Every flavour of a cell has the same footprint and pins,
# so a swap moves nothing and needs no new route. The cell with the longest
# delay on the path goes first. A swap stands when no hold slack of the cell
# falls below the hold margin or its value before, and is taken back
# otherwise. Registers and clock cells are left alone, since the clock tree
# and its sinks stay as they are.
proc sram_path_flavours {sram_master setup_margin hold_margin} {
  set faster [dict create R L L SL]
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne $sram_master} continue
    foreach pattern {ce_in we_in addr_in* wd_in*} {
      lappend pins {*}[get_pins -quiet "[get_full_name $inst]/$pattern"]
    }
  }
  set late {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_margin} {
      lappend late [list $slack $pin]
    }
  }
  puts "sram_paths: [llength $late] of [llength $pins] SRAM inputs under the setup margin of $setup_margin ps"

  set swaps [dict create]
  set refused [dict create]
  foreach entry [lsort -real -index 0 $late] {
    set pin [lindex $entry 1]
    while {[get_property $pin slack_max] < $setup_margin} {
      set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]

      # Rank the path's cells by their delay
      set ranked {}
      set previous ""
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
          set inst [get_cells -of_objects $point_pin]
          set name [get_full_name $inst]
          set master [get_property $inst ref_name]
          if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]
              && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
              && ![dict exists $refused $name]} {
            lappend ranked [list [expr {$arrival - $previous}] $name $base $vt]
          }
        }
        set previous $arrival
      }
      if {[llength $ranked] == 0} {
        puts [format "sram_paths: %s stays at %.1f ps, no cell left to swap" [get_full_name $pin] [get_property $pin slack_max]]
        break
      }

      # Swap the slowest cell and keep the swap if hold allows it
      lassign [lindex [lsort -real -decreasing -index 0 $ranked] 0] delay name base vt
      set inst [get_cells $name]
      set holds {}
      foreach cell_pin [get_pins -of_objects $inst] {
        lappend holds $cell_pin [get_property $cell_pin slack_min]
      }
      set target $base[dict get $faster $vt]
      replace_cell $inst $target
      set good 1
      foreach {cell_pin before} $holds {
        set now [get_property $cell_pin slack_min]
        if {$now ne "" && $before ne "" && $now < min($before, $hold_margin)} {
          set good 0
          break
        }
      }
      if {$good} {
        dict set swaps $name $target
      } else {
        replace_cell $inst $base$vt
        dict set refused $name 1
      }
    }
  }
  puts "sram_paths: [dict size $swaps] cells on faster flavours, [dict size $refused] refused for hold"
  return $swaps
}

# Slower flavours on the SRAM's short input paths
# Swap cells of the worst hold path into each SRAM input under the hold
# margin to the next slower flavour, until the pin meets the margin or its
# path has no cell left to swap. A hold buffer at the pin would also slow
# the pin's setup path, which the derate has left short of room. A swap
# stands when it raises the pin's hold slack and no setup slack of the cell
# falls below the setup margin or its value before.
proc sram_hold_flavours {sram_master setup_margin hold_margin} {
  set slower [dict create SL L L R]
  set short {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne $sram_master} continue
    foreach pattern {ce_in we_in addr_in* wd_in*} {
      foreach pin [get_pins -quiet "[get_full_name $inst]/$pattern"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin} {
          lappend short $pin
        }
      }
    }
  }
  puts "sram_paths: [llength $short] SRAM inputs under the hold margin of $hold_margin ps"

  set swaps [dict create]
  set refused [dict create]
  foreach pin $short {
    while {[get_property $pin slack_min] < $hold_margin} {
      set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]

      # Rank the path's cells by their delay
      set ranked {}
      set previous ""
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
          set inst [get_cells -of_objects $point_pin]
          set name [get_full_name $inst]
          set master [get_property $inst ref_name]
          if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]
              && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
              && ![dict exists $refused $name]} {
            lappend ranked [list [expr {$arrival - $previous}] $name $base $vt]
          }
        }
        set previous $arrival
      }
      if {[llength $ranked] == 0} {
        puts [format "sram_paths: %s stays at %.1f ps of hold, no cell left to swap" [get_full_name $pin] [get_property $pin slack_min]]
        break
      }

      # Swap the slowest cell and keep the swap if setup allows it
      lassign [lindex [lsort -real -decreasing -index 0 $ranked] 0] delay name base vt
      set inst [get_cells $name]
      set before_hold [get_property $pin slack_min]
      set setups {}
      foreach cell_pin [get_pins -of_objects $inst] {
        lappend setups $cell_pin [get_property $cell_pin slack_max]
      }
      set target $base[dict get $slower $vt]
      replace_cell $inst $target
      set good [expr {[get_property $pin slack_min] > $before_hold}]
      foreach {cell_pin before} $setups {
        set now [get_property $cell_pin slack_max]
        if {$now ne "" && $before ne "" && $now < min($before, $setup_margin)} {
          set good 0
          break
        }
      }
      if {$good} {
        dict set swaps $name $target
      } else {
        replace_cell $inst $base$vt
        dict set refused $name 1
      }
    }
  }
  puts "sram_paths: [dict size $swaps] cells on slower flavours, [dict size $refused] refused for setup"
  return $swaps
}
