# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Trace a net back to its port through buffers, inverters and clock gates
proc port_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || [port_root $se] ne "scan_en"} continue
  set root [port_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $root $inst
}
dict for {root members} $flops {
  puts "scan_stitch: [llength $members] scan flops on clock $root"
}
if {![dict exists $flops aclk] || ![dict exists $flops clk] || [dict size $flops] != 2} {
  error "scan flops must sit on exactly clk and aclk: [dict keys $flops]"
}

# First stages of synchronizers: flops fed straight from another clock's flop
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL" && [port_root [$clock_pin getNet]] ne $root} {
        return 1
      }
    }
  }
  return 0
}

# Order flops along a serpentine of horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Keep the flops of each gated clock together
# A flop behind a clock gate is clocked some 20 ps after the flops on the
# main tree, so a shift into it from one of those can miss hold at the fast
# corner. The flops of each clock net follow one another in serpentine order,
# and the groups come in the order of their first flops.
proc clock_groups {insts band} {
  set groups [dict create]
  foreach inst [serpentine $insts $band] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  puts "scan_stitch: [dict size $groups] clock nets among [llength $insts] flops"
  return [concat {*}[dict values $groups]]
}

set band [expr {round($::scan(band) * $dbu)}]
set clk_chains [expr {$::scan(chains) - 1}]
set clk_flops [clock_groups [dict get $flops clk] $band]

# Leave the flops that the chains cannot hold out of scan
# SI then takes the D net, so the scan mux passes D in both modes.
set room [expr {$clk_chains * $::scan(max_length)}]
set unscanned [lrange $clk_flops $room end]
set clk_flops [lrange $clk_flops 0 [expr {$room - 1}]]
foreach inst $unscanned {
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
}
if {[llength $unscanned] > 0} {
  puts "scan_stitch: WARNING [llength $unscanned] clk flops exceed $clk_chains chains of $::scan(max_length) and stay out of scan"
}
set length [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chains [list clk [lrange $clk_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
set aclk_flops [serpentine [dict get $flops aclk] $band]
if {[llength $aclk_flops] > $::scan(max_length)} {
  error "[llength $aclk_flops] aclk flops exceed one chain"
}
set chains [linsert $chains $::scan(aclk_chain) [list aclk $aclk_flops]]

# Keep each chain from ending on a synchronizer's first stage
set ordered {}
foreach entry $chains {
  lassign $entry root members
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $members $index] $root]} {incr index -1} {}
  if {$index != $last} {
    set members [concat [lrange $members 0 $index-1] [lrange $members $index+1 end] [list [lindex $members $index]]]
    puts "scan_stitch: chain [llength $ordered] reordered to end off a first stage"
  }
  lappend ordered [list $root $members]
}
set chains $ordered

# Free a scan output from whatever ties it low
proc free_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  return $net
}

# Stitch each chain and gate its output with scan_en
set gate_master [$db findMaster $::scan(and_master)_ASAP7_75t_[lindex $::vts 0]]
set core [$block getCoreArea]
set record [open $::build/scan_chains.txt w]
puts $record "# chain clock length parity scan_in scan_out, then the flops from scan_in to scan_out"
puts $record "# Every SDFH inverts SI to QN, so a chain inverts as often as it has flops; parity 1 means scan_out is the complement."
set chain 0
foreach entry $chains {
  lassign $entry root members
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out [free_output $port]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out

  # Place the gate at its pin
  # The chains end all over the block and their pins sit together on the north
  # edge, up to 300 um away. Placed here, the long wire is the last flop's, which
  # the placement repairs buffer, and the ECO's port buffer lands by the pin.
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set parity [expr {[llength $members] % 2}]
  puts $record "chain $chain $root [llength $members] $parity scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $members {
    puts $record "  [string map {\\ ""} [$inst getName]]"
  }
  puts "scan_stitch: chain $chain on $root, [llength $members] flops, parity $parity"
  incr chain
}
foreach inst $unscanned {
  puts $record "unscanned [string map {\\ ""} [$inst getName]]"
}
close $record
global_connect
