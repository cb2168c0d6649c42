# Core clock trunk
#
# From the clk pin at the south centre a spine runs north to the hub, from which
# an H-tree of two levels branches to four taps, one for each quarter of the
# core. A tap sits at the centre of its quarter's sinks, and every branch point
# midway between its two children, so the two arms of each branch have the same
# wire and the same stages. The stages are clkinv_16, which take half the time
# of clkbuf_16 at ss, and the root is a buffer where that keeps the count of
# inversions even. The tree builder then grows the leaves below each tap, each
# clock gate and each SRAM read branch, and balances them all against each other
# with the trunk held as it is.

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] read_clock.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates
# Each node register's gate drives its 62 flops, which the kit's smallest gate
# does only through two more levels of buffers.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

set ::trunk_inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set ::trunk_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::macro_clearance 6.0
set spine_step 1000.0
# One level gave the tree builder too far to reach below each tap, and three or
# more left taps so unequal in load that it could not balance them.
set tree_depth 2

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A point inside a macro moves to the nearest channel beside it
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $::macro_clearance}]
    set y0 [expr {[um [$box yMin]] - $::macro_clearance}]
    set x1 [expr {[um [$box xMax]] + $::macro_clearance}]
    set y1 [expr {[um [$box yMax]] + $::macro_clearance}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc add_stage {name master x y input} {
  set block [ord::get_db_block]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::trunk_cells $inst
  return $output
}

# Sinks on the clock port's net: register and gate clock pins, macro clock pins
# and the SRAM read leaves
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Leaf regions of the H-tree: splits alternate across x and y, x first
set regions [list [list {} $core_x0 $core_y0 $core_x1 $core_y1]]
for {set level 0} {$level < $tree_depth} {incr level} {
  set next {}
  foreach region $regions {
    lassign $region path x0 y0 x1 y1
    if {$level % 2 == 0} {
      set middle [expr {($x0 + $x1) / 2.0}]
      lappend next [list [concat $path 0] $x0 $y0 $middle $y1] [list [concat $path 1] $middle $y0 $x1 $y1]
    } else {
      set middle [expr {($y0 + $y1) / 2.0}]
      lappend next [list [concat $path 0] $x0 $y0 $x1 $middle] [list [concat $path 1] $x0 $middle $x1 $y1]
    }
  }
  set regions $next
}

set ::region_sinks [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  foreach region $regions {
    lassign $region path x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      dict lappend ::region_sinks [join $path ""] $iterm
      break
    }
  }
}

# Places from the taps up
proc place_node {path x0 y0 x1 y1 level depth} {
  set key [join $path ""]
  if {$level == $depth} {
    if {![dict exists $::region_sinks $key]} {
      return {}
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks [dict get $::region_sinks $key]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + [um $x]}]
      set sum_y [expr {$sum_y + [um $y]}]
    }
    return [clear_of_macros [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  }
  if {$level % 2 == 0} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set first [place_node [concat $path 0] $x0 $y0 $middle $y1 [expr {$level + 1}] $depth]
    set second [place_node [concat $path 1] $middle $y0 $x1 $y1 [expr {$level + 1}] $depth]
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set first [place_node [concat $path 0] $x0 $y0 $x1 $middle [expr {$level + 1}] $depth]
    set second [place_node [concat $path 1] $x0 $middle $x1 $y1 [expr {$level + 1}] $depth]
  }
  dict set ::children $key [list $first $second]
  if {$first eq "" || $second eq ""} {
    return [concat $first $second]
  }
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [clear_of_macros [expr {($first_x + $second_x) / 2.0}] [expr {($first_y + $second_y) / 2.0}]]
}

# Cells from the hub down
proc grow {path location level depth input} {
  set key [join $path ""]
  lassign $location x y
  if {$level == $depth} {
    set net [add_stage clk_tap_$key $::trunk_inverter $x $y $input]
    foreach iterm [dict get $::region_sinks $key] {
      $iterm disconnect
      $iterm connect $net
    }
    incr ::tap_count
    return
  }
  set name [expr {$level == 0 ? "clk_hub" : "clk_branch_$key"}]
  set net [add_stage $name $::trunk_inverter $x $y $input]
  foreach child {0 1} {
    set place [lindex [dict get $::children $key] $child]
    if {$place ne ""} {
      grow [concat $path $child] $place [expr {$level + 1}] $depth $net
    }
  }
}

set ::children [dict create]
lassign [place_node {} $core_x0 $core_y0 $core_x1 $core_y1 0 $tree_depth] hub_x hub_y

# Root at the pin and the spine to the hub
set spine_stages [expr {max(0, int(ceil(($hub_y - $core_y0) / $spine_step)) - 1)}]
set inversions [expr {$spine_stages + $tree_depth + 1}]
set root_master [expr {$inversions % 2 ? $::trunk_inverter : $::trunk_buffer}]
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set ::trunk_cells {}
set net [add_stage clk_root $root_master $pin_x [expr {$core_y0 + 2.0}] $port_net]
for {set stage 1} {$stage <= $spine_stages} {incr stage} {
  set fraction [expr {double($stage) / ($spine_stages + 1)}]
  set x [expr {$pin_x + ($hub_x - $pin_x) * $fraction}]
  set y [expr {$core_y0 + ($hub_y - $core_y0) * $fraction}]
  set net [add_stage clk_spine_$stage $::trunk_inverter $x $y $net]
}

set ::tap_count 0
grow {} [list $hub_x $hub_y] 0 $tree_depth $net
utl::info FLW 901 "Clock trunk: [llength $::trunk_cells] stages, $::tap_count taps for [llength $sinks] sinks."

# The tree builder keeps the trunk and the read buffers, and grows below the taps
# and the read buffers
foreach inst [concat $::trunk_cells $::fixed_clock_cells] {
  $inst setDoNotTouch 1
  set output [$block findNet [$inst getName]_net]
  if {![regexp {^clk_(tap|read)_} [$output getName]]} {
    $output setDoNotTouch 1
  }
}
