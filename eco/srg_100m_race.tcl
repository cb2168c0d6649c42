# 100 MHz grade: read race ECO on the grade's routed database
#
# The flow chooses the cells of each SRAM port's pin and read clock buffers on global-route estimates, which put
# the macro clock pins up to 0.1 ns off their extracted arrival against the read registers. This stage times the
# routed layout on its extracted parasitics at all three corners, as the project's read race check does, and for
# every port whose read registers come within 20 ps of leaving the window of 0 to 0.2 ns ahead of the macro clock
# pin, or whose buffers' nets are over their transition bounds, it chooses the pair of cells again inside a window held 30 ps within that
# one (flow/read_skew.tcl), with a delay cell ahead of the read buffer where no pair reaches it. The new and
# resized cells are placed with every other cell locked, their nets routed again, and the rows filled.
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

# Cell choice of flow/read_skew.tcl, with the window of the read race check less 30 ps at each end, the clock
# transition limit less 50 ps on both buffers' nets, and 0.22 ns at ss on the read buffer's net, which keeps
# register clock pins that it drives directly under sign-off's 150 ps at tt (ss reads about 1.56 times tt), and the
# late arrival at the macro pin and the registers 50 ps under the 3.5 ns insertion limit
set check_window {-0.2 0.0}
# A port is chosen again once it lies within 20 ps of either end: near 0 the race margin at ff runs out (7 ps at
# one level-7 port), near -0.2 ns the window itself
set trigger_window {-0.18 -0.02}
# ECO_TRIGGER_WINDOW ("LOW HIGH", ns) sets another, for a layout whose changed ports come out of extraction
# further from the stage's estimate than they went in
if {[info exists ::env(ECO_TRIGGER_WINDOW)]} {
  set trigger_window $::env(ECO_TRIGGER_WINDOW)
}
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

# Read data floor
# The timer sees read data launched at the falling edge, so no hold repair lengthens a short path from a dout pin
# to its read register, while the data in fact changes just after the rising edge. The project's read race check
# needs the path's early delay at ff over the register's skew against the macro pin plus about 0.12 ns (derates,
# library hold, hold uncertainty), and the skew may reach 0. In the stepping's layout of release 1.9, two registers
# of level 8's macro A port 0 had 0.063 and 0.065 ns and failed by 12 ps. Where ECO_READ_DATA_MIN (ns, at ff, the
# early delay over the constraints' 0.95 derate as the check counts it) is set, each read register whose data path
# from any dout pin is shorter takes a delay cell at its D pin, the first of ECO_READ_DATA_CELLS that lifts the
# path over the floor (the last one else), kept only while setup at ss keeps 1 ns.
if {[info exists ::env(ECO_READ_DATA_MIN)]} {
  set data_floor $::env(ECO_READ_DATA_MIN)
  set data_cells [expr {[info exists ::env(ECO_READ_DATA_CELLS)] ? $::env(ECO_READ_DATA_CELLS)
    : {buf_1 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1}}]
  proc read_data_delay {dout end} {
    with_output_to_variable text {report_checks -through $dout -to $end -path_delay min -scenes ff_n40C_1v95 \
      -format full -digits 5}
    set start_time {}
    set end_time {}
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] >= 4 && [lindex $words 3] eq [get_full_name $dout]} {
        set start_time [lindex $words 1]
      }
      if {[llength $words] >= 4 && [lindex $words 3] eq [get_full_name $end]} {
        set end_time [lindex $words 1]
      }
    }
    if {$start_time eq "" || $end_time eq ""} {
      utl::error FLW 941 "No ff path from [get_full_name $dout] to [get_full_name $end]."
    }
    return [expr {($end_time - $start_time) / 0.95}]
  }
  proc read_data_shortest {ends} {
    set shortest Inf
    foreach {dout end} $ends {
      set shortest [expr {min($shortest, [read_data_delay $dout $end])}]
    }
    return $shortest
  }
  proc setup_slack_ss {pin} {
    with_output_to_variable text {report_checks -to $pin -path_delay max -scenes ss_100C_1v60 -format full -digits 4}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      utl::error FLW 942 "No setup check at [get_full_name $pin]."
    }
    return $slack
  }
  # Every read register D pin with the dout pins that reach it
  set read_ends [dict create]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach dout [get_pins [$macro getName]/dout*] {
      foreach end [get_fanout -from $dout -endpoints_only] {
        if {[catch {get_cells -of_objects $end} register]
            || [get_pins -quiet -of_objects $register -filter "name == CLK"] eq ""} {
          continue
        }
        dict lappend read_ends [get_full_name $end] $dout $end
      }
    }
  }
  set delayed 0
  dict for {name ends} $read_ends {
    set before [read_data_shortest $ends]
    if {$before >= $data_floor} {
      continue
    }
    set end [lindex $ends 1]
    set register [get_full_name [get_cells -of_objects $end]]
    set inst [$block findInst $register]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $data_cells 0] -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name read_data_delay_$delayed -net_name read_data_delay_${delayed}_net
    # The new cell is the driver of the D pin's net
    set cell ""
    foreach iterm [[[$inst findITerm [lindex [split $name /] end]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "" || ![string match read_data_delay_* [$cell getName]]} {
      utl::error FLW 945 "No delay cell drives $name."
    }
    set after 0.0
    foreach kind $data_cells {
      $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
      set after [read_data_shortest $ends]
      if {$after >= $data_floor} {
        break
      }
    }
    set slack [setup_slack_ss [get_pins $name]]
    if {$slack < 1.0} {
      utl::error FLW 943 [format "%s: setup slack %.3f ns at ss behind %s." $name $slack [[$cell getMaster] getName]]
    }
    utl::info FLW 940 [format "%s: read data %.3f ns at ff, %.3f behind %s; setup slack %.3f ns at ss." \
      $name $before $after [[$cell getMaster] getName] $slack]
    incr delayed
  }
  utl::info FLW 944 "$delayed read registers under the floor of $data_floor ns take a delay cell."
}

# Hold after the new read branches
# A read branch made later takes hold margin from the scan paths into its registers. Where ECO_HOLD_MARGIN (ns) is
# set, hold is repaired to that margin on the extracted wires before the changed cells find their sites.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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
puts $note [expr {[info exists ::env(ECO_TITLE)] ? $::env(ECO_TITLE)
  : "Read race ECO of the 100 MHz grade on its routed database"}]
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
