# After the tree, once every SRAM clock pin has its cell: read clocks, SRAM input buffers and timing repair

estimate_parasitics -placement
align_read_clocks

# SRAM input pins
# Every macro input but the clocks has a buffer of its own beside the pin, which holds the pin's transition
# under 0.2 ns at ss, since the macros' Liberty asks 0.04 ns and OpenSTA takes no limit on an instance pin.
# Where repair has taken such a buffer out, or the pin shares its net, a new one goes in. Pins tied to a
# constant need none.
set pin_buffer_reach 40.0
set added 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set buffered [regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]
    if {[llength [$net getITerms]] == 2 && $buffered && $reach <= $pin_buffer_reach} {
      [$driver getInst] setDoNotTouch 1
      continue
    }
    lassign [beside_pin $macro $iterm 4.0] x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 \
      -load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_pin -net_name sram_pin_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr added
  }
}
utl::info FLW 925 "$added SRAM input pins got a buffer of their own."
estimate_parasitics -placement

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
