# Revision C ECO on revision B's routed database: the run index in m_axis_tdata[63:60]
#   run from the project root; START_ODB, START_SPEF_DIR (srg_CORNER.spef), SRAM_LIBS, ECO_SDC, LAYOUT_RC_RULES,
#   SYNTH_NETLIST (the patched RTL's), RESULT_ODB, RESULT_DEF, RESULT_NETLIST and ECO_NOTE come from the environment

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

# Revision B as routed, with its extracted parasitics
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
set block [ord::get_db_block]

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

proc is_fill {inst} {
  return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {__s[a-z]*df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The register behind an output port, through its output buffer
proc port_register {port} {
  set buffer [[driver_of [[$::block findBTerm $port] getNet]] getInst]
  set register [[driver_of [pin_net $buffer A]] getInst]
  if {![is_scan_flop $register]} {
    fail "$port is not driven by a buffered flip-flop"
  }
  return $register
}

# The m_axis head registers, and the nets that they share with the index registers
set valid_register [port_register m_axis_tvalid]
set last_register [port_register m_axis_tlast]
puts "head registers [$valid_register getName] [$last_register getName]"
set valid_net [pin_net $valid_register Q]
set last_net [pin_net $last_register Q]
set clock_net [pin_net $valid_register CLK]
set reset_net [pin_net $valid_register RESET_B]
puts "clock net [$clock_net getName], [llength [$clock_net getITerms]] pins; reset net [$reset_net getName]"

# m_axis_tready after its input buffer
set ready_net NULL
foreach iterm [[[$block findBTerm m_axis_tready] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"} {
    set ready_net [pin_net $inst X]
  }
}
if {$ready_net eq "NULL"} {
  fail "m_axis_tready has no input buffer"
}

# Constant drivers of tdata[63:60], and the output buffer cell of the other tdata bits
set constant_drivers {}
for {set bit 60} {$bit < 64} {incr bit} {
  set driver [[driver_of [[$block findBTerm "m_axis_tdata\[$bit\]"] getNet]] getInst]
  if {![string match *__conb_* [[$driver getMaster] getName]]} {
    fail "m_axis_tdata\[$bit\] has no constant driver"
  }
  lappend constant_drivers $driver
}
set output_master [[[driver_of [[$block findBTerm "m_axis_tdata\[59\]"] getNet]] getInst] getMaster]

# Scan chains, each traced back from its output port through buffers and flip-flops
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

set chains {}
for {set index 0} {$index < 8} {incr index} {
  lappend chains [trace_chain $index]
}

# Index register names as synthesis gives them in the patched RTL's netlist, which equivalence pairs them with.
# The counter is a module of its own there, so a register's name is its instance's and its own, joined by a dot.
set handle [open $::env(SYNTH_NETLIST)]
set netlist [read $handle]
close $handle
set register_names [dict create]
if {[regexp {\n\s*srg_run_index\s+\\(\S+)\s*\(} $netlist -> instance]} {
  regexp {module srg_run_index\(.*?endmodule} $netlist counter
  foreach {-> name bit} [regexp -all -inline {sky130_fd_sc_hd__\w+\s+\\(index\[([0-9])\]\S*)\s*\(} $counter] {
    dict set register_names $bit [string map {[ \\[ ] \\]} $instance.$name]
  }
}
if {[lsort [dict keys $register_names]] ne {0 1 2 3}} {
  fail "the patched netlist has no run index counter with registers index\[0\] to \[3\]"
}

# Revision B's cells, fill aside
set start [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Revision B's wiring, net by net, to find what the router changes beyond the nets routed again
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

set start_wiring [dict create]
foreach net [$block getNets] {
  dict set start_wiring [$net getName] [wiring $net]
}

remove_fillers
global_route -start_incremental

# Index registers and their increment
# The step is decoded from the head registers themselves and m_axis_tready, so that the index moves at the
# transfer and not when the head is loaded.
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc new_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set db [ord::get_db]
set index_nets {}
set next_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend index_nets [new_net "u_egress.run_index\\\[$bit\\\]"]
  lappend next_nets [new_net "revc_next_$bit"]
}
set step_net [new_net revc_step]
set carry_nets [list $step_net [new_net revc_carry_1] [new_net revc_carry_2] [new_net revc_carry_3]]
lassign $index_nets index0 index1 index2 index3

set logic {}
lappend logic [new_cell and3_1 revc_and_step [list A $valid_net B $ready_net C $last_net X $step_net]]
lappend logic [new_cell and2_1 revc_and_carry_1 [list A $step_net B $index0 X [lindex $carry_nets 1]]]
lappend logic [new_cell and3_1 revc_and_carry_2 [list A $step_net B $index0 C $index1 X [lindex $carry_nets 2]]]
lappend logic [new_cell and4_1 revc_and_carry_3 [list A $step_net B $index0 C $index1 D $index2 X [lindex $carry_nets 3]]]
set registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index_net [lindex $index_nets $bit]
  set next_net [lindex $next_nets $bit]
  lappend logic [new_cell xor2_1 revc_xor_next_$bit [list A $index_net B [lindex $carry_nets $bit] X $next_net]]
  lappend registers [new_cell sdfrtp_1 [dict get $register_names $bit] [list D $next_net CLK $clock_net RESET_B $reset_net Q $index_net]]
}

# Ports
# Each output buffer takes the place of the constant driver that it replaces, beside its pin.
set buffers {}
set removed {}
for {set bit 0} {$bit < 4} {incr bit} {
  set constant [lindex $constant_drivers $bit]
  set port_net [[$block findBTerm "m_axis_tdata\[[expr {60 + $bit}]\]"] getNet]
  set location [$constant getLocation]
  lappend removed [$constant getName]
  odb::dbInst_destroy $constant
  set buffer [new_cell [string map {sky130_fd_sc_hd__ {}} [$output_master getName]] revc_output_[expr {60 + $bit}] \
    [list A [lindex $index_nets $bit] X $port_net]]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}

# Places
# The registers and gates start halfway between the valid register and the field's pins, and the placer finds
# them free sites there with every other cell locked.
set pin_box [[lindex [[$block findBTerm "m_axis_tdata\[62\]"] getBPins] 0] getBBox]
lassign [$valid_register getLocation] valid_x valid_y
set centre_x [expr {([$pin_box xMin] + $valid_x) / 2}]
set centre_y [expr {([$pin_box yMin] + $valid_y) / 2}]
foreach inst [concat $registers $logic] {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
set new_cells [concat $registers $logic $buffers]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Scan
# The index registers join the chain whose hop between two registers passes nearest to them, in the order that
# keeps the hop shortest. Chain 7 holds the pclk registers and is left out.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set best {}
for {set index 0} {$index < 7} {incr index} {
  set flops [lindex $chains $index]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set before [lindex $flops [expr {$position - 1}]]
    set after [lindex $flops $position]
    foreach order [list $registers [lreverse $registers]] {
      set detour [expr {[distance $before [lindex $order 0]] + [distance [lindex $order end] $after] \
        - [distance $before $after]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $index $before $after $order]
      }
    }
  }
}
lassign $best detour chain before after order
puts "scan: chain $chain between [$before getName] and [$after getName], detour [expr {$detour / 1000.0}] um"
set scan_in_net [pin_net $after SCD]
set scan_enable_net [pin_net $after SCE]
[$after findITerm SCD] disconnect
set previous $scan_in_net
foreach register $order {
  [$register findITerm SCD] connect $previous
  [$register findITerm SCE] connect $scan_enable_net
  set previous [pin_net $register Q]
}
[$after findITerm SCD] connect $previous

# Routing
# Only the nets whose pins changed lose their wires and are routed again.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
for {set bit 60} {$bit < 64} {incr bit} {
  set net [[$block findBTerm "m_axis_tdata\[$bit\]"] getNet]
  if {$net ni $touched} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(RESULT_DEF)]_drc.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)

# Chain lengths after the ECO, in the stitching log's form, for the scan shift check
for {set index 0} {$index < 8} {incr index} {
  set flops [trace_chain $index]
  puts "Scan chain $index: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
}

# Timing on the new paths, on wires estimated where they changed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach register $registers {
  report_checks -through [$register findITerm D] -digits 3 -format end
  report_checks -path_delay min -through [$register findITerm SCD] -digits 3 -format end
}
report_checks -path_delay min -through [$after findITerm SCD] -digits 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Count of the changes against revision B's cells other than fill and taps
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    continue
  }
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
    lappend resized $inst
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 1]} {
    lappend moved $inst
  }
}
set cells 0
dict for {name record} $start {
  if {![string match *tapvpwrvgnd* [lindex $record 0]]} {
    incr cells
  }
}
# Nets whose wiring differs from revision B's: those routed again, less any that came back as they were, and
# neighbours that the detailed router moved
set unchanged {}
foreach net $touched {
  set name [$net getName]
  if {[dict exists $start_wiring $name] && [dict get $start_wiring $name] eq [wiring $net]} {
    lappend unchanged $name
  }
}
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$net ni $touched && [dict exists $start_wiring $name] && [dict get $start_wiring $name] ne [wiring $net]} {
    lappend neighbours $name
  }
}
set rewired [expr {[llength $touched] - [llength $unchanged] + [llength $neighbours]}]

