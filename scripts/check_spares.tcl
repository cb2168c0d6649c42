# Spare cell groups of the compact derivative on a placed or final DEF
#   openroad -exit scripts/check_spares.tcl, with the environment of final_layout.tcl
# SPARE_STAGE=clock holds each spare flop to its nearest clk leaf buffer, on a layout with a clock tree; without it,
# the spare flops must sit on the core's clk net as at placement. The DEF carries no dont_touch, so the check holds
# the groups to their places, cells and wiring instead. SPARES_TAKEN names the list of spare cells that a metal
# revision took, which are held to their listed cells and places and must have left their ties.

source [file join [file dirname [info script]] final_layout.tcl]

set least_groups [expr {[info exists ::env(SPARE_LEAST_GROUPS)] ? $::env(SPARE_LEAST_GROUPS) : 48}]
set least_gates 12
set stage [expr {[info exists ::env(SPARE_STAGE)] && $::env(SPARE_STAGE) ne "" ? $::env(SPARE_STAGE) : "placed"}]
if {$stage ni {placed clock}} {
  puts "FAIL SPARE_STAGE is '$stage', not placed or clock"
  exit 1
}
read_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_buffer {master} {
  return [regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc is_tie {master} {
  return [regexp {__conb_[0-9]+$} [$master getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Port behind a pin through buffers and inverters only, and none through an SRAM read branch (clk_read_*)
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [drivers $net] 0]
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]] || [string match clk_read_* [[$driver getInst] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare cells that a metal revision took, with their cells and places as listed
set taken [dict create]
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
  need $::env(SPARES_TAKEN)
  set handle [open $::env(SPARES_TAKEN)]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [regexp {^chain\s+[0-9]+\s+[0-9]+$} $line]} {
      continue
    }
    if {![regexp {^(spare_(g[0-9]+)_\S+)\s+(g[0-9]+)\s+(sky130_fd_sc_hd__\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S} $line \
          -> name name_group group cell x y] || $name_group ne $group
        || ![string is double $x] || ![string is double $y]} {
      fail "line $number of $::env(SPARES_TAKEN) does not parse: $line"
    } elseif {[dict exists $taken $name]} {
      fail "$name is listed twice in $::env(SPARES_TAKEN)"
    } else {
      dict set taken $name [list $cell $x $y]
    }
  }
  close $handle
}

# Spare cells by group, and the placed cells they are counted against
set groups [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {__(fill|decap|tap)} [$master getName]]} {
    incr placed_cells
  }
  if {[regexp {^spare_g([0-9]+)_} [$inst getName]]} {
    dict lappend groups [regexp -inline {^spare_g[0-9]+} [$inst getName]] $inst
  } elseif {[string match spare_* [$inst getName]]} {
    fail "[$inst getName] is named as a spare but has no group"
  }
}
set spare_cells [llength [concat {*}[dict values $groups]]]
puts "FIGURE spare_groups [dict size $groups]"
puts "FIGURE spare_cells $spare_cells"
puts [format "FIGURE spare_share_pct %.2f (of %d placed cells)" \
  [expr {$placed_cells ? 100.0 * $spare_cells / $placed_cells : 0}] $placed_cells]
if {[dict size $taken] > 0} {
  set taken_groups [lsort -unique [lmap name [dict keys $taken] {regexp -inline {^spare_g[0-9]+} $name}]]
  puts "FIGURE spare_cells_taken [dict size $taken]"
  puts "FIGURE spare_groups_taken [llength $taken_groups]"
}
if {[dict size $groups] < $least_groups} {
  fail "[dict size $groups] spare groups, fewer than $least_groups"
}

# Reach: the largest distance from a standard cell to the centre of its nearest group, checked against
# SPARE_REACH_MAX (um) where a layout sets one
if {[info exists ::env(SPARE_REACH_MAX)] && $::env(SPARE_REACH_MAX) ne ""} {
  set group_centres {}
  dict for {group insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend group_centres [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  }
  set farthest {0.0 none}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {__(fill|decap|tap)} [$master getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set nearest Inf
    foreach {group_x group_y} $group_centres {
      set nearest [expr {min($nearest, abs($group_x - $x) + abs($group_y - $y))}]
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest [$inst getName]]
    }
  }
  set reach [expr {[lindex $farthest 0] / double($dbu)}]
  puts [format "FIGURE spare_reach_max_um %.1f %s" $reach [lindex $farthest 1]]
  if {$reach > $::env(SPARE_REACH_MAX)} {
    fail [format "%s is %.1f um from the nearest spare group, more than %s um" [lindex $farthest 1] $reach \
      $::env(SPARE_REACH_MAX)]
  }
}

