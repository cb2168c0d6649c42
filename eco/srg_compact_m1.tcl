# Metal revision M1: the run index restarts with each stream, on the compact derivative's spare cells

# Libraries
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# The derivative as released, with its extracted parasitics
read_db $::env(START_ODB)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF_DIR)/srg_$corner.spef
}
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/global_route.tcl

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Lookups
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc is_scan_flop {inst} {
  return [regexp {__s[a-z]*df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc master_of {inst} {
  return [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The FIFO's valid registers, and pop and its complement behind the head register and m_axis_tready
set valid {}
for {set entry 0} {$entry < 4} {incr entry} {
  set register [find_inst "u_egress.entry_valid\\\[$entry\\\]\$_DFF_PN0_"]
  lappend valid [pin_net $register Q]
}
set valid_register [find_inst "u_egress.entry_valid\\\[0\\\]\$_DFF_PN0_"]
set ready_net NULL
foreach iterm [[[$block findBTerm m_axis_tready] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set ready_net [pin_net [$iterm getInst] X]
  }
}
set pop_bar NULL
foreach iterm [$ready_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^nand2_[0-9]+$} [master_of $inst]] && [lsearch [list [pin_net $inst A] [pin_net $inst B]] [lindex $valid 0]] >= 0} {
    set pop_bar [pin_net $inst Y]
  }
}
if {$pop_bar eq "NULL"} {
  fail "no nand of m_axis_tready and the head's valid register"
}
# pop is the nearest inversion of its complement, behind as few of the repair's buffers as there are
set pop NULL
set level [list $pop_bar]
while {$pop eq "NULL" && [llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(clk)?inv_[0-9]+$} [master_of $inst]]} {
        set pop [pin_net $inst Y]
        break
      } elseif {[regexp {^(clk)?buf_[0-9]+$} [master_of $inst]]} {
        lappend next [pin_net $inst X]
      }
    }
    if {$pop ne "NULL"} {
      break
    }
  }
  set level $next
}
if {$pop eq "NULL"} {
  fail "no inverter of pop's complement [$pop_bar getName]"
}
puts "pop [$pop getName], its complement [$pop_bar getName]"

# A buffered copy of pop, off the path from m_axis_tready to the run index counter: of the nets that carry pop through
# the repair's buffers and inverters below its complement, the one with the most loads that a buffer drives
proc pop_copies {net polarity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(clk)?buf_[0-9]+$} [master_of $inst]]} {
      set output [pin_net $inst X]
      if {$polarity} {
        lappend found $output
      }
      lappend found {*}[pop_copies $output $polarity]
    } elseif {[regexp {^(clk)?inv_[0-9]+$} [master_of $inst]]} {
      lappend found {*}[pop_copies [pin_net $inst Y] [expr {!$polarity}]]
    }
  }
  return $found
}
set pop_copy NULL
set most 0
foreach net [pop_copies $pop_bar 0] {
  set loads [llength [$net getITerms]]
  if {$loads > $most} {
    set most $loads
    set pop_copy $net
  }
}
if {$pop_copy eq "NULL"} {
  fail "pop has no buffered copy"
}
puts "copy of pop [$pop_copy getName], [expr {$most - 1}] loads"

# The head entry's valid after this cycle's pop, in complement: the input of the head valid register's next-state
# nand that the head's own valid register drives
set empty_after_pop NULL
set next_valid_cell [[driver_of [pin_net $valid_register D]] getInst]
foreach pin {A B} {
  set net [pin_net $next_valid_cell $pin]
  set cell [[driver_of $net] getInst]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [lindex $valid 0]} {
      set empty_after_pop $net
    }
  }
}
if {$empty_after_pop eq "NULL"} {
  fail "no complement of the head's valid after the pop at [$next_valid_cell getName]"
}
puts "empty after pop [$empty_after_pop getName]"

