# Threshold recovery on extracted wires

# Swap cells to a slower threshold flavour where the slack allows
# Every flavour of a cell has the same footprint and pins, so a swap needs no
# new placement or route. A swap stands when every pin of the cell still
# meets the setup margin, no hold slack of the cell falls below the hold
# margin or its value before, and its output slew stays under the slew cap
# or its value before, and is taken back otherwise. The cap keeps slow
# flavours off heavy loads, whose delay moves most when a neighbouring route
# changes. The drivers of the cell's inputs must keep the setup margin too,
# or lose no more than half a picosecond where they were under it, since the
# new input capacitance slows every branch of their nets. The cells with the
# most slack go first. Clock cells and clock gates are left alone.
proc vt_recovery {setup_margin hold_margin slew_cap} {
  set slower [dict create SL {R L} L {R}]
  set candidates {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} continue
    if {[regexp {^(ICG|fakeram|TAPCELL|FILLER|DECAP)} $master]} continue
    set name [get_full_name $inst]
    if {[regexp {^(clkbuf|clkload|clkinv|aclk_delay|cts_)} $name]} continue
    set pins [get_pins -of_objects $inst]
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $setup_margin} continue
    lappend candidates [list $worst $name $base $vt]
  }
  set swapped [dict create]
  set tried 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry before name base vt
    set inst [get_cells $name]
    set pins [get_pins -of_objects $inst]
    set holds {}
    set slews {}
    set drivers {}
    foreach pin $pins {
      lappend holds [get_property $pin slack_min]
      if {[get_property $pin direction] eq "output"} {
        lappend slews [get_property $pin slew_max]
        continue
      }
      lappend slews ""
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set slack [get_property $driver slack_max]
        if {$slack ne ""} {
          lappend drivers $driver [expr {min($slack - 0.5, $setup_margin)}]
        }
      }
    }
    if {$tried % 5000 == 0 && $tried > 0} {
      puts "vt_recovery: $tried tries, [format %.1f $before] ps of slack"
    }
    foreach target [dict get $slower $vt] {
      if {[llength [get_lib_cells -quiet */${base}${target}]] == 0} continue
      incr tried
      replace_cell $inst ${base}${target}
      set good 1
      foreach pin $pins hold $holds slew $slews {
        if {$slew ne ""} {
          set now [get_property $pin slew_max]
          if {$now > max($slew, $slew_cap)} {
            set good 0
            break
          }
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < $setup_margin} {
          set good 0
          break
        }
        set now [get_property $pin slack_min]
        if {$now ne "" && $hold ne "" && $now < min($hold, $hold_margin)} {
          set good 0
          break
        }
      }
      foreach {driver least} $drivers {
        if {!$good} break
        if {[get_property $driver slack_max] < $least} {
          set good 0
        }
      }
      if {$good} {
        dict incr swapped "$vt>$target"
        break
      }
      replace_cell $inst ${base}${vt}
    }
  }
  puts "vt_recovery: [llength $candidates] cells with slack over [format %.1f $setup_margin] ps, $tried tries"
  dict for {move count} $swapped {
    puts "vt_recovery: $count cells $move"
  }
}