# Clock that the spare flops take: the core's clk net at placement, the nearest leaf of clk's tree after it
set core_clock_nets [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {$stage eq "placed" && [clock_port $iterm] eq "clk" && ![string match spare_* [$inst getName]]} {
    dict incr core_clock_nets [$net getName]
  }
  set driver [lindex [drivers $net] 0]
  if {$stage eq "clock" && $driver ne "" && ![dict exists $leaves [$driver getInst]]} {
    set leaf [$driver getInst]
    if {[is_buffer [$leaf getMaster]] && ![string match clk_read_* [$leaf getName]] && [clock_port [$leaf findITerm A]] eq "clk"} {
      dict set leaves $leaf [centre $leaf]
    }
  }
}
set clock_nets {}
if {[dict size $core_clock_nets]} {
  lappend clock_nets [lindex [lsort -stride 2 -index 1 -integer -decreasing $core_clock_nets] 0]
}
set clock_port_net [expr {[$block findBTerm clk] eq "NULL" ? "NULL" : [[$block findBTerm clk] getNet]}]
if {$clock_port_net ne "NULL"} {
  lappend clock_nets [$clock_port_net getName]
}
if {$stage eq "clock" && [dict size $leaves] == 0} {
  fail "no clk leaf buffer drives a flop, so the layout has no clock tree"
}

# Tie cells of every group and the sites beside them
set tie_sites [dict create]
set tie_loads 0
set taken_found [dict create]
dict for {group insts} $groups {
  set flops 0
  set gates 0
  set ties 0
  set taken_flops 0
  set taken_gates 0
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$inst getName]

    # A taken cell keeps its cell and place, has left its ties and drives a load. A taken flop's reset, scan input
    # and scan enable have all left them.
    if {[dict exists $taken $name]} {
      dict set taken_found $name 1
      lassign [dict get $taken $name] listed_cell listed_x listed_y
      lassign [$inst getLocation] x y
      if {[$master getName] ne $listed_cell} {
        fail "taken $name is [$master getName], not $listed_cell as listed"
      }
      if {$x != round($listed_x * $dbu) || $y != round($listed_y * $dbu)} {
        fail [format "taken %s is at (%.3f, %.3f), not at (%s, %s) as listed" $name [um $x] [um $y] $listed_x $listed_y]
      }
      if {[is_flop $master]} {
        incr flops
        incr taken_flops
      } else {
        incr gates
        incr taken_gates
      }
      set untied {}
      foreach iterm [signal_iterms $inst INPUT] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin eq "CLK" && [is_flop $master]} {
          continue
        }
        if {$net eq "NULL"} {
          fail "taken $name/$pin is open"
          continue
        }
        set sources [drivers $net]
        if {[llength $sources] != 1 || [llength [$net getBTerms]] || ![is_tie [[[lindex $sources 0] getInst] getMaster]]} {
          lappend untied $pin
        }
      }
      if {[llength $untied] == 0} {
        fail "taken $name has every input on its ties"
      }
      foreach pin [expr {[is_flop $master] ? {RESET_B SCD SCE} : {}}] {
        if {$pin ni $untied} {
          fail "taken $name/$pin is still on its tie"
        }
      }
      set loads 0
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        fail "taken $name drives nothing"
      }
      continue
    }

    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }

    if {[is_tie $master]} {
      incr ties
      set box [$inst getBBox]
      dict lappend tie_sites [$box yMin] [list [expr {[$box xMin] - $site}] [$box xMin] $name] \
        [list [$box xMax] [expr {[$box xMax] + $site}] $name]
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          fail "tie net [$net getName] of $name reaches a port"
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match ${group}_* [[$load getInst] getName]]} {
            fail "tie net [$net getName] of $name reaches [[$load getInst] getName], outside $group"
          }
        }
        set tie_loads [expr {max($tie_loads, [llength [$net getITerms]] - 1)}]
      }
      continue
    }

    if {[is_flop $master]} {
      incr flops
      if {![regexp {__sdfrtp_[0-9]+$} [$master getName]]} {
        fail "$name is [$master getName], not the core's reset scan flop"
      }
    } else {
      incr gates
    }

    # Inputs on a tie cell of the group, at the level that the pin needs
    foreach iterm [signal_iterms $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [is_flop $master]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$name/$pin is open"
        continue
      }
      set sources [drivers $net]
      if {[llength $sources] != 1 || [llength [$net getBTerms]]} {
        fail "$name/$pin is on [$net getName], which has [llength $sources] drivers and [llength [$net getBTerms]] ports"
        continue
      }
      set source [lindex $sources 0]
      set source_inst [$source getInst]
      set level [[$source getMTerm] getName]
      if {![is_tie [$source_inst getMaster]] || ![string match ${group}_* [$source_inst getName]]} {
        fail "$name/$pin is driven by [$source_inst getName], not by a tie cell of $group"
      } elseif {$pin eq "RESET_B" && $level ne "HI"} {
        fail "$name/RESET_B is tied $level, which holds the flop in reset"
      } elseif {$pin in {D SCD SCE} && [is_flop $master] && $level ne "LO"} {
        fail "$name/$pin is tied $level, not low"
      }
    }

    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fail "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  if {$flops != 2 || $gates < $least_gates || $ties == 0} {
    fail "$group holds $flops flops, $gates gates and $ties tie cells, not 2, $least_gates or more, and 1 or more"
  }
  if {$taken_flops + $taken_gates > 0} {
    puts "note $group: $taken_flops of $flops flops and $taken_gates of $gates gates taken"
  }
}
foreach name [dict keys $taken] {
  if {![dict exists $taken_found $name]} {
    fail "taken $name is not in the layout"
  }
}

