# Pin sides
#
# Both streams on the south edge, input west and output east of the clock and
# reset pins in the middle. APB, interrupt, test and scan pins on the south half
# of the west edge, next to the APB block in the south-west corner.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set corner 20.0
set centre_gap 30.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Input stream
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" \
  [expr {$die_x0 + $corner}] [expr {$middle - $centre_gap}]] \
  -pin_names [port_names {s_axis_*}]

# Clock and reset
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" \
  [expr {$middle - $centre_gap / 2}] [expr {$middle + $centre_gap / 2}]] \
  -pin_names [port_names {clk rst_n}]

# Output stream
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" \
  [expr {$middle + $centre_gap}] [expr {$die_x1 - $corner}]] \
  -pin_names [port_names {m_axis_*}]

# APB, interrupt and test
set_io_pin_constraint -region [format "left:%.2f-%.2f" \
  [expr {$die_y0 + $corner}] [expr {($die_y0 + $die_y1) / 2.0}]] \
  -pin_names [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq test_mode scan_*}]
