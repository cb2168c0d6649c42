# Spare cell groups of the compact derivative, and their flops' clocks once the tree stands

proc spare_is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc spare_is_buffer {master} {
  return [regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc spare_signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port behind a pin through buffers and inverters only, so a gated branch gives none, and neither does an SRAM
# read branch (clk_read_*) when asked, whose arrival is set against its macro's clock pin
proc spare_clock_port {iterm {avoid ""}} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL" || ![spare_is_buffer [[$driver getInst] getMaster]]
        || ($avoid ne "" && [string match $avoid [[$driver getInst] getName]])} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_sites {master} {
  return [expr {[$master getWidth] / $::spare_site}]
}

# Sites from x on, all inside one row segment and free
proc spare_free {y x sites} {
  set x1 [expr {$x + $sites * $::spare_site}]
  set inside 0
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment x0 segment_x1
    if {$x >= $x0 && $x1 <= $segment_x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  for {set site $x} {$site < $x1} {incr site $::spare_site} {
    if {[info exists ::spare_taken($y,$site)]} {
      return 0
    }
  }
  return 1
}

# Cells of one row of a group from x on. A cell may step over a tap or another fixed cell, but a tie cell keeps
# an empty site on each side and sits between two cells of the group that touch those sites.
proc spare_pack_row {y start sequence} {
  set cursor $start
  set places {}
  set abut 1
  foreach item $sequence {
    lassign $item kind master
    set sites [spare_sites $master]
    if {$kind eq "tie"} {
      if {![spare_free $y $cursor [expr {$sites + 2}]]} {
        return {}
      }
      lappend places [expr {$cursor + $::spare_site}]
      set cursor [expr {$cursor + ($sites + 2) * $::spare_site}]
      set abut 1
      continue
    }
    set x $cursor
    while {![spare_free $y $x $sites]} {
      if {$abut || $x - $cursor > 30 * $::spare_site} {
        return {}
      }
      incr x $::spare_site
    }
    lappend places $x
    set cursor [expr {$x + $sites * $::spare_site}]
    set abut 0
  }
  return $places
}

proc spare_take {y x sites} {
  for {set i 0} {$i < $sites} {incr i} {
    set ::spare_taken($y,[expr {$x + $i * $::spare_site}]) 1
  }
}

# Groups on a regular grid over the core, placed, fixed and kept from every later change, before global placement.
# A layout may give the grid's size, the gate kinds, and a depth (um) beyond which a grid point inside a macro
# gets no group; a point nearer the macro's edge takes the nearest free place in the channel.
proc place_spare_groups {{columns 8} {grid_rows 6} {kind_names {}} {skip_depth 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::error FLW 880 "Spare cells are in the design already ([$inst getName])."
    }
  }

  # Kinds: the most used gates and buffers of the netlist
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [spare_is_flop $master] || [$master findMTerm GCLK] ne "NULL"
        || [regexp {__(conb|tap|fill|decap|diode|clk|dl|lpflow|probe)} [$master getName]]
        || [llength [spare_signal_pins $master INPUT]] == 0 || [llength [spare_signal_pins $master OUTPUT]] == 0} {
      continue
    }
    dict incr counts [$master getName]
  }
  set kinds [lrange [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0 23]
  if {[llength $kind_names]} {
    set kinds {}
    foreach name $kind_names {
      lappend kinds sky130_fd_sc_hd__$name [expr {[dict exists $counts sky130_fd_sc_hd__$name] ? [dict get $counts sky130_fd_sc_hd__$name] : 0}]
    }
  }
  if {[llength $kinds] < 24} {
    utl::error FLW 881 "The netlist has fewer than 12 kinds of gates and buffers."
  }
  set flop_master [$db findMaster sky130_fd_sc_hd__sdfrtp_1]
  set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

  # Clock: the net of the core's ungated clk flops, behind any port buffer
  set clock_nets [dict create]
  foreach inst [$block getInsts] {
    if {[spare_is_flop [$inst getMaster]]} {
      set iterm [$inst findITerm CLK]
      if {[spare_clock_port $iterm] eq "clk"} {
        dict incr clock_nets [[$iterm getNet] getName]
      }
    }
  }
  if {[dict size $clock_nets] == 0} {
    utl::error FLW 882 "No flop is clocked from clk through buffers alone."
  }
  set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]

  # Rows, and the sites that fixed cells and hard blockages take
  set first_row [lindex [$block getRows] 0]
  set ::spare_site [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set ::spare_rows [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[[$row getSite] getName] ne [[$first_row getSite] getName]} {
      continue
    }
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  array unset ::spare_taken
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set origin_x [[$block getCoreArea] xMin]
  set origin_y [[$block getCoreArea] yMin]
  foreach box $obstacles {
    set x0 [expr {$origin_x + ([$box xMin] - $origin_x) / $::spare_site * $::spare_site}]
    set y0 [expr {$origin_y + ([$box yMin] - $origin_y) / $row_height * $row_height}]
    for {set y $y0} {$y < [$box yMax]} {incr y $row_height} {
      for {set x $x0} {$x < [$box xMax]} {incr x $::spare_site} {
        set ::spare_taken($y,$x) 1
      }
    }
  }

  # Group: a flop and half the gates in each of two rows, widest gates first to the shorter row, and in each row
  # one tie cell for every 24 loads among its cells
  set rows_of_group [list [list $flop_master] [list $flop_master]]
  set widths [list [$flop_master getWidth] [$flop_master getWidth]]
  set gates {}
  foreach {name count} $kinds {
    set master [$db findMaster $name]
    lappend gates [list [$master getWidth] $name $master]
  }
  foreach gate [lsort -integer -decreasing -index 0 [lsort -index 1 $gates]] {
    set row [expr {[lindex $widths 1] < [lindex $widths 0]}]
    lset rows_of_group $row end+1 [lindex $gate 2]
    lset widths $row [expr {[lindex $widths $row] + [lindex $gate 0]}]
  }
  set sequences {}
  set span 0
  foreach cells $rows_of_group {
    set loads 3
    foreach master [lrange $cells 1 end] {
      incr loads [llength [spare_signal_pins $master INPUT]]
    }
    set ties [expr {max(1, int(ceil($loads / 24.0)))}]
    set sequence {}
    set next_tie 1
    for {set i 0} {$i < [llength $cells]} {incr i} {
      if {$next_tie <= $ties && $i == round($next_tie * [llength $cells] / double($ties + 1))} {
        lappend sequence [list tie $tie_master]
        incr next_tie
      }
      lappend sequence [list cell [lindex $cells $i]]
    }
    lappend sequences $sequence
    set sites 0
    foreach item $sequence {
      incr sites [expr {[spare_sites [lindex $item 1]] + ([lindex $item 0] eq "tie" ? 2 : 0)}]
    }
    set span [expr {max($span, $sites + 4)}]
  }
  set span [expr {$span * $::spare_site}]

  # Places for a group: pairs of adjacent rows and the stretch that both rows share
  set stretches {}
  foreach y [lsort -integer [dict keys $::spare_rows]] {
    set upper [expr {$y + $row_height}]
    if {![dict exists $::spare_rows $upper]} {
      continue
    }
    foreach lower_segment [dict get $::spare_rows $y] {
      foreach upper_segment [dict get $::spare_rows $upper] {
        set x0 [expr {max([lindex $lower_segment 0], [lindex $upper_segment 0])}]
        set x1 [expr {min([lindex $lower_segment 1], [lindex $upper_segment 1])}]
        if {$x1 - $x0 >= $span} {
          lappend stretches [list $y $x0 $x1]
        }
      }
    }
  }

  # Grid: each group at the free place nearest its grid point
  # Eight by six gives the 48 groups and 96 spare flip-flops of the plan, about 300 um apart, 2.2% of the cells.
  set core [$block getCoreArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {$skip_depth > 0 && [[$inst getMaster] getType] eq "BLOCK"} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set skip_depth [expr {round($skip_depth * $dbu)}]
  set group_count 0
  set cell_count 0
  set reach_max 0.0
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set grid_x [expr {[$core xMin] + ($i + 0.5) * ([$core xMax] - [$core xMin]) / $columns}]
      set grid_y [expr {[$core yMin] + ($j + 0.5) * ([$core yMax] - [$core yMin]) / $grid_rows}]
      set deep 0
      foreach box $macro_boxes {
        set depth [expr {min($grid_x - [$box xMin], [$box xMax] - $grid_x, $grid_y - [$box yMin], [$box yMax] - $grid_y)}]
        if {$depth > $skip_depth} {
          set deep 1
        }
      }
      if {$deep} {
        continue
      }
      set candidates {}
      foreach stretch $stretches {
        lassign $stretch y x0 x1
        set x [expr {min(max($grid_x - $span / 2.0, $x0), $x1 - $span)}]
        set x [expr {$x0 + int(($x - $x0) / $::spare_site) * $::spare_site}]
        set distance [expr {abs($x + $span / 2.0 - $grid_x) + abs($y + $row_height - $grid_y)}]
        lappend candidates [list $distance $y $x $x0 $x1]
      }
      set best {}
      set best_distance Inf
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance y x x0 x1
        if {$distance >= $best_distance} {
          break
        }
        set dy [expr {abs($y + $row_height - $grid_y)}]
        for {set k 0} {$k <= 200} {incr k} {
          set found 0
          foreach start [lsort -unique [list [expr {$x + $k * $::spare_site}] [expr {$x - $k * $::spare_site}]]] {
            set reach [expr {abs($start + $span / 2.0 - $grid_x) + $dy}]
            if {$start < $x0 || $start + $span > $x1 || $reach >= $best_distance} {
              continue
            }
            set lower [spare_pack_row $y $start [lindex $sequences 0]]
            set upper [spare_pack_row [expr {$y + $row_height}] $start [lindex $sequences 1]]
            if {[llength $lower] && [llength $upper]} {
              set best [list $y $lower $upper]
              set best_distance $reach
              set found 1
            }
          }
          if {$found} {
            break
          }
        }
      }
      if {![llength $best]} {
        utl::error FLW 883 "No free place for the spare group of grid point ($i, $j)."
      }

      # Cells, tie nets and connections
      set group [format "spare_g%02d" $group_count]
      lassign $best y lower upper
      set used [dict create]
      set ties 0
      set group_insts {}
      set group_nets {}
      foreach row {0 1} places [list $lower $upper] {
        set row_y [expr {$y + $row * $row_height}]
        set sequence [lindex $sequences $row]
        set row_insts {}
        foreach item $sequence x $places {
          lassign $item kind master
          if {$kind eq "tie"} {
            set name ${group}_tie_$ties
            incr ties
            spare_take $row_y [expr {$x - $::spare_site}] [expr {[spare_sites $master] + 2}]
          } else {
            set kind_name [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
            set index [expr {[dict exists $used $kind_name] ? [dict get $used $kind_name] : 0}]
            dict set used $kind_name [expr {$index + 1}]
            set name ${group}_${kind_name}_$index
            spare_take $row_y $x [spare_sites $master]
          }
          set inst [odb::dbInst_create $block $master $name]
          $inst setOrient [dict get $orients $row_y]
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          lappend row_insts $inst
          lappend group_insts $inst
        }

        # Each cell takes its inputs from the nearest tie cell of its row
        set tie_positions {}
        for {set k 0} {$k < [llength $sequence]} {incr k} {
          if {[lindex $sequence $k 0] eq "tie"} {
            lappend tie_positions $k
          }
        }
        set tie_nets [dict create]
        foreach k $tie_positions {
          set tie [lindex $row_insts $k]
          set number [lindex [split [$tie getName] _] end]
          foreach pin {LO HI} level {lo hi} {
            set net [odb::dbNet_create $block ${group}_${level}_$number]
            [$tie findITerm $pin] connect $net
            dict set tie_nets $k $level $net
            lappend group_nets $net
          }
        }
        for {set k 0} {$k < [llength $sequence]} {incr k} {
          if {[lindex $sequence $k 0] eq "tie"} {
            continue
          }
          set nearest [lindex $tie_positions 0]
          foreach t $tie_positions {
            if {abs($t - $k) < abs($nearest - $k)} {
              set nearest $t
            }
          }
          set inst [lindex $row_insts $k]
          foreach pin [spare_signal_pins [$inst getMaster] INPUT] {
            if {$pin eq "CLK"} {
              [$inst findITerm CLK] connect $clock_net
            } else {
              [$inst findITerm $pin] connect [dict get $tie_nets $nearest [expr {$pin eq "RESET_B" ? "hi" : "lo"}]]
            }
          }
        }
      }
      foreach net $group_nets {
        if {[llength [$net getITerms]] == 1} {
          [lindex [$net getITerms] 0] disconnect
          odb::dbNet_destroy $net
        } else {
          $net setDoNotTouch 1
        }
      }
      foreach inst $group_insts {
        $inst setDoNotTouch 1
      }
      incr group_count
      incr cell_count [llength $group_insts]
      set reach_um [expr {$best_distance / $dbu}]
      set reach_max [expr {max($reach_max, $reach_um)}]
      utl::info FLW 884 [format "Spare group %s: %d cells at (%.2f, %.2f) um, %.1f um from its grid point." \
        $group [llength $group_insts] [expr {[lindex $lower 0] / double($dbu)}] [expr {$y / double($dbu)}] $reach_um]
    }
  }
  global_connect

  set names {}
  foreach {name count} $kinds {
    lappend names [regsub {^sky130_fd_sc_hd__} $name ""]
  }
  utl::info FLW 885 "Spare gates and buffers: [join $names {, }]; flops on net [$clock_net getName]."
  utl::info FLW 886 [format "%d spare groups, %d cells, at most %.1f um from their grid points." \
    $group_count $cell_count $reach_max]
}

