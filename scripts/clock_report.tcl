# Clock tree report

# Latency of every register clock pin, by corner: {corner {pin ps}}
# The constraints source signoff's arrival helpers, so the same registers are
# counted as for the port budgets (macros and clock gates left out).
proc clock_latencies {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set block [ord::get_db_block]
    set found {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        dict set found $corner $pin $time
      }
    }
    return $found
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set found $corner $pin [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# Mean latency of a clock at the slow corner
proc clock_mean {clock {corner slow}} {
  set found [clock_latencies $clock]
  if {![dict exists $found $corner]} {
    set corner [lindex [dict keys $found] 0]
  }
  set times [dict values [dict get $found $corner]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Print insertion delay and skew of each clock at each corner
proc report_clocks_built {{file ""}} {
  set lines [list [format "%-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]]
  foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    dict for {corner pins} [clock_latencies $clock] {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts "clock report (ps, register clock pins)"
  puts [join $lines \n]
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
  }
  report_clock_skew -digits 1
}

# Latency of one clock pin at a corner, midway between early and late
proc pin_latency {pin clock {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}