# The sequencer's clr, at the branch of its tree that runs down beside the egress: the net driven by a buffer of
# the true polarity whose loads come nearest the egress
set clr_root [pin_net [find_inst "u_sequencer._906233540836_"] Y]
proc clr_branches {net polarity} {
  set found [list $net $polarity]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(inv|buf|clkbuf)_[0-9]+$} [master_of $inst]]} {
      set flip [string match inv_* [master_of $inst]]
      lappend found {*}[clr_branches [pin_net $inst [expr {$flip ? "Y" : "X"}]] [expr {$polarity ^ $flip}]]
    }
  }
  return $found
}
set clr NULL
set nearest {}
foreach {net polarity} [clr_branches $clr_root 0] {
  if {$polarity} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set reach [distance [$iterm getInst] $valid_register]
      if {$nearest eq "" || $reach < $nearest} {
        set nearest $reach
        set clr $net
      }
    }
  }
}
puts "clr [$clr getName], [expr {$nearest / double($dbu)}] um from the head's valid register"

# The run index registers and the cells that compute their next state
set index_registers {}
set index_next {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [find_inst "u_egress.u_run_index.index\\\[$bit\\\]\$_DFFE_PN0P_"]
  lappend index_registers $register
  set net [pin_net $register D]
  lappend index_next $net
  set next_cell($bit) [[driver_of $net] getInst]
}
# The functions are the synthesis's; the drive strengths are the layout's repair's
foreach {bit expected} {0 o21a 1 a21oi 2 o21a 3 xnor2} {
  if {[regsub {_[0-9]+$} [master_of $next_cell($bit)] ""] ne $expected} {
    fail "index bit $bit is computed by [master_of $next_cell($bit)], not $expected"
  }
}

# Core reset, at the branch nearest each spare flip-flop taken
proc reset_net_near {inst} {
  set best {}
  foreach candidate [$::block getInsts] {
    if {![is_scan_flop $candidate] || ![regexp {^u_(egress|sequencer|root|level|ingress)} [$candidate getName]]} {
      continue
    }
    set iterm [$candidate findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set reach [distance $candidate $inst]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $net]
    }
  }
  return [lindex $best 1]
}

# Cell map
# Each spare kind drives only its reach at ss within 1.0 ns: o21ai_0 and a221oi_1 about 100 um, the other
# complex gates 180 to 200 um, nor2_1 230 um, nand2_1, a22o_1, inv_1 and a register's Q 400 um, buf_2 and inv_2
# twice that. Group 04, the nearest to the index registers, masks their next state with the restart, each bit
# behind a gate that reaches them, and bit 2, at the end of the counter's carry, behind a single gate. The counter's own gates reach no further than group 04, so bits 1 and 3 are
# decoded there again from its strong nets. Groups 03 and 11 hold the stream-end marks of entries 0 and 1, and of
# entries 2 and 3, each beside its own logic, and group 03 passes valid[2] and valid[3] up to group 11. Each row:
# function, group, kind, inputs by pin, and output net (a new net where it starts with +).
set bits {0 1 2 3}
set map {
  restart_bar  g04 a22oi_1 {A1 pop_copy A2 +end_0 B1 clr B2 empty_after_pop} +restart_bar
  restart      g04 o21ai_0 {A1 +restart_bar A2 +restart_bar B1 +restart_bar} +restart
  index_0      g04 a22o_1  {A1 x0 A2 +restart_bar B1 x0 B2 +restart_bar} +index_next_0
  carry_1      g04 a21oi_1 {A1 x1.A1 A2 x1.A1 B1 x1.A1}                  +carry_1
  index_1_bar  g04 a221oi_1 {A1 index1 A2 +carry_1 B1 x1.A2 B2 x1.A1 C1 +restart} +index_1_near
  index_1      g04 buf_2   {A +index_1_near}                             +index_next_1
  index_2_bar  g04 nand2_1 {A x2 B +restart_bar}                         +index_next_2_bar
  index_2      g04 inv_2   {A +index_next_2_bar}                         +index_next_2
  index_3_bar  g04 nor2_1  {A index3 B index3}                           +index_3_bar
  carry_3_bar  g04 o22ai_1 {A1 +restart A2 x3.B B1 +restart_bar B2 +index_3_bar} +carry_3_bar
  step_3       g04 xor2_1  {A +index_3_bar B +carry_3_bar}               +index_next_3_bar
  index_3      g04 inv_1   {A +index_next_3_bar}                         +index_next_3
  empty_1      g03 nor2_1  {A +clr_bar_11 B v1}                          +empty_1
  set_0_bar    g03 nand2_1 {A v0 B +empty_1}                             +set_0_bar
  set_0        g03 o21ai_0 {A1 +set_0_bar A2 +set_0_bar B1 +set_0_bar}   +set_0
  held_0_bar   g03 a21oi_1 {A1 +set_0 A2 +set_0 B1 +end_0}               +held_0_bar
  valid_2_bar  g03 inv_1   {A v2}                                        +valid_2_bar
  full_1       g03 a221oi_1 {A1 +clr_bar_11 A2 +clr_bar_11 B1 +empty_1 B2 +empty_1 C1 +empty_1} +full_1
  held_1_bar   g03 a22oi_1 {A1 +full_1 A2 +valid_2_bar B1 +end_1 B2 +end_1} +held_1_bar
  held_1       g03 inv_2   {A +held_1_bar}                               +held_1
  end_next_0   g03 o22ai_1 {A1 +pop_bar_11 A2 +held_1_bar B1 pop_copy B2 +held_0_bar} +end_next_0
  end_next_1   g03 a22o_1  {A1 pop_copy A2 +held_2 B1 +pop_bar_11 B2 +held_1}      +end_next_1
  valid_3      g03 buf_2   {A v3}                                        +valid_3
  end_0        g03 sdfrtp_1 {D +end_next_0}                              +end_0
  end_1        g03 sdfrtp_1 {D +end_next_1}                              +end_1
  clr_bar_11   g11 inv_2   {A clr}                                       +clr_bar_11
  pop_bar_11   g11 inv_1   {A pop_copy}                                       +pop_bar_11
  last_2       g11 a221oi_1 {A1 +clr_bar_11 A2 +clr_bar_11 B1 +valid_3 B2 +valid_3 C1 +valid_2_bar} +last_2
  held_2_bar   g11 o22ai_1 {A1 +end_2 A2 +last_2 B1 +end_2 B2 +last_2}   +held_2_bar
  held_2       g11 a22o_1  {A1 +end_2 A2 +end_2 B1 +last_2 B2 +last_2}   +held_2
  held_3_bar   g11 a21oi_1 {A1 +valid_3 A2 clr B1 +end_3}                +held_3_bar
  end_next_2   g11 a22oi_1 {A1 pop_copy A2 +held_3_bar B1 +pop_bar_11 B2 +held_2_bar} +end_next_2
  end_next_3   g11 nor2_1  {A pop_copy B +held_3_bar}                         +end_next_3
  end_2        g11 sdfrtp_1 {D +end_next_2}                              +end_2
  end_3        g11 sdfrtp_1 {D +end_next_3}                              +end_3
}