# The clock trunk and the tree builder move clock pins, which a dont_touch instance refuses
proc release_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_is_flop [$inst getMaster]]} {
      $inst setDoNotTouch 0
      incr count
    }
  }
  utl::info FLW 887 "$count spare flops open to the clock tree."
}

# A layout may keep the spare flops out of the tree instead: their clock pins are open while the trunk and the tree
# builder run, so the builder balances the real sinks alone, and the hook after the tree connects each to its
# nearest leaf
proc detach_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_is_flop [$inst getMaster]]} {
      $inst setDoNotTouch 0
      [$inst findITerm CLK] disconnect
      $inst setDoNotTouch 1
      incr count
    }
  }
  utl::info FLW 893 "$count spare flops off the clock net until the tree stands."
}

# After the tree of a layout that kept the spare flops out of it: the spare flops farther than a reach (um) from
# every leaf of clk's tree get trees of their own, one below each trunk tap, built by the tree builder on their own
# nets, so that they neither wait for the rest of the tree nor hold it back. The others stay open for
# connect_spare_clocks.
proc build_spare_trees {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set far {}
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
      dict set taps $inst [spare_centre $inst]
    }
    if {![spare_is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [spare_driver $net]}]
    if {$driver ne "NULL" && [spare_is_buffer [[$driver getInst] getMaster]]} {
      lappend leaves {*}[spare_centre [$driver getInst]]
    }
  }
  set assigned [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![spare_is_flop [$inst getMaster]]} {
      continue
    }
    lassign [spare_centre $inst] x y
    set nearest Inf
    foreach {leaf_x leaf_y} $leaves {
      set nearest [expr {min($nearest, abs($leaf_x - $x) + abs($leaf_y - $y))}]
    }
    if {$nearest / double($dbu) <= $reach} {
      continue
    }
    set tap ""
    set tap_distance Inf
    dict for {candidate place} $taps {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $tap_distance} {
        set tap $candidate
        set tap_distance $distance
      }
    }
    dict lappend assigned $tap $inst
  }
  set nets {}
  dict for {tap flops} $assigned {
    set name clk_spare_[regsub {^clk_tap_} [$tap getName] ""]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $root setLocation [[$tap getBBox] xMin] [[$tap getBBox] yMin]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [[$tap findITerm Y] getNet]
    [$root findITerm X] connect $net
    foreach flop $flops {
      $flop setDoNotTouch 0
      [$flop findITerm CLK] connect $net
      $flop setDoNotTouch 1
    }
    lappend nets ${name}_net
    utl::info FLW 896 "$name: [llength $flops] spare flops below [$tap getName]."
  }
  if {[llength $nets]} {
    clock_tree_synthesis -clk_nets $nets -max_sink_slew 0.22
  }
}

