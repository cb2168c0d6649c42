# Low-power stepping, before the tree: the clock gates to their places, then revision A's hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Phase gates
# Each gate of a step stands at the centre of the registers that it clocks, so that the tree builder grows an
# even branch below it.
set moved 0
foreach gate [$block getInsts] {
  if {![regexp {(^|\.)u_level[0-9]\.u_(op|step|hit)_gate\.} [$gate getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "Phase gate [$gate getName] clocks no register."
  }
  $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $gate setPlacementStatus PLACED
  incr moved
}
utl::info FLW 942 "$moved phase gates at the centre of their registers."

# Port gates
# Each macro clock pin is driven by its own gate, which stands beside the pin where revision C's pin cell stood.
source [file join [file dirname [info script]] read_skew.tcl]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach port {0 1} {
    set iterm [$macro findITerm clk$port]
    set gate ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set gate [$term getInst]
      }
    }
    if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      utl::error FLW 943 "[$macro getName]/clk$port is not driven by a clock gate."
    }
    $gate setLocation {*}[beside_pin $macro $iterm 8.0]
    $gate setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 944 "$moved port gates beside their macro clock pins."

source [file join [file dirname [info script]] clock_trunk.tcl]
