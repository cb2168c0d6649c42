# Compact derivative: closing ECO on its routed database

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

# Timing as the flow left it
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Cell choice of flow/read_skew.tcl, with the window of the read race check less 30 ps at each end, the clock
# transition limit less 50 ps on both buffers' nets, and 0.22 ns at ss on the read buffer's net, which keeps
# register clock pins that it drives directly under sign-off's 150 ps at tt (ss reads about 1.56 times tt), and the
# late arrival at the macro pin and the registers 50 ps under the 3.5 ns insertion limit
set check_window {-0.2 0.0}
# A port is chosen again once it lies within 20 ps of either end: near 0 the race margin at ff runs out (7 ps at
# one level-7 port), near -0.2 ns the window itself
set trigger_window {-0.18 -0.02}
set ::env(READ_CLOCK_MAX_SLEW) 0.7
set ::env(READ_BRANCH_MAX_SLEW) 0.22
set ::env(READ_CLOCK_MAX_INSERTION) 3.45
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

# A port that no pair of cells brings inside the window has its read registers too early even behind the slowest
# read cell that keeps their clock pins' transition. A delay cell goes in ahead of its read buffer, at the same
# place, and of the cells below the one that brings the port nearest the middle of the window is kept, with the
# pair below it chosen again for each.
set ::delay_cells {clkbuf_16 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
proc add_read_delay {key macro_pin} {
  set block [ord::get_db_block]
  set read_buffer [$block findInst clk_read_$key]
  lassign [$read_buffer getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  # The tree's cells and nets are held from repair; the read buffer and the net into it are let go for the insertion
  set input_net [[$read_buffer findITerm A] getNet]
  set held [$input_net isDoNotTouch]
  $read_buffer setDoNotTouch 0
  $input_net setDoNotTouch 0
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins clk_read_$key/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_read_delay_$key -net_name clk_read_delay_${key}_net
  $input_net setDoNotTouch $held
  $read_buffer setDoNotTouch 1
  set delay [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match clk_read_delay_$key* [$inst getName]] ? $inst : [continue]}}]] 0]
  $delay setDoNotTouch 1
  set best {}
  foreach cell $::delay_cells {
    swap_cell $delay $cell
    set choice [align_read_port $key $macro_pin]
    if {$best eq "" || [lindex $choice 0] < [lindex $best 0]} {
      set best [concat [list [lindex $choice 0] $cell] [lrange $choice 1 end]]
    }
  }
  lassign $best cost cell pin_cell read_cell skews
  swap_cell $delay $cell
  swap_cell [$block findInst clk_macro_$key] $pin_cell
  swap_cell $read_buffer $read_cell
  utl::info FLW 934 [format "%s: delay cell %s ahead of read buffer %s, pin buffer %s: read register skews %s ns." \
    [get_full_name $macro_pin] $cell $read_cell $pin_cell [join [lmap skew $skews {format %+.3f $skew}] " "]]
}

# Ports near or outside the check's window at any corner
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
    set excess [slew_excess [$block findInst clk_macro_$key] [$block findInst clk_read_$key]]
    if {$earliest >= [lindex $trigger_window 0] && $latest <= [lindex $trigger_window 1] && $excess <= 0.0} {
      utl::info FLW 931 "[get_full_name $macro_pin]: read register skews $text ns, inside the window."
      continue
    }
    utl::info FLW 932 [format "%s: read register skews %s ns, transition %.3f ns over its bound; cells chosen again." \
      [get_full_name $macro_pin] $text [expr {max($excess, 0.0)}]]
    set best [align_read_port $key $macro_pin]
    lappend realigned $key
    if {[lindex $best 0] >= 1.0} {
      add_read_delay $key $macro_pin
    }
  }
}

