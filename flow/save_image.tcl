# Layout picture from a DEF
#   DEF=3_place.def IMAGE=place.png QT_QPA_PLATFORM=offscreen openroad -exit save_image.tcl

# The design is read without the GUI, which then opens for this same script
if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 1.2 $::env(IMAGE)
}
