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

source [file join [file dirname [info script]] cts_finish.tcl]
