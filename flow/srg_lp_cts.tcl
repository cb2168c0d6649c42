# Low-power stepping, after the tree: revision C's pin cell ahead of each port gate, then revision A's hook from the
# read clocks on

source [file join [file dirname [info script]] read_skew.tcl]

set ::clock_tree_built 1
source $::env(SRG_FLOW_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(LAYOUT_RC_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder has balanced each port gate's clock pin with the port's read registers. Each gate now gets
# its own cell ahead of it, from the tree net, which sets the macro pin a little behind them. The gate stays
# beside the pin and the cell stands beside the gate, on the side away from the macro.
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  regexp {u_level([0-9]).*u_mem_([ab])} [$macro getName] -> level half
  foreach port {0 1} {
    set key $level$half$port
    set iterm [$macro findITerm clk$port]
    set gate ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set gate [$term getInst]
      }
    }
    set gate_clock [$gate findITerm CLK]
    set tree_net [$gate_clock getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] clk_macro_$key]
    $buffer setLocation {*}[beside_pin $macro $iterm 16.0]
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block clk_macro_${key}_net]
    $gate_net setSigType CLOCK
    $gate_clock disconnect
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $gate_net
    $gate_clock connect $gate_net
    $buffer setDoNotTouch 1
    $gate setDoNotTouch 1
    $gate_net setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] cts_finish.tcl]