set note [open $::env(ECO_NOTE) w]
puts $note "Instances that the revision C ECO changed in revision B's routed database"
puts $note ""
puts $note [format "%-12s %9s %8s" change instances share]
foreach {label count} [list added [llength $added] resized [llength $resized] moved [llength $moved] \
  removed [llength $removed]] {
  puts $note [format "%-12s %9d %7.2f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts $note [format "%-12s %9d" "revision B" $cells]
puts $note ""
puts $note "Shares are of revision B's instances other than fill and tap cells. [llength $touched] nets were routed again."
puts $note "Of these, [llength $unchanged] came back with revision B's wires ([join $unchanged {, }]), and the detailed router\
  moved the wires of [llength $neighbours] neighbours whose pins are unchanged ([join $neighbours {, }]), so the wiring of\
  $rewired nets differs from revision B's."
puts $note "Every added and removed instance is a base-layer cell: [expr {[llength $added] + [llength $removed]}] in all."
puts $note "No base holds spare cells, so no revision of this block can be made as a metal-only change."
puts $note "The scan chain $chain takes the index registers between [$before getName] and [$after getName]."
puts $note ""
foreach inst $added {
  puts $note "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $note "resized [$inst getName] [lindex [dict get $start [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $note "moved [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $note "removed $name"
}
foreach net $touched {
  puts $note "rerouted [$net getName]"
}
foreach name $neighbours {
  puts $note "rewired $name"
}
close $note