# After the tree: each spare flop's clock from the nearest leaf of clk's tree, a buffer or inverter that drives
# flop clock pins, behind which only buffers and inverters stand and no SRAM read branch. Tree buffers left
# without loads come out. A layout may give a reach (um) beyond which the leaf, if the tree builder gave it a
# first or second drive for its own sinks, takes the fourth drive of its kind for the longer wire. Returns the names
# of the nets that lost or gained a pin, for a stage that routes them again.
proc connect_spare_clocks {{far_reach 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set leaves [dict create]
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {![spare_is_flop [$inst getMaster]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [spare_driver $net]}]
    if {$driver eq "NULL" || [dict exists $leaves [$driver getInst]]} {
      continue
    }
    set leaf [$driver getInst]
    if {[spare_is_buffer [$leaf getMaster]] && ![string match clk_read_* [$leaf getName]]
        && [spare_clock_port [$leaf findITerm A] clk_read_*] eq "clk"} {
      dict set leaves $leaf [spare_centre $leaf]
    }
  }
  if {[dict size $leaves] == 0 || [llength $spare_flops] == 0} {
    utl::error FLW 888 "[llength $spare_flops] spare flops and [dict size $leaves] clk leaf buffers: nothing to connect."
  }

  set moved 0
  set changed_nets {}
  set far_leaves [dict create]
  set reach_max 0.0
  set reach_sum 0.0
  set old_drivers [dict create]
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
    lassign [spare_centre $flop] x y
    set nearest NULL
    set nearest_distance Inf
    dict for {leaf place} $leaves {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set clock_pin [$flop findITerm CLK]
    set old_net [$clock_pin getNet]
    set old_driver [expr {$old_net eq "NULL" ? "NULL" : [spare_driver $old_net]}]
    if {$old_driver eq "NULL"} {
      set from "an undriven net"
    } else {
      set old_inst [$old_driver getInst]
      lassign [spare_centre $old_inst] old_x old_y
      set from [format "%s (%.1f um)" [$old_inst getName] [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]]
    }
    set to [format "%s (%.1f um)" [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    set leaf_net [[$nearest findITerm [lindex [spare_signal_pins [$nearest getMaster] OUTPUT] 0]] getNet]
    if {$leaf_net eq $old_net} {
      utl::info FLW 889 "[$flop getName]: CLK stays on $to."
    } else {
      lappend changed_nets [$leaf_net getName]
      if {$old_net ne "NULL"} {
        lappend changed_nets [$old_net getName]
      }
      set kept [$leaf_net isDoNotTouch]
      $leaf_net setDoNotTouch 0
      $flop setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      $leaf_net setDoNotTouch $kept
      if {$old_driver ne "NULL"} {
        dict set old_drivers [$old_driver getInst] 1
      }
      utl::info FLW 889 "[$flop getName]: CLK from $from to $to."
      incr moved
    }
    $flop setDoNotTouch 1
    if {$far_reach > 0 && $nearest_distance / double($dbu) > $far_reach} {
      dict set far_leaves $nearest 1
    }
    set reach_sum [expr {$reach_sum + $nearest_distance / double($dbu)}]
    set reach_max [expr {max($reach_max, $nearest_distance / double($dbu))}]
  }

  # Leaves that reach far
  foreach leaf [dict keys $far_leaves] {
    set name [[$leaf getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__(clk)?buf)_[12]$} $name -> family]} {
      set stronger [[ord::get_db] findMaster ${family}_4]
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $leaf swapMaster $stronger
      $leaf setDoNotTouch $kept
      utl::info FLW 892 "[$leaf getName]: $name to [$stronger getName] for a spare flop beyond $far_reach um."
    }
  }

  # Tree buffers left without loads, up to the first that still drives something
  set removed 0
  set pending {}
  foreach inst [dict keys $old_drivers] {
    lappend pending [$inst getName]
  }
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![spare_is_buffer [$inst getMaster]]} {
      continue
    }
    set output [[$inst findITerm [lindex [spare_signal_pins [$inst getMaster] OUTPUT] 0]] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL"} {
      lappend changed_nets [$input getName]
    }
    incr removed
    if {$input ne "NULL" && [spare_driver $input] ne "NULL"} {
      lappend pending [[[spare_driver $input] getInst] getName]
    }
  }
  utl::info FLW 890 [format "%d spare flops on clk leaf buffers, %d moved, %.1f um from their leaf on average and\
    %.1f um at most; %d tree buffers without loads removed." [llength $spare_flops] $moved \
    [expr {$reach_sum / [llength $spare_flops]}] $reach_max $removed]
  return [lsort -unique $changed_nets]
}
