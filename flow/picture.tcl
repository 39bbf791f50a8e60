# Layout picture

# Run in openroad with QT_QPA_PLATFORM=offscreen; ICAL_DEF and ICAL_PICTURE name the files.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ICAL_DEF)

# Draw cells, macros, pins and fences, with the power grid on request
set options {}
if {![info exists ::env(ICAL_GRID)]} {
  foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
  }
}
lappend options -display_option {Layers/M1 false} -display_option {Layers/M2 false}
save_image -resolution 0.08 {*}$options $::env(ICAL_PICTURE)
