# Pin order of the final layout, edge by edge
#   PIN_ORDER comes from the environment, with that of final_layout.tcl; run from the project root.

source [file join [file dirname [info script]] final_layout.tcl]

read_layout
set block [ord::get_db_block]
set die [$block getDieArea]

# Signal pins by edge
set edges {south {} east {} north {} west {}}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } else {
        fail "$name has a shape inside the die"
        continue
      }
      dict lappend edges $edge [list $along $name [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}

set out [open $::env(PIN_ORDER) w]
puts $out "# Signal pins of srg, from the final DEF"
puts $out "# South and north edges in rising x, east and west edges in rising y. Centres in um from the die's"
puts $out "# lower-left corner. The supplies are the met5 straps of the abstract LEF."
puts $out [format "# die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $out [format "# %-6s %5s  %-5s %10s %10s  %s" edge index layer x y pin]
set total 0
dict for {edge pins} $edges {
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin along name layer x y
    puts $out [format "  %-6s %5d  %-5s %10.3f %10.3f  %s" $edge $index $layer $x $y $name]
    incr index
    incr total
  }
}
close $out
puts "pin_order: $total pins in $::env(PIN_ORDER)"
finish
