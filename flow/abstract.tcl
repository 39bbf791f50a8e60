# Abstract and netlist

source [file join [file dirname [info script]] settings.tcl]
set views $::build/views
file mkdir $views
read_db $::build/eco.odb
puts "abstract: reading $::build/eco.odb"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/ical.lef

# Free the chip's layers and title the abstract
# The writer blocks every layer of the kit over the whole block, M8 and M9
# too, where the block draws nothing and the chip's grid must cross it. Its
# own first line, which names the tool's build, gives way to one that names
# the generator in this repository, since the file is committed.
set chip_layers {M8 M9 Pad}
set in [open $views/ical.lef]
set lines [split [read $in] \n]
close $in
if {[string match "*generated-by:*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set kept [list "# ical abstract, written by make views (flow/abstract.tcl) from the routed database"]
set section ""
set skipping 0
lassign $::floorplan(box) box_width box_height
set notch_x [expr {$box_width / 2.0}]
set notch_y [expr {$box_height / 2.0}]
set notch_cuts 0
foreach line $lines {
  if {[regexp {^\s*(PIN|OBS)\M} $line -> word]} {
    set section $word
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$section eq "OBS" && $layer in $chip_layers}]
    if {$section eq "PIN" && $layer in $chip_layers} {
      error "abstract: a pin lies on $layer"
    }
  } elseif {![regexp {^\s*(RECT|POLYGON)\M} $line]} {
    set skipping 0
  }
  if {$skipping} continue

  # Leave the notch free
  # The writer blocks the whole bounding box, so a chip's placer would keep
  # the retimer out of the notch. Each obstruction is cut to the L.
  if {$section eq "OBS" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 < $notch_x && $y0 < $notch_y} {
    if {$x1 > $notch_x} {
      lappend kept "${indent}RECT [expr {max($x0, $notch_x)}] $y0 $x1 $y1 ;"
    }
    if {$y1 > $notch_y} {
      lappend kept "${indent}RECT $x0 [expr {max($y0, $notch_y)}] [expr {min($x1, $notch_x)}] $y1 ;"
    }
    incr notch_cuts
    continue
  }
  lappend kept $line
}
set out [open $views/ical.lef w]
puts -nonewline $out [join $kept \n]
close $out
puts "abstract: freed [join $chip_layers {, }] and cut $notch_cuts obstructions to the L"
if {$notch_cuts == 0} {
  error "abstract: no obstruction reached the notch, so the writer's output has changed"
}

# Write the netlist
write_verilog $views/ical.v
puts "abstract: wrote the abstract and netlist into $views"
