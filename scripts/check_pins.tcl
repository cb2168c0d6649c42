# Pin edges and layers of the final layout, as the integration notes give them
#   openroad -exit scripts/check_pins.tcl, with the environment of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

read_layout
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
# A layout other than revision A's may give the top of the west edge's pin span (um)
set west_top [expr {[info exists ::env(CHECK_WEST_PIN_TOP)] && $::env(CHECK_WEST_PIN_TOP) ne ""
  ? $::env(CHECK_WEST_PIN_TOP) * [$block getDbUnitsPerMicron] : $middle_y}]

# Groups: edge, layer, count, and where along the edge
set groups {
  input_stream  {south met2 67  {$x < $middle_x}}
  clock_reset   {south met2 2   {$x > $input_end && $x < $output_start}}
  output_stream {south met2 67  {$x > $middle_x}}
  west_group    {west  met3 102 {$y < $west_top}}
}

proc group_of {name} {
  if {[string match s_axis_* $name]} {
    return input_stream
  }
  if {[string match m_axis_* $name]} {
    return output_stream
  }
  if {$name in {clk rst_n}} {
    return clock_reset
  }
  return west_group
}

# Each signal pin: its group, edge, layer and centre
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "$name has [llength $bpins] pins, not one shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict lappend pins [group_of $name] [list $name $edge [[$box getTechLayer] getName] $x $y]
}

# Ends of the two streams along the south edge, for the clock and reset pins between them
set input_end [tcl::mathfunc::max {*}[lmap pin [dict get $pins input_stream] {lindex $pin 3}]]
set output_start [tcl::mathfunc::min {*}[lmap pin [dict get $pins output_stream] {lindex $pin 3}]]

dict for {group rule} $groups {
  lassign $rule edge layer count place
  set members [expr {[dict exists $pins $group] ? [dict get $pins $group] : {}}]
  set faults 0
  foreach pin $members {
    lassign $pin name pin_edge pin_layer x y
    if {$pin_edge ne $edge || $pin_layer ne $layer || ![expr $place]} {
      fail [format "%s is on the %s edge on %s at (%.2f, %.2f) um, not in the %s group's place" \
        $name $pin_edge $pin_layer [um $x] [um $y] $group]
      incr faults
    }
  }
  if {[llength $members] != $count} {
    fail "$group has [llength $members] pins, not $count"
    incr faults
  }
  if {!$faults} {
    pass "$group: $count pins on the $edge edge, $layer"
  }
}
puts "FIGURE signal_pins [expr {[llength [concat {*}[dict values $pins]]]}]"
finish