# Spares by name: the first free one of each kind in its group
set taken {}
set flops_taken [dict create]
set cells [dict create]
foreach {function group kind inputs output} $map {
  set serial 0
  while {[lsearch -exact $taken "spare_${group}_${kind}_$serial"] >= 0} {
    incr serial
  }
  set name "spare_${group}_${kind}_$serial"
  set inst [find_inst $name]
  if {[master_of $inst] ne $kind} {
    fail "$name is a [master_of $inst]"
  }
  lappend taken $name
  dict set cells $function $inst
  # The flow holds every spare and tie net as dont_touch; a taken cell is an ordinary one from here on
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
}

# Nets by role
proc role_net {role} {
  global valid pop pop_bar clr next_cell block
  if {[string index $role 0] eq "+"} {
    set name "m1_[string range $role 1 end]"
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  switch -regexp -matchvar match -- $role {
    {^v([0-3])$} { return [lindex $valid [lindex $match 1]] }
    {^x([0-3])$} { return [lindex $::index_next [lindex $match 1]] }
    {^x([0-3])\.(\w+)$} { return [pin_net $next_cell([lindex $match 1]) [lindex $match 2]] }
    {^pop$} { return $pop }
    {^pop_bar$} { return $pop_bar }
    {^pop_copy$} { return $::pop_copy }
    {^clr$} { return $clr }
    {^index([0-3])$} { return [pin_net [lindex $::index_registers [lindex $match 1]] Q] }
    {^empty_after_pop$} { return $::empty_after_pop }
  }
  fail "unknown net $role"
}

# The derivative's cells, places and wiring, against which the change is counted
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wiring [dict create]
foreach net [$block getNets] {
  dict set start_wiring [$net getName] [wiring $net]
}

global_route -start_incremental

# Inputs leave the spares' ties, outputs drive their new nets
set tie_nets {}
foreach {function group kind inputs output} $map {
  set inst [dict get $cells $function]
  foreach {pin role} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_* [$old getName]]} {
        fail "[$inst getName]/$pin is on [$old getName], not on its tie"
      }
      if {$old ni $tie_nets} {
        lappend tie_nets $old
      }
      $iterm disconnect
    }
    $iterm connect [role_net $role]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        fail "[$iterm getName] is not open"
      }
      $iterm connect [role_net $output]
    }
  }
}

