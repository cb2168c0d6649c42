# SRAM clock pins against their read registers
#
# Each macro clock pin must see the edge after the port's read registers, but no
# more than 0.2 ns after them, at every corner. The pin hangs behind a buffer of
# its own and the registers below theirs, and we try every pair of cells from the
# two lists below for these buffers. We keep the pair whose skews lie inside the
# window from -0.14 to -0.01 ns (registers first), and nearest its middle. The
# window sits high because the routed layout, extracted and timed as sign-off
# does, puts the pins 0.02 to 0.07 ns later against their registers at ss than
# the global routes do here.

set ::pin_cells {
  clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16
  clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2
  clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1 clkdlybuf4s50_2
}
set ::read_cells {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2}
# READ_CLOCK_EXTRA_CELLS adds cells to the read buffer's list, for a layout whose pin side is slower than a buffer.
if {[info exists ::env(READ_CLOCK_EXTRA_CELLS)]} {
  lappend ::read_cells {*}$::env(READ_CLOCK_EXTRA_CELLS)
}
set ::skew_low -0.14
set ::skew_high -0.01
# READ_CLOCK_SKEW_WINDOW ("LOW HIGH", ns) sets another window for a layout whose estimates stray further.
if {[info exists ::env(READ_CLOCK_SKEW_WINDOW)]} {
  lassign $::env(READ_CLOCK_SKEW_WINDOW) ::skew_low ::skew_high
}
# READ_CLOCK_MAX_SLEW (ns, the largest over the corners loaded) bounds the transition on the nets of both buffers,
# for a layout whose weaker cells would break the clock transition limit, and READ_BRANCH_MAX_SLEW that on the read
# buffer's net alone, which may drive the register clock pins directly; a pair over either counts as far outside
# the window.
set ::read_clock_max_slew [expr {[info exists ::env(READ_CLOCK_MAX_SLEW)] ? $::env(READ_CLOCK_MAX_SLEW) : ""}]
set ::read_branch_max_slew [expr {[info exists ::env(READ_BRANCH_MAX_SLEW)] ? $::env(READ_BRANCH_MAX_SLEW) : ""}]
# READ_CLOCK_MAX_INSERTION (ns) bounds the late arrival at the macro pin and the registers in every corner loaded,
# for a stage that may choose the slowest cells; a pair over it counts as far outside the window too.
set ::read_clock_max_insertion [expr {[info exists ::env(READ_CLOCK_MAX_INSERTION)] ? $::env(READ_CLOCK_MAX_INSERTION) : ""}]

proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 921 "No rising clk edge reaches [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2.0}]
}

# Latest late arrival of the rising edge over some pins and every corner loaded
proc late_arrival {pins} {
  set latest 0.0
  foreach scene [sta::scenes] {
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene [$scene name] -digits 4 $pin}
      if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        set latest [expr {max($latest, $late)}]
      }
    }
  }
  return $latest
}

proc insertion_excess {registers macro_pin} {
  if {$::read_clock_max_insertion eq ""} {
    return 0.0
  }
  return [expr {max(0.0, [late_arrival [concat [list $macro_pin] $registers]] - $::read_clock_max_insertion)}]
}

# Register arrival less pin arrival, for the earliest and the latest register, at each corner
proc read_skews {registers macro_pin} {
  set skews {}
  foreach scene [sta::scenes] {
    set pin_time [rising_arrival $macro_pin [$scene name]]
    set times [lsort -real [lmap register $registers {rising_arrival $register [$scene name]}]]
    lappend skews [expr {[lindex $times 0] - $pin_time}] [expr {[lindex $times end] - $pin_time}]
  }
  return $skews
}

# Distance outside the window first, then from its middle
proc skew_cost {skews} {
  set middle [expr {($::skew_low + $::skew_high) / 2.0}]
  set outside 0.0
  set spread 0.0
  foreach skew $skews {
    set outside [expr {max($outside, $::skew_low - $skew, $skew - $::skew_high)}]
    set spread [expr {max($spread, abs($skew - $middle))}]
  }
  return [expr {100.0 * $outside + $spread}]
}

proc swap_cell {inst cell} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  $inst setDoNotTouch 1
}

# Largest transition on the net that a buffer drives
proc driven_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  return $slew
}

proc slew_excess {pin_buffer read_buffer} {
  set excess 0.0
  if {$::read_clock_max_slew ne ""} {
    foreach inst [list $pin_buffer $read_buffer] {
      set excess [expr {max($excess, [driven_slew $inst] - $::read_clock_max_slew)}]
    }
  }
  if {$::read_branch_max_slew ne ""} {
    set excess [expr {max($excess, [driven_slew $read_buffer] - $::read_branch_max_slew)}]
  }
  return $excess
}

# Best pair of cells for one port, kept in the design; returns {cost pin_cell read_cell skews}
proc align_read_port {key macro_pin} {
  set block [ord::get_db_block]
  set pin_buffer [$block findInst clk_macro_$key]
  set read_buffer [$block findInst clk_read_$key]
  set registers [get_fanout -from [get_nets clk_read_${key}_net] -endpoints_only]
  set best {}
  foreach read_cell $::read_cells {
    swap_cell $read_buffer $read_cell
    foreach pin_cell $::pin_cells {
      swap_cell $pin_buffer $pin_cell
      set skews [read_skews $registers $macro_pin]
      set cost [expr {[skew_cost $skews] + 1000.0 * [slew_excess $pin_buffer $read_buffer]
        + 1000.0 * [insertion_excess $registers $macro_pin]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $pin_cell $read_cell $skews]
      }
    }
  }
  lassign $best cost pin_cell read_cell skews
  swap_cell $pin_buffer $pin_cell
  swap_cell $read_buffer $read_cell

  set text [join [lmap skew $skews {format %+.3f $skew}] " "]
  set choice "[get_full_name $macro_pin] behind $pin_cell, registers behind $read_cell"
  set excess [slew_excess $pin_buffer $read_buffer]
  if {$excess > 0.0} {
    utl::warn FLW 924 "$choice: a buffer's net is [format %.3f $excess] ns over its transition bound."
  }
  if {$cost >= 1.0} {
    utl::warn FLW 922 "$choice: read register skews $text ns leave the window."
  } else {
    utl::info FLW 923 "$choice: read register skews $text ns."
  }
  return $best
}

# Every port of every macro
proc align_read_clocks {} {
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    regexp {u_level([0-9]).*u_mem_([ab])} [$macro getName] -> level half
    foreach port {0 1} {
      align_read_port $level$half$port [get_pins [$macro getName]/clk$port]
    }
  }
}

# A point just outside the macro edge that carries a pin, in database units
proc beside_pin {macro iterm distance} {
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  set offset [expr {round($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edges [list \
    [list [expr {abs($x - [$box xMin])}] [expr {$x - $offset}] $y] \
    [list [expr {abs($x - [$box xMax])}] [expr {$x + $offset}] $y] \
    [list [expr {abs($y - [$box yMin])}] $x [expr {$y - $offset}]] \
    [list [expr {abs($y - [$box yMax])}] $x [expr {$y + $offset}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}
