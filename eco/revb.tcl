# Revision B ECO on revision A's routed database
#   run from the project root; START_ODB, START_SPEF_DIR (srg_CORNER.spef), SRAM_LIBS, ECO_SDC, LAYOUT_RC_RULES,
#   RESULT_ODB, RESULT_DEF and ECO_NOTE come from the environment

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

# Revision A as routed, with its extracted parasitics
read_db $::env(START_ODB)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF_DIR)/srg_$corner.spef
}
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/global_route.tcl

# Timing as revision A left it
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Cells of revision A, fill aside
proc is_fill {inst} {
  return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Changed cells: new ones and new sizes
proc changed_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
      continue
    }
    if {![dict exists $::start $name] || [[$inst getMaster] getName] ne [lindex [dict get $::start $name] 0]} {
      lappend found $inst
    }
  }
  return $found
}

# Transitions
# Nets are repaired to 10% under the limit, so that those just under it stay there once rerouted and extracted
# again. Hold meets the new uncertainty at every corner as revision A left it, so it is only reported.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
set changed [changed_cells]

# Placement
# Every other cell is locked, so that only new and resized cells find their sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing
# Wires of every net whose pins changed or moved are taken out and routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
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

# Timing as revision B leaves it, on wires estimated where they changed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Count of the changes, with the router's antenna diodes, against revision A's cells other than fill and taps
set added {}
set resized {}
foreach inst [changed_cells] {
  if {[dict exists $start [$inst getName]]} {
    lappend resized $inst
  } else {
    lappend added $inst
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
set note [open $::env(ECO_NOTE) w]
puts $note "Instances that the revision B ECO changed in revision A's routed database"
puts $note ""
puts $note [format "%-12s %9s %8s" change instances share]
foreach {label list} [list added $added resized $resized moved $moved] {
  puts $note [format "%-12s %9d %7.2f%%" $label [llength $list] [expr {100.0 * [llength $list] / $cells}]]
}
puts $note [format "%-12s %9d" "revision A" $cells]
puts $note ""
puts $note "Shares are of revision A's instances other than fill and tap cells. [llength $touched] nets were routed again."
puts $note ""
foreach {label list} [list added $added resized $resized moved $moved] {
  foreach inst $list {
    set name [$inst getName]
    set from [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}]
    puts $note "$label $name $from [[$inst getMaster] getName]"
  }
}
close $note