# Gates behind tie cells
# The kept modules keep gates whose other inputs are tied at a module's border (level 9 has no children). Our
# timer takes such a gate's output as a constant and leaves its net out of repair, while sign-off's timer still
# works out its transition: in the first layout two a22oi_1 of level 9 with six loads drove 1.28 ns. Each gate
# with a tied input and four or more loads takes at least the second drive strength of its kind.
set upsized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([01])$} [$master getName] -> kind drive]} {
    continue
  }
  set tied 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match *__conb_* [[[$term getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  set stronger [[ord::get_db] findMaster ${kind}_2]
  if {$tied && $loads >= 4 && $stronger ne "NULL"} {
    $inst swapMaster $stronger
    incr upsized
  }
}
utl::info FLW 935 "$upsized gates behind tie cells with four or more loads take the second drive strength."

# Leaves with spare flops
# The hook after the tree hangs each spare flop on its nearest clk leaf and gives a leaf its fourth drive only for a
# flop beyond its far reach. In the five flop levels derivative's routed layout of release 1.9, eleven leaves of
# buf_2 to clkbuf_4 that had taken spare flops 70 to 100 um away drove 101 register clock pins over sign-off's
# 150 ps at tt, up to 226 ps. Where SPARE_LEAF_MAX_SLEW (ns, the largest over the corners loaded) is set, each clk
# leaf that drives a spare flop steps up its drive within its kind, on the extracted wires, until no pin on its net
# is over that bound. The bound of the flow's tree, 0.22 ns at ss, keeps clock pins under 150 ps at tt (ss reads
# about 1.56 times tt); 0.2 leaves room for the new routes.
if {[info exists ::env(SPARE_LEAF_MAX_SLEW)]} {
  source flow/srg_compact_spares.tcl
  set leaf_bound $::env(SPARE_LEAF_MAX_SLEW)
  set spare_leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![spare_is_flop [$inst getMaster]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [spare_driver $net]}]
    if {$driver ne "NULL" && [spare_is_buffer [[$driver getInst] getMaster]]} {
      dict set spare_leaves [$driver getInst] 1
    }
  }
  proc leaf_slew {leaf} {
    set slew 0.0
    set output [$leaf findITerm [lindex [spare_signal_pins [$leaf getMaster] OUTPUT] 0]]
    foreach iterm [[$output getNet] getITerms] {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    return $slew
  }
  set stepped 0
  foreach leaf [dict keys $spare_leaves] {
    set first [[$leaf getMaster] getName]
    set slew [leaf_slew $leaf]
    while {$slew > $leaf_bound} {
      if {![regexp {^sky130_fd_sc_hd__((?:clk)?buf)_([0-9]+)$} [[$leaf getMaster] getName] -> kind drive]} {
        break
      }
      set step [lsearch -exact {1 2 4 8 16} $drive]
      set next [expr {$step < 0 ? "" : [lindex {1 2 4 8 16} [expr {$step + 1}]]}]
      set stronger [expr {$next eq "" ? "NULL" : [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_$next]}]
      if {$stronger eq "NULL"} {
        break
      }
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $leaf swapMaster $stronger
      $leaf setDoNotTouch $kept
      set slew [leaf_slew $leaf]
    }
    if {[[$leaf getMaster] getName] ne $first} {
      incr stepped
      utl::info FLW 937 [format "%s: %s to %s, %.3f ns on its net." [$leaf getName] $first \
        [[$leaf getMaster] getName] $slew]
    }
    if {$slew > $leaf_bound} {
      utl::warn FLW 938 [format "%s: %.3f ns on its net at its strongest drive." [$leaf getName] $slew]
    }
  }
  utl::info FLW 939 "[dict size $spare_leaves] clk leaves drive spare flops, $stepped stepped up."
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

# Transitions
# Nets are repaired to 10% under the limit on the extracted wires, so that those just under it stay there once
# rerouted and extracted again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
set changed [changed_cells]
utl::info FLW 933 "[llength $realigned] ports chosen again, [llength $changed] cells changed."

# Placement: only the changed cells find their sites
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

# Spare clocks: each spare flop on the clk leaf nearest it where the cells now stand. The flow connects them after
# the tree, and the cells that stage places later can leave a flop a few um nearer another leaf.
source flow/srg_compact_spares.tcl
set clock_nets [connect_spare_clocks]
utl::info FLW 936 "[llength $clock_nets] clock nets with a spare flop pin changed."

# Routing: the wires of every net on a changed cell, and of every clock net that a spare flop left or joined, are
# taken out and routed again
set touched {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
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

# Timing as the stage leaves it, on wires estimated where they changed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Note of the changes
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 1]} {
    lappend moved $inst
  }
}
set note [open $::env(ECO_NOTE) w]
puts $note "Closing ECO of the compact derivative on its routed database"
puts $note ""
puts $note "Ports whose cells were chosen again: [expr {[llength $realigned] ? [join $realigned {, }] : {none}}]"
set added [lmap inst $changed {expr {[dict exists $start [$inst getName]] ? [continue] : $inst}}]
set resized [lmap inst $changed {expr {[dict exists $start [$inst getName]] ? $inst : [continue]}}]
puts $note "[llength $added] cells added, [llength $resized] cells resized, [llength $moved] cells moved,\
  [llength $touched] nets routed again."
puts $note ""
foreach inst $added {
  puts $note "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  set name [$inst getName]
  puts $note "resized $name [lindex [dict get $start $name] 0] [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $note "moved [$inst getName]"
}
close $note
