# Slack table

# Write the worst setup and hold slacks, the slack at each port and the
# timer's constraint check into a table, one row a line, times in ps.
# Rows: worst SIDE - SLACK, port SIDE NAME SLACK, check - - TEXT.
proc write_slack_table {file} {
  set out [open $file w]
  foreach side {max min} {
    puts $out [join [list worst $side - [sta::format_time [sta::worst_slack_cmd $side] 4]] \t]
  }

  set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
  foreach name $ports {
    set port [get_ports $name]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack]} {
        set slack [format %.4f $slack]
      }
      puts $out [join [list port $side $name $slack] \t]
    }
  }

  # Keep the check's lines as they stand, without the file it went through
  set check_file $file.check
  check_setup -verbose > $check_file
  set in [open $check_file]
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne ""} {
      puts $out [join [list check - - [string trim $line]] \t]
    }
  }
  close $in
  file delete $check_file
  close $out
}
