# Five flop levels derivative: ten SRAMs along the U of the level chain
#
# Level 6 keeps revision A's place as the outer west column and level 5 stands beside it as an inner column, with
# level 6's step in the channel between them. Level 5's step sits in the gap between its two macros, through which,
# with the channel above both columns, every wire between the centre and the west side passes. Levels 7 and 8 run
# along the north edge and level 9 stands on the east side, as in revision A.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edge_channel 60.0
set macro_channel 60.0
set pair_channel 100.0
set step_channel [expr {[info exists ::env(SRG_STEP_CHANNEL)] ? $::env(SRG_STEP_CHANNEL) : 150.0}]
set level5_gap [expr {[info exists ::env(SRG_LEVEL5_GAP)] ? $::env(SRG_LEVEL5_GAP) : 250.0}]
set west_top_channel [expr {[info exists ::env(SRG_WEST_TOP_CHANNEL)] ? $::env(SRG_WEST_TOP_CHANNEL) : 100.0}]

# Port 0 (writes and the left child) has its address pins on the west face in R0 and its data on the bottom edge.
# Both west columns turn port 0 east, toward level 6's step in the channel and toward the centre, with its data
# into the pair's own gap.
set orientation {
  5a MY   5b R180
  6a MY   6b R180
  7a MY   7b R0
  8a MY   8b R0
  9a R0   9b MX
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_level([0-9])[./].*u_mem_([ab])[./]u_macro$} [$inst getName] -> level half]} {
    utl::error FLW 811 "Macro [$inst getName] is not a level memory of the floorplan."
  }
  dict set macros $level$half $inst
}
if {[lsort [dict keys $macros]] ne [lsort [dict keys $orientation]]} {
  utl::error FLW 812 "Floorplan expects level 5 to 9 memories, found: [lsort [dict keys $macros]]."
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc footprint {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Top edges 0.8 um above a multiple of 6.9 um route cleanly over the macro pins
proc grid_top {top} {
  return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

# Left edges on the site grid, rounded away from the nearer core edge
proc on_sites {x direction} {
  set core_x [to_um [[[ord::get_db_block] getCoreArea] xMin]]
  set sites [expr {($x - $core_x) / 0.46}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$core_x + $sites * 0.46}]
}

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]

# North row
lassign [footprint [dict get $macros 7a]] row_width row_height
set row_y [expr {[grid_top [expr {$core_y1 - $edge_channel}]] - $row_height}]
set x7a [on_sites [expr {$core_x0 + $edge_channel}] up]
set x7b [on_sites [expr {$x7a + $row_width + $macro_channel}] up]
set x8b [on_sites [expr {$core_x1 - $edge_channel - $row_width}] down]
set x8a [on_sites [expr {$x8b - $macro_channel - $row_width}] down]
if {$x8a - ($x7b + $row_width) < $macro_channel} {
  utl::error FLW 813 "Core is too narrow for the north row of four macros."
}

# West columns: level 6 at the edge, level 5 past the step channel
lassign [footprint [dict get $macros 6a]] column_width column_height
set x6 [on_sites [expr {$core_x0 + $edge_channel}] up]
set x5 [on_sites [expr {$x6 + $column_width + $step_channel}] up]
set top6a [grid_top [expr {$row_y - $west_top_channel}]]
set top6b [grid_top [expr {$top6a - $column_height - $pair_channel}]]
set top5a $top6a
set top5b [grid_top [expr {$top5a - $column_height - $level5_gap}]]

# East column
lassign [footprint [dict get $macros 9a]] east_width east_height
set x9 [on_sites [expr {$core_x1 - $edge_channel - $east_width}] down]
set top9a [grid_top [expr {$row_y - $macro_channel}]]
set top9b [grid_top [expr {$top9a - $east_height - $pair_channel}]]

set lowest [expr {min($top6b - $column_height, $top5b - $column_height, $top9b - $east_height)}]
if {$lowest < $core_y0 + $edge_channel} {
  utl::error FLW 814 "Core is too low for the macro columns."
}
if {$x9 - ($x5 + $column_width) < 2 * $macro_channel} {
  utl::error FLW 815 "Core is too narrow for the west columns and level 9."
}

set location [dict create \
  5a [list $x5 [expr {$top5a - $column_height}]] \
  5b [list $x5 [expr {$top5b - $column_height}]] \
  6a [list $x6 [expr {$top6a - $column_height}]] \
  6b [list $x6 [expr {$top6b - $column_height}]] \
  7a [list $x7a $row_y] \
  7b [list $x7b $row_y] \
  8a [list $x8a $row_y] \
  8b [list $x8b $row_y] \
  9a [list $x9 [expr {$top9a - $east_height}]] \
  9b [list $x9 [expr {$top9b - $east_height}]]]

foreach key [lsort [dict keys $location]] {
  set inst [dict get $macros $key]
  lassign [dict get $location $key] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientation $key] -exact
  utl::info FLW 816 [format "level %s memory %s at (%.2f, %.2f) %s" \
    [string index $key 0] [string index $key 1] $x $y [dict get $orientation $key]]
}
utl::info FLW 817 [format "Centre between level 5 and level 9: %.1f um; under level 5: %.1f um." \
  [expr {$x9 - $x5 - $column_width}] [expr {$top5b - $column_height - $core_y0}]]
