# Routed layout picture

# Run in openroad with QT_QPA_PLATFORM=offscreen. ICAL_DEF names the DEF,
# ICAL_PICTURE the PNG, and ICAL_WIDTH the die's width in pixels (745, for a picture of about 800 with its margins).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ICAL_DEF)

# Scale the die to the picture's width
set width [expr {[info exists ::env(ICAL_WIDTH)] ? $::env(ICAL_WIDTH) : 745}]
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
set resolution [expr {$microns / $width}]
puts [format "picture: %.1f um wide at %.4f um a pixel" $microns $resolution]

# Show routing and macros, with the supply grid and fill hidden
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(ICAL_PICTURE)
