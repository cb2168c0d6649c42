# 100 MHz grade: SRAM read registers on the core side of their macros
#
# A port's read registers hang below one clock buffer of their own, which holds them to one arrival inside the read
# race window (read_clock.tcl and read_skew.tcl), so they must lie together. In the grade's first layout the placer
# split level 8's port-1 registers of macro B into two groups 500 um apart, above and below the north row, and that
# branch broke the clock transition and insertion limits. Each level's read registers, found as the registers that
# the macros' read data reach, go into a band 100 um deep on the core side of its macros, beyond the 60 um pin
# channel: east of the level-6 column, below the north row for levels 7 and 8, and west of the level-9 column.
# The bands guide global placement only: srg_100m_placed.tcl takes them out again, so that detailed placement,
# the pin buffers and repair may use them. Revision A's APB corner comes first and stays. With five flop levels,
# level 5's column stands inside level 6's, its band lies east of it, and the north band reaches over both columns.

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {int(60 * $dbu)}]
set depth [expr {int(100 * $dbu)}]

# Macro boxes of each side of the U (the flow sources this inside a procedure)
set ::side_box [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_level([0-9])[./]} [$inst getName] -> level]} {
    continue
  }
  set side [expr {$level == 5 ? "inner" : ($level == 6 ? "west" : ($level == 9 ? "east" : "north"))}]
  set box [$inst getBBox]
  if {[dict exists $::side_box $side]} {
    lassign [dict get $::side_box $side] x0 y0 x1 y1
    dict set ::side_box $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set ::side_box $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set inner_column [dict exists $::side_box inner]
if {[lsort [dict keys $::side_box]] ni {{east north west} {east inner north west}}} {
  utl::error FLW 861 "Expected SRAM levels 6 to 9 on three sides, found [lsort [dict keys $::side_box]]."
}
lassign [dict get $::side_box west] west_x0 west_y0 west_x1 west_y1
lassign [dict get $::side_box north] north_x0 north_y0 north_x1 north_y1
lassign [dict get $::side_box east] east_x0 east_y0 east_x1 east_y1

# Three bands that do not overlap: below the north row between the two columns' channels, and beside the columns
# below it
set north_top [expr {$north_y0 - $channel}]
set north_bottom [expr {$north_top - $depth}]
set read_boxes [dict create \
  north [list [expr {$west_x1 + $channel}] $north_bottom [expr {$east_x0 - $channel}] $north_top] \
  west [list [expr {$west_x1 + $channel}] $west_y0 [expr {$west_x1 + $channel + $depth}] $north_bottom] \
  east [list [expr {$east_x0 - $channel - $depth}] $east_y0 [expr {$east_x0 - $channel}] $north_bottom]]
if {$inner_column} {
  lassign [dict get $::side_box inner] inner_x0 inner_y0 inner_x1 inner_y1
  set core [$block getCoreArea]
  dict set read_boxes north [list [expr {[$core xMin] + $channel}] $north_bottom [expr {$east_x0 - $channel}] $north_top]
  dict set read_boxes west [list [expr {$west_x1 + $channel}] $west_y0 $inner_x0 $north_bottom]
  dict set read_boxes inner [list [expr {$inner_x1 + $channel}] $inner_y0 [expr {$inner_x1 + $channel + $depth}] \
    $north_bottom]
}

# Read registers: the registers that each macro's read data reach through combinational cells
proc read_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set visited [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

dict for {side box} $read_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block read_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  dict set read_groups $side [odb::dbGroup_create $region read_$side]
  dict set read_counts $side 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_level([0-9])[./]} [$inst getName] -> level]} {
    continue
  }
  set side [expr {$level == 5 ? "inner" : ($level == 6 ? "west" : ($level == 9 ? "east" : "north"))}]
  foreach register [read_registers $inst] {
    if {[$register getGroup] eq "NULL"} {
      [dict get $read_groups $side] addInst $register
      dict incr read_counts $side
    }
  }
}
dict for {side box} $read_boxes {
  lassign $box x0 y0 x1 y1
  utl::info FLW 862 [format "read registers of the %s macros: region (%.0f %.0f) to (%.0f %.0f) um holds %d" $side \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [dict get $read_counts $side]]
}
