# 100 MHz grade: each heap level's logic beside the macros that it addresses
#
# A level-L step compares the record from above with the children that level L+1's read registers hold, writes the
# winner into level L's macros and sends the next position to level L+1's macro addresses. Each of levels 5 to 9
# gets a region on the inner side between its own macros and the next level's, with level 5 beside the lower
# level-6 macro and level 9 beside its own column, and every cell that only that level's paths reach goes into it:
# the level's named registers and the logic in the fan-in of its registers and of the macro pins that it drives.
# Logic that several levels share stays free. Level 5, with its 2,016 node registers, gets twice the width. Other cells may share a region. Revision A's APB
# corner comes first.

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {int(60 * $dbu)}]

# Macro boxes by level and half (the flow sources this inside a procedure)
set ::box [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_level([0-9])[./].*u_mem_([ab])[./]u_macro$} [$inst getName] -> level half]} {
    dict set ::box $level$half [$inst getBBox]
  }
}
if {[dict size $::box] != 8} {
  utl::error FLW 851 "Expected the eight level memories, found [lsort [dict keys $::box]]."
}
proc x0 {key} { return [[dict get $::box $key] xMin] }
proc x1 {key} { return [[dict get $::box $key] xMax] }
proc y0 {key} { return [[dict get $::box $key] yMin] }
proc y1 {key} { return [[dict get $::box $key] yMax] }

# Inner edges of the U: east of the level-6 column, west of the level-9 column, south of the north row
set inner_x0 [expr {max([x1 6a], [x1 6b]) + $channel}]
set inner_x1 [expr {min([x0 9a], [x0 9b]) - $channel}]
set inner_y1 [expr {min([y0 7a], [y0 8b]) - $channel}]
set column_middle [expr {([y0 6a] + [y1 6b]) / 2}]
set depth [expr {int(400 * $dbu)}]
set regions [dict create \
  5 [list $inner_x0 [y0 6b] [expr {$inner_x0 + 2 * $depth}] $column_middle] \
  6 [list $inner_x0 $column_middle [expr {$inner_x0 + $depth}] $inner_y1] \
  7 [list [expr {$inner_x0 + $depth}] [expr {$inner_y1 - $depth}] [x0 8a] $inner_y1] \
  8 [list [x0 8a] [y0 9a] $inner_x1 $inner_y1] \
  9 [list [expr {$inner_x1 - $depth}] [y0 9b] $inner_x1 [y0 9a]]]

# Cells of each level: its registers, and the logic in the fan-in of its register inputs and of the macro pins
# that it drives (its own macros' write port, the next level's addresses), walked back net by net to registers,
# macros and ports
proc level_pattern {level} {
  return [expr {$level == 5 ? "^g_level5\[./\]u_level5\[./\]" : "^u_level$level\[./\]"}]
}

proc stops_walk {master} {
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc fanin_cells {iterms} {
  set found [dict create]
  set nets {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set visited [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set visited $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $found $inst] || [stops_walk [$inst getMaster]]} {
        continue
      }
      dict set found $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set owner [dict create]
foreach level [dict keys $regions] {
  set pattern [level_pattern $level]
  set ends {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp $pattern $name] && [$master isSequential]} {
      dict set owner $inst $level
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
          lappend ends $iterm
        }
      }
    }
    if {[$master isBlock] && [regexp {u_level([0-9])[./]} $name -> macro_level]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {($macro_level == $level && [regexp {^(din0|addr0|csb0|web0)} $pin])
            || ($macro_level == $level + 1 && [regexp {^(addr|csb)} $pin])} {
          lappend ends $iterm
        }
      }
    }
  }
  foreach inst [fanin_cells $ends] {
    if {[dict exists $owner $inst] && [dict get $owner $inst] != $level} {
      dict set owner $inst shared
    } else {
      dict set owner $inst $level
    }
  }
}

foreach level [dict keys $regions] {
  lassign [dict get $regions $level] rx0 ry0 rx1 ry1
  set region [odb::dbRegion_create $block level$level]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $rx0 $ry0 $rx1 $ry1
  set group [odb::dbGroup_create $region level$level]
  dict set level_groups $level $group
  dict set level_members $level 0
}
dict for {inst level} $owner {
  if {$level ne "shared"} {
    [dict get $level_groups $level] addInst $inst
    dict incr level_members $level
  }
}
foreach level [dict keys $regions] {
  lassign [dict get $regions $level] rx0 ry0 rx1 ry1
  utl::info FLW 852 [format "level %d region (%.0f %.0f) to (%.0f %.0f) um holds %d cells" $level \
    [expr {$rx0 / double($dbu)}] [expr {$ry0 / double($dbu)}] [expr {$rx1 / double($dbu)}] \
    [expr {$ry1 / double($dbu)}] [dict get $level_members $level]]
}
