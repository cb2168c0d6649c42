# Picture of revision C's ECO: the egress corner of the final layout, with the new cells and the nets routed again
#   DEF=srg.def LEFS="..." ECO_NOTE=eco_note.txt IMAGE=a.png QT_QPA_PLATFORM=offscreen openroad -exit eco_image.tcl

# The design is read without the GUI, which then opens for this same script
if {![gui::enabled]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  gui::show "source [info script]" false
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false

  # Cells and nets that the note lists, over the other cells without their wires
  set handle [open $::env(ECO_NOTE)]
  set cells {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^added (\S+) sky130_} $line -> name]} {
      gui::highlight_inst $name 0
      lappend cells [[ord::get_db_block] findInst $name]
    } elseif {[regexp {^rerouted (\S+)$} $line -> name]} {
      gui::highlight_net $name 1
    }
  }
  close $handle

  # A window of 200 um around the new cells
  set x 0
  set y 0
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x / [llength $cells]}]
    set y [expr {$y + $cell_y / [llength $cells]}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / $units}]
  set y [expr {$y / $units}]
  save_image -area [list [expr {$x - 100}] [expr {max(0, $y - 100)}] [expr {$x + 100}] [expr {$y + 100}]] \
    -resolution 0.2 $::env(IMAGE)
}