# The masked next index takes the place of the counter's own at the index registers' D pins
set old_next {}
for {set bit 0} {$bit < 4} {incr bit} {
  set iterm [[lindex $index_registers $bit] findITerm D]
  lappend old_next [$iterm getNet]
  $iterm disconnect
  $iterm connect [role_net "+index_next_$bit"]
}

# Marks: core reset from the nearest branch; the clock pins stay on their clk leaf
set marks {}
foreach bit $bits {
  set register [dict get $cells "end_$bit"]
  lappend marks $register
  set iterm [$register findITerm RESET_B]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ni $tie_nets} {
    lappend tie_nets $old
  }
  $iterm disconnect
  set reset [reset_net_near $register]
  $iterm connect $reset
  puts "[$register getName]: stream_end\[$bit\], reset from [$reset getName], clock [[pin_net $register CLK] getName]"
}

# Nets that the change touches: new ones, those with a pin added or lost, and the spares' ties
set changed {}
foreach {function group kind inputs output} $map {
  foreach iterm [[dict get $cells $function] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && $net ni $changed} {
      lappend changed $net
    }
  }
}
foreach net [concat $old_next $tie_nets] {
  if {$net ni $changed} {
    lappend changed $net
  }
}

# Transition estimate of every changed net before routing, on placement wires of met2 at ss; the stage stops
# above 0.9 ns, under the specification's 1.0 ns
set_wire_rc -signal -layer met2
estimate_parasitics -placement
set worst 0.0
set estimates {}
foreach net $changed {
  set net_worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $net_worst} {
        set net_worst $slew
      }
    }
  }
  lappend estimates [list [$net getName] $net_worst]
  if {$net_worst > $worst} {
    set worst $net_worst
  }
}
foreach estimate [lsort -real -decreasing -index 1 $estimates] {
  puts [format "estimate %-40s %6.3f ns" {*}$estimate]
}
puts [format "estimate worst transition %.3f ns on %d changed nets" $worst [llength $changed]]
if {$worst > 0.9} {
  fail "a changed net's estimated transition exceeds 0.9 ns"
}

# Scan chains, each traced back from its output port through buffers and registers
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "chain $index ends at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set flops [linsert $flops 0 $inst]
      set net [pin_net $inst SCD]
    } else {
      set net [pin_net $inst A]
    }
  }
  return $flops
}

# Each mark joins the clk chain whose hop between two registers passes nearest to it, with its scan enable on that
# chain's. Chain 7 holds the pclk registers and is left out.
set start_lengths {}
for {set index 0} {$index < 8} {incr index} {
  lappend start_lengths [llength [trace_chain $index]]
}
set hops {}
foreach register $marks {
  set best {}
  for {set index 0} {$index < 7} {incr index} {
    set flops [trace_chain $index]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [lindex $flops [expr {$position - 1}]]
      set after [lindex $flops $position]
      set detour [expr {[distance $before $register] + [distance $register $after] - [distance $before $after]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $index $before $after]
      }
    }
  }
  lassign $best detour chain before after
  foreach pin {SCD SCE} {
    set old [pin_net $register $pin]
    if {$old ne "NULL"} {
      if {![string match spare_* [$old getName]]} {
        fail "[$register getName]/$pin is on [$old getName], not on its tie"
      }
      if {$old ni $tie_nets} {
        lappend tie_nets $old
      }
      [$register findITerm $pin] disconnect
    }
  }
  set scan_in [pin_net $after SCD]
  [$after findITerm SCD] disconnect
  [$register findITerm SCD] connect $scan_in
  [$register findITerm SCE] connect [pin_net $after SCE]
  [$after findITerm SCD] connect [pin_net $register Q]
  lappend hops [list [$register getName] $chain [$before getName] [$after getName] [expr {$detour / double($dbu)}]]
  puts [format "scan: [$register getName] into chain $chain between [$before getName] and [$after getName], detour %.1f um" \
    [expr {$detour / double($dbu)}]]
  foreach net [list $scan_in [pin_net $register Q] [pin_net $register SCE]] {
    if {$net ni $changed} {
      lappend changed $net
    }
  }
}
foreach net $tie_nets {
  if {$net ni $changed} {
    lappend changed $net
  }
}

