# 100 MHz grade: read race ECO on the grade's routed database
#
# The flow chooses the cells of each SRAM port's pin and read clock buffers on global-route estimates, which put
# the macro clock pins up to 0.1 ns off their extracted arrival against the read registers. This stage times the
# routed layout on its extracted parasitics at all three corners, as the project's read race check does, and for
# every port whose read registers leave the window of 0 to 0.2 ns ahead of the macro clock pin it chooses the
# pair of cells again inside a window held 30 ps within that one (flow/read_skew.tcl). The new cells are placed
# with every other cell locked, their nets routed again, and the rows filled.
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

# The routed layout with its extracted parasitics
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

# Cell choice of flow/read_skew.tcl, with the window of the read race check less 30 ps at each end and the clock
# transition limit less 50 ps
set check_window {-0.2 0.0}
set ::env(READ_CLOCK_MAX_SLEW) 0.7
source flow/read_skew.tcl
set ::skew_low [expr {[lindex $check_window 0] + 0.03}]
set ::skew_high [expr {[lindex $check_window 1] - 0.03}]
# A read branch may also take the delay cells of longer delay, which move its registers later at ss by more than at
# ff, where a port's registers lie too early at ss while its ff skew leaves room
lappend ::read_cells clkdlybuf4s25_2 clkdlybuf4s50_2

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

# Ports outside the check's window at any corner
set realigned {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  regexp {u_level([0-9]).*u_mem_([ab])} [$macro getName] -> level half
  foreach port {0 1} {
    set key $level$half$port
    set macro_pin [get_pins [$macro getName]/clk$port]
    set registers [get_fanout -from [get_nets clk_read_${key}_net] -endpoints_only]
    set skews [read_skews $registers $macro_pin]
    set text [join [lmap skew $skews {format %+.3f $skew}] " "]
    set earliest [tcl::mathfunc::min {*}$skews]
    set latest [tcl::mathfunc::max {*}$skews]
    if {$earliest >= [lindex $check_window 0] && $latest <= [lindex $check_window 1]} {
      utl::info FLW 931 "[get_full_name $macro_pin]: read register skews $text ns, inside the window."
      continue
    }
    utl::info FLW 932 "[get_full_name $macro_pin]: read register skews $text ns leave the window; cells chosen again."
    align_read_port $key $macro_pin
    lappend realigned $key
  }
}

# Changed cells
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
set changed [changed_cells]
utl::info FLW 933 "[llength $realigned] ports chosen again, [llength $changed] cells changed."

# Placement: only the changed cells find their sites
remove_fillers
global_route -start_incremental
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

# Routing: the wires of every net on a changed cell are taken out and routed again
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

# Note of the changes
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 1]} {
    lappend moved $inst
  }
}
set note [open $::env(ECO_NOTE) w]
puts $note "Read race ECO of the 100 MHz grade on its routed database"
puts $note ""
puts $note "Ports whose cells were chosen again: [expr {[llength $realigned] ? [join $realigned {, }] : {none}}]"
puts $note "[llength $changed] cells resized, [llength $moved] cells moved, [llength $touched] nets routed again."
puts $note ""
foreach inst $changed {
  set name [$inst getName]
  puts $note "resized $name [lindex [dict get $start $name] 0] [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $note "moved [$inst getName]"
}
close $note
