# SRAM read registers on clock branches of their own
#
# Read data leaves a macro after the falling edge and drops after the next rising
# edge, at which its read register captures it. The timer does not see that race,
# so each port's read registers hang below one buffer of their own, which the tree
# builder keeps while it balances the registers below it to one arrival. The hook
# after the tree then sets the macro's clock pin a little behind them.

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_net [[$block findBTerm clk] getNet]

set read_ports 0
set ::fixed_clock_cells {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_level([0-9]).*u_mem_([ab])} [$macro getName] -> level half]} {
    utl::error FLW 911 "Macro [$macro getName] belongs to no SRAM level."
  }
  foreach port {0 1} {
    set registers {}
    foreach end [get_fanout -from [get_pins [$macro getName]/dout$port*] -endpoints_only] {
      set register [$block findInst [get_full_name [$end instance]]]
      set clock [$register findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] ne $clock_net} {
        utl::error FLW 912 "Read register [$register getName] of [$macro getName] is not clocked straight from clk."
      }
      dict set registers [$register getName] $clock
    }
    if {[dict size $registers] == 0} {
      utl::error FLW 913 "Port $port of [$macro getName] feeds no register."
    }

    set sum_x 0.0
    set sum_y 0.0
    dict for {name clock} $registers {
      lassign [$clock getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [dict size $registers])}]
    set y [expr {round($sum_y / [dict size $registers])}]

    set key $level$half$port
    set leaf [odb::dbInst_create $block $leaf_master clk_read_$key]
    set leaf_net [odb::dbNet_create $block clk_read_${key}_net]
    $leaf_net setSigType CLOCK
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $clock_net
    [$leaf findITerm X] connect $leaf_net
    dict for {name clock} $registers {
      $clock disconnect
      $clock connect $leaf_net
    }
    lappend ::fixed_clock_cells $leaf
    incr read_ports
  }
}
utl::info FLW 914 "$read_ports macro ports have their read registers on branches of their own."