# A free site each side of every tie cell: fill alone may take it
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {__fill_[0-9]+$} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $tie_sites [$box yMin]]} {
    continue
  }
  foreach free [dict get $tie_sites [$box yMin]] {
    lassign $free x0 x1 tie
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      fail "[$inst getName] takes the free site beside $tie"
      incr crowded
    }
  }
}

# Clock pins of the spare flops
set reach_max 0.0
foreach inst [concat {*}[dict values $groups]] {
  if {![is_flop [$inst getMaster]] || [dict exists $taken [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/CLK is open"
    continue
  }
  if {$stage eq "placed"} {
    if {[$net getName] ni $clock_nets} {
      fail "[$inst getName]/CLK is on [$net getName], not on clk's net ([join $clock_nets {, }])"
    }
    continue
  }
  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance Inf
  dict for {leaf place} $leaves {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set driver [lindex [drivers $net] 0]
  if {$driver eq "" || ![dict exists $leaves [$driver getInst]]} {
    fail "[$inst getName]/CLK is on [$net getName], which no clk leaf buffer drives"
    continue
  }
  lassign [dict get $leaves [$driver getInst]] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  if {$distance > $nearest_distance + $site} {
    fail [format "%s/CLK is on %s at %.1f um, but %s is %.1f um away" [$inst getName] \
      [[$driver getInst] getName] [expr {$distance / double($dbu)}] [$nearest getName] \
      [expr {$nearest_distance / double($dbu)}]]
  }
  set reach_max [expr {max($reach_max, $distance / double($dbu))}]
}
if {$stage eq "clock"} {
  puts [format "note spare flops at most %.1f um from their clk leaf buffer" $reach_max]
}
puts "note at most $tie_loads loads on a spare tie net"

set flop_clocks [expr {$stage eq "clock" ? "their nearest clk leaf buffer" : "clk's net"}]
if {$::failures == 0 && [dict size $taken] == 0} {
  pass "[dict size $groups] spare groups, $spare_cells cells, fixed, tied within their groups, outputs open,\
    a free site beside every tie cell, flops on $flop_clocks"
} elseif {$::failures == 0} {
  pass "[dict size $groups] spare groups, $spare_cells cells, of which [dict size $taken] taken in\
    [llength $taken_groups] groups are in place, off their ties and driving loads, and the other\
    [expr {$spare_cells - [dict size $taken]}] fixed, tied within their groups, outputs open, flops on $flop_clocks,\
    with a free site beside every tie cell"
}
finish
