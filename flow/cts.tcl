# After the tree: SRAM clock pins and input buffers, then timing repair against the built tree

source [file join [file dirname [info script]] read_skew.tcl]

set ::clock_tree_built 1
source $::env(SRG_FLOW_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(LAYOUT_RC_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder has balanced each macro clock pin with its read registers. Each pin now gets its own buffer
# just outside the macro, which sets it a little behind them.
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  regexp {u_level([0-9]).*u_mem_([ab])} [$macro getName] -> level half
  foreach port {0 1} {
    set key $level$half$port
    set iterm [$macro findITerm clk$port]
    set tree_net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] clk_macro_$key]
    $buffer setLocation {*}[beside_pin $macro $iterm 8.0]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clk_macro_${key}_net]
    $pin_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
  }
}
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