# A tie net left without loads is removed, unless it is its tie cell's last connection: a cell without any would
# drop out of the netlist, and sign-off would count it as removed
set ties_removed {}
foreach net $tie_nets {
  set loads [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
  set driver [driver_of $net]
  set others 0
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr others
      }
    }
  }
  if {[llength $loads] == 0 && $others > 0} {
    lappend ties_removed [$net getName]
    set changed [lsearch -all -inline -not -exact $changed $net]
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      [$iterm getInst] setDoNotTouch 1
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

# Untaken spares keep their ties; every taken input is off them
foreach {function group kind inputs output} $map {
  foreach iterm [[dict get $cells $function] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_* [$net getName]]} {
      fail "[[dict get $cells $function] getName]/[[$iterm getMTerm] getName] is still on [$net getName]"
    }
  }
}

# Routing of the changed nets alone; fill, taps and every cell stay where they are
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(RESULT_DEF)]_drc.rpt
global_connect

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)

# Chain lengths after the change, in the stitching log's form, for the scan shift check
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set flops [trace_chain $index]
  lappend lengths [llength $flops]
  puts "Scan chain $index: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
}

# Timing of the new paths on global-route wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach register [concat $marks $index_registers] {
  report_checks -through [$register findITerm D] -digits 3 -format end
  report_checks -path_delay min -through [$register findITerm SCD] -digits 3 -format end
}

# Spares taken, for the checks that tell taken spares from untaken ones
set list [open $::env(SPARES_TAKEN) w]
puts $list "# Spare cells taken by metal revision M1, written by eco/srg_compact_m1.tcl"
puts $list [format "# %-26s %-5s %-27s %10s %10s  %s" instance group cell x y function]
foreach {function group kind inputs output} $map {
  set inst [dict get $cells $function]
  lassign [$inst getLocation] x y
  puts $list [format "%-28s %-5s %-27s %10.3f %10.3f  %s" [$inst getName] $group [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $function]
}
for {set index 0} {$index < 8} {incr index} {
  if {[lindex $lengths $index] != [lindex $start_lengths $index]} {
    puts $list "chain $index [lindex $lengths $index]"
  }
}
close $list

# Changes against the derivative: cells, and nets whose wiring differs
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set removed {}
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wiring $name] || [dict get $start_wiring $name] ne [wiring $net]} {
    lappend rerouted $name
  }
}
set changed_names [lmap net $changed {$net getName}]
set neighbours {}
foreach name $rerouted {
  if {$name ni $changed_names} {
    lappend neighbours $name
  }
}

set note [open $::env(ECO_NOTE) w]
puts $note "cells added [llength $added] removed [llength $removed] resized [llength $resized] moved [llength $moved]"
puts $note "spares taken [expr {[llength $map] / 5}]"
puts $note "nets changed [llength $changed] rewired [llength $rerouted] neighbours [llength $neighbours]"
puts $note "ties removed [llength $ties_removed]"
foreach {function group kind inputs output} $map {
  set inst [dict get $cells $function]
  lassign [$inst getLocation] x y
  puts $note [format "spare %s %s %s %.3f %.3f %s" [$inst getName] $group $kind [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $function]
}
foreach hop $hops {
  lassign $hop name chain before after detour
  puts $note [format "chain %d %d %s between %s and %s detour %.1f" $chain [lindex $lengths $chain] $name $before $after $detour]
}
foreach name $rerouted {
  puts $note "net $name"
}
foreach name $neighbours {
  puts $note "neighbour $name"
}
foreach name [concat $added $removed $resized $moved] {
  puts $note "cell $name"
}
foreach name $ties_removed {
  puts $note "tie $name"
}
close $note
foreach {label list} [list added $added removed $removed resized $resized moved $moved] {
  if {[llength $list] > 0} {
    fail "[llength $list] cells $label: [lrange $list 0 9]"
  }
}
