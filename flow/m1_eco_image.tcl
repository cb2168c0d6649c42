# Picture of metal revision M1's area: the spare cells taken and the nets routed again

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

  # Spares taken and nets routed again, as the ECO's record lists them, over the other cells without their wires
  set handle [open $::env(ECO_NOTE)]
  set cells {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^spare (\S+) } $line -> name]} {
      gui::highlight_inst $name 0
      lappend cells [[ord::get_db_block] findInst $name]
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
      gui::highlight_net $name 1
    }
  }
  close $handle

  # A window around the spares taken and the egress below them, 20 um beyond them on each side
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x_min 1e9
  set x_max 0
  set y_max 0
  foreach inst $cells {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($units))}]
    set x_max [expr {max($x_max, [$box xMax] / double($units))}]
    set y_max [expr {max($y_max, [$box yMax] / double($units))}]
  }
  save_image -area [list [expr {$x_min - 20}] 0 [expr {$x_max + 20}] [expr {$y_max + 20}]] -resolution 0.4 $::env(IMAGE)
}
