# Hand-off abstract against the final layout: size, pins and their shapes, and obstructions on met1 to met4 only
#   ABSTRACT comes from the environment, with that of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

read_layout
set block [ord::get_db_block]
set die [$block getDieArea]
need $::env(ABSTRACT)
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster srg]
if {$master eq "NULL"} {
  fail "$::env(ABSTRACT) has no macro srg"
  finish
}

# Outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail [format "abstract is %.3f x %.3f um, the die %.3f x %.3f um" \
    [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]
} else {
  pass [format "abstract and die are %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
}

# Pin shapes, as layer and corners from the die's lower-left corner
proc shapes {boxes} {
  global die
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
      [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  return [lsort -unique $found]
}

set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "abstract has no pin $name"
    incr faults
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fail "$name is [$mterm getSigType] [$mterm getIoType] in the abstract, [$bterm getSigType] [$bterm getIoType] in the layout"
    incr faults
  }
  set layout_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend layout_boxes {*}[$bpin getBoxes]
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_boxes {*}[$mpin getGeometry]
  }
  if {[shapes $layout_boxes] ne [shapes $abstract_boxes]} {
    fail "$name has other shapes in the abstract than in the layout"
    incr faults
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra} {
  fail "abstract has $extra pins more than the layout"
  incr faults
}
if {!$faults} {
  pass "[llength [$block getBTerms]] pins with the layout's names, directions and shapes"
}

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set faults 0
foreach layer {met1 met2 met3 met4} {
  if {![dict exists $blocked $layer]} {
    fail "abstract has no obstruction on $layer"
    incr faults
  }
}
if {[dict exists $blocked met5]} {
  fail "abstract blocks met5, where the chip's straps run"
  incr faults
}
if {!$faults} {
  pass "obstructions on [join [lsort [dict keys $blocked]] {, }], none on met5"
}

# Supply straps
set straps {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set count 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met5" && [$box getDX] == [$master getWidth]} {
          incr count
        }
      }
    }
  }
  if {!$count} {
    fail "$net has no met5 strap across the abstract"
  }
  lappend straps "$count $net"
}
puts "FIGURE met5_straps [join $straps {, }]"
finish
