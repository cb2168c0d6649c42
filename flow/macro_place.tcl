# SRAM placement along the U of the level chain
#
# Level 6 stands on the west side, levels 7 and 8 along the north edge and level 9
# on the east side. Every macro edge carries pins, so every macro keeps a channel
# of at least 60 um with rows and taps on all four sides, the core edge included.
# Port 0 (write and left child) of each macro faces the logic that writes it: the
# north row looks south into the core, and each column pair looks into the wider
# channel between its two macros, at whose inner mouth that level's step sits.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edge_channel 60.0
set macro_channel 60.0
set pair_channel 100.0
# A layout may stand the level-6 column further off the west edge, to leave room for logic and wires there
set west_channel [expr {[info exists ::env(SRG_WEST_CHANNEL)] ? $::env(SRG_WEST_CHANNEL) : $edge_channel}]

# Orientation keeps the met4 supply bars upright, so the met5 straps cross them.
# Mirroring turns the port-0 address pins (west edge in R0) toward the pair's
# partner in the north row and toward the core in the columns.
set orientation {
  6a MY   6b R180
  7a MY   7b R0
  8a MY   8b R0
  9a R0   9b MX
}

# Macros by instance path
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_level([0-9])[./].*u_mem_([ab])[./]u_macro$} $name -> level half]} {
    utl::error FLW 801 "Macro $name is not a level memory of the floorplan."
  }
  dict set macros $level$half $inst
}
if {[lsort [dict keys $macros]] ne [lsort [dict keys $orientation]]} {
  utl::error FLW 802 "Floorplan expects level 6 to 9 memories, found: [lsort [dict keys $macros]]."
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Top edges 0.8 um above a multiple of 6.9 um route cleanly over the macro pins
proc top_on_grid {top} {
  return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

# Macro edges on the site grid, rounded away from the core edge
proc site_up {x} {
  set core_x [um [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$core_x + ceil(($x - $core_x) / 0.46 - 1e-6) * 0.46}]
}

proc site_down {x} {
  set core_x [um [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$core_x + floor(($x - $core_x) / 0.46 + 1e-6) * 0.46}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# North row, levels 7 and 8
lassign [macro_size [dict get $macros 7a]] row_width row_height
set row_top [top_on_grid [expr {$core_y1 - $edge_channel}]]
set row_y [expr {$row_top - $row_height}]
set x7a [site_up [expr {$core_x0 + $edge_channel}]]
set x7b [site_up [expr {$x7a + $row_width + $macro_channel}]]
set x8b [site_down [expr {$core_x1 - $edge_channel - $row_width}]]
set x8a [site_down [expr {$x8b - $macro_channel - $row_width}]]
if {$x8a - ($x7b + $row_width) < $macro_channel} {
  utl::error FLW 803 "Core is too narrow for the north row of four macros."
}

# West column, level 6
lassign [macro_size [dict get $macros 6a]] column_width column_height
set top6a [top_on_grid [expr {$row_y - $macro_channel}]]
set top6b [top_on_grid [expr {$top6a - $column_height - $pair_channel}]]
set x6 [site_up [expr {$core_x0 + $west_channel}]]

# East column, level 9
lassign [macro_size [dict get $macros 9a]] east_width east_height
set top9a [top_on_grid [expr {$row_y - $macro_channel}]]
set top9b [top_on_grid [expr {$top9a - $east_height - $pair_channel}]]
set x9 [site_down [expr {$core_x1 - $edge_channel - $east_width}]]

if {$top6b - $column_height < $core_y0 + $edge_channel || $top9b - $east_height < $core_y0 + $edge_channel} {
  utl::error FLW 804 "Core is too low for the macro columns."
}

set location [dict create \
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
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientation $key] -exact
  utl::info FLW 805 [format "level %s memory %s at (%.2f, %.2f) %s" \
    [string index $key 0] [string index $key 1] $x $y [dict get $orientation $key]]
}
