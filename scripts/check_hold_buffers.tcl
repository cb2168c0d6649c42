# Area of the hold buffers against the cell area
#
# Timing repair names each buffer that it adds for hold hold<N>. Cell area
# leaves out macros, fill, decap and tap cells.
#   openroad -exit scripts/check_hold_buffers.tcl, with the environment of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

set limit 8.0
read_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

if {$cell_area <= 0} {
  fail "no standard cells found"
  finish
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_buffer_area_pct %.3f (%d buffers, %.1f of %.1f um2)" $share $hold_count $hold_area $cell_area]
if {$share < $limit} {
  pass [format "hold buffers %.2f%% of cell area (limit %.0f%%)" $share $limit]
} else {
  fail [format "hold buffers %.2f%% of cell area, not under %.0f%%" $share $limit]
}
finish
