# Scan flop swap

set ::from pdn
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Count the registers by cell
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "scan_swap: $count x $master"
}

# Swap each plain flop for its scan twin, keeping name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> function suffix]} continue
  if {![dict exists $::scan(flop_map) $function]} continue
  set twin [$db findMaster [dict get $::scan(flop_map) $function]$suffix]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, SE on [$scan_enable getName]"

# Check that clock gates test on scan_en
set gates 0
set stray {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      lappend stray [$inst getName]
    }
  }
}
puts "scan_swap: $gates clock gates, [llength $stray] without scan_en on SE [lrange $stray 0 4]"

global_connect
save_stage scan_swap
