# Pictures of the final layout and of its clock trees
#   DEF=srg.def LEFS="..." LAYOUT_IMAGE=a.png CLOCK_IMAGE=b.png QT_QPA_PLATFORM=offscreen openroad -exit images.tcl

# The design is read without the GUI, which then opens for this same script
if {![gui::enabled]} {
  foreach lef $::env(LEFS) {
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
  save_image -resolution 1.2 $::env(LAYOUT_IMAGE)

  # Clock nets alone, with the trunk and the SRAM read branches highlighted
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clk_(root|spine|hub|branch|tap)} [$net getName]]} {
      gui::highlight_net [$net getName] 0
    } elseif {[regexp {^clk_(read|macro)_} [$net getName]]} {
      gui::highlight_net [$net getName] 2
    }
  }
  save_image -resolution 1.2 $::env(CLOCK_IMAGE)
}
