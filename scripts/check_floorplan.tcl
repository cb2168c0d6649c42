# Floorplan and scan targets, held on the placed design
#   PLACED=3_place.odb FLOORPLAN=2_floorplan.odb openroad -exit scripts/check_floorplan.tcl
# A .def needs TECH_LEF, SC_LEF and ADDITIONAL_LEFS in the environment as well. SPARES_TAKEN names the list of
# spare cells that a metal revision took, whose flops the chains then hold.

set script [file normalize [info script]]
set flow_config [file join [file dirname $script] .. flow config.mk]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc load_design {path} {
  if {![file exists $path]} {
    puts "FAIL design file $path is missing"
    exit 1
  }
  if {[file extension $path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_um2 {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK" || ([string match CORE* $type] && $type ne "CORE_SPACER")} {
      set used [expr {$used + [area_um2 [$inst getBBox]]}]
    }
  }
  return [expr {100.0 * $used / [area_um2 [$block getCoreArea]]}]
}

# Start utilization, measured on the floorplan in a session of its own
if {[info exists ::env(CHECK_UTILIZATION_OF)]} {
  load_design $::env(CHECK_UTILIZATION_OF)
  puts [format "UTILIZATION %.3f" [utilization]]
  exit 0
}

# Scan chains alone, on a final layout that final_layout.tcl reads (FINAL_DEF and LEFS), such as a metal
# revision's, when CHECK_CHAINS_ONLY is set
set chains_only [expr {[info exists ::env(CHECK_CHAINS_ONLY)] && $::env(CHECK_CHAINS_ONLY) ne ""}]
if {$chains_only} {
  source [file join [file dirname $script] final_layout.tcl]
  read_layout
} else {
  foreach name {PLACED FLOORPLAN} {
    if {![info exists ::env($name)]} {
      puts "FAIL $name is not set"
      exit 1
    }
  }
  set ::env(CHECK_UTILIZATION_OF) $::env(FLOORPLAN)
  if {[catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} output]
      || ![regexp {UTILIZATION ([0-9.]+)} $output -> start_utilization]} {
    puts $output
    puts "FAIL the floorplan's utilization could not be measured"
    exit 1
  }
  unset ::env(CHECK_UTILIZATION_OF)

  load_design $::env(PLACED)
}
set block [ord::get_db_block]

# Targets of a layout other than revision A's, by environment: utilization at the floorplan (%), the top of the
# west edge's pin span (um), streams between the side columns (1), and a bound on the densest flop square (%)
proc target {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

if {!$chains_only} {
  # Utilization and outline
  set utilization_target [target CHECK_UTILIZATION 45.0]
  if {abs($start_utilization - $utilization_target) <= 1.0} {
    pass [format "utilization %.1f%% at the floorplan, target %.1f%%" $start_utilization $utilization_target]
  } else {
    fail [format "utilization %.1f%% at the floorplan, not %.1f%%" $start_utilization $utilization_target]
  }

  set die [$block getDieArea]
  set die_width [um [expr {[$die xMax] - [$die xMin]}]]
  set die_height [um [expr {[$die yMax] - [$die yMin]}]]
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio / 1.6 - 1) <= 0.005} {
    pass [format "outline %.2f x %.2f um, %.3f:1, long edges north and south" $die_width $die_height $ratio]
  } else {
    fail [format "outline %.2f x %.2f um is %.3f:1, not 1.6:1 wide" $die_width $die_height $ratio]
  }

  # Macros
  set orientation {6a MY 6b R180 7a MY 7b R0 8a MY 8b R0 9a R0 9b MX}
  # The five flop levels derivative adds level 5 as an inner west column, port 0 toward the centre
  set level5_column [target CHECK_LEVEL5_COLUMN 0]
  if {$level5_column} {
    lappend orientation 5a MY 5b R180
  }
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {![regexp {u_level([0-9])[./].*u_mem_([ab])[./]u_macro$} [$inst getName] -> level half]} {
      fail "macro [$inst getName] is no level memory"
      continue
    }
    dict set macros $level$half $inst
  }
  if {[lsort [dict keys $macros]] ne [lsort [dict keys $orientation]]} {
    fail "macros found: [lsort [dict keys $macros]], expected level [expr {$level5_column ? 5 : 6}] to 9 pairs"
  }

  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set boxes [dict create]
  dict for {key inst} $macros {
    set box [$inst getBBox]
    dict set boxes $key [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] ne [dict get $orientation $key]} {
      fail "macro $key is [$inst getOrient], not [dict get $orientation $key]"
    }
    if {![$inst isFixed]} {
      fail "macro $key is not fixed"
    }
    set top [lindex [dict get $boxes $key] 3]
    set phase [expr {fmod($top - 0.8, 6.9)}]
    if {$phase > 0.05 && $phase < 6.85} {
      fail [format "macro %s top edge %.2f um is not 0.8 um above a multiple of 6.9 um" $key $top]
    }
  }

  proc centre {box axis} {
    return [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2.0}]
  }

  # The U: level 6 west, 7 and 8 north with 7 west of 8, level 9 east, a above b
  if {[dict size $boxes] == [dict size $orientation]} {
    set width [expr {$core_x1 - $core_x0}]
    set height [expr {$core_y1 - $core_y0}]
    set u_ok 1
    foreach key {6a 6b} {
      if {[centre [dict get $boxes $key] 0] > $core_x0 + 0.25 * $width} {
        set u_ok 0
      }
    }
    foreach key {9a 9b} {
      if {[centre [dict get $boxes $key] 0] < $core_x0 + 0.75 * $width} {
        set u_ok 0
      }
    }
    foreach key {7a 7b 8a 8b} {
      if {[centre [dict get $boxes $key] 1] < $core_y0 + 0.75 * $height} {
        set u_ok 0
      }
    }
    if {[centre [dict get $boxes 7b] 0] > [centre [dict get $boxes 8a] 0]
        || [centre [dict get $boxes 6a] 1] < [centre [dict get $boxes 6b] 1]
        || [centre [dict get $boxes 9a] 1] < [centre [dict get $boxes 9b] 1]} {
      set u_ok 0
    }
    if {$level5_column} {
      set west_edge [tcl::mathfunc::max [lindex [dict get $boxes 6a] 2] [lindex [dict get $boxes 6b] 2]]
      if {[lindex [dict get $boxes 5a] 0] < $west_edge || [lindex [dict get $boxes 5b] 0] < $west_edge
          || [centre [dict get $boxes 5a] 0] > $core_x0 + 0.5 * $width
          || [centre [dict get $boxes 5a] 1] < [centre [dict get $boxes 5b] 1]} {
        set u_ok 0
      }
    }
    if {$u_ok} {
      pass "macros along the U: level [expr {$level5_column ? "6 and then 5" : 6}] west, 7 and 8 north, 9 east"
    } else {
      fail "macros are not along the U of levels 6 to 9"
    }
  }

  # Channels: 60 um to every facing macro, and flush or 60 um to the core edge.
  # The band of each channel next to a macro must hold rows with taps.
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend taps [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  proc taps_in {x0 y0 x1 y1} {
    set count 0
    foreach {x y} $::taps {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr count
      }
    }
    return $count
  }

  set channel_faults 0
  dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    set gaps [dict create \
      west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
      south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
    dict for {other other_box} $boxes {
      if {$other eq $key} {
        continue
      }
      lassign $other_box u0 v0 u1 v1
      if {$v0 < $y1 && $v1 > $y0} {
        if {$u0 >= $x1 && $u0 - $x1 < [dict get $gaps east]} {
          dict set gaps east [expr {$u0 - $x1}]
        }
        if {$u1 <= $x0 && $x0 - $u1 < [dict get $gaps west]} {
          dict set gaps west [expr {$x0 - $u1}]
        }
      }
      if {$u0 < $x1 && $u1 > $x0} {
        if {$v0 >= $y1 && $v0 - $y1 < [dict get $gaps north]} {
          dict set gaps north [expr {$v0 - $y1}]
        }
        if {$v1 <= $y0 && $y0 - $v1 < [dict get $gaps south]} {
          dict set gaps south [expr {$y0 - $v1}]
        }
      }
      if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
        fail "macros $key and $other overlap"
        incr channel_faults
      }
    }
    dict for {side gap} $gaps {
      if {$gap < -0.01 || ($gap > 0.01 && $gap < 59.99)} {
        fail [format "macro %s has a %.2f um channel on its %s side" $key $gap $side]
        incr channel_faults
        continue
      }
      if {$gap <= 0.01} {
        continue
      }
      set band [expr {min($gap, 60.0)}]
      switch $side {
        west  { set region [list [expr {$x0 - $band}] $y0 $x0 $y1] }
        east  { set region [list $x1 $y0 [expr {$x1 + $band}] $y1] }
        south { set region [list $x0 [expr {$y0 - $band}] $x1 $y0] }
        north { set region [list $x0 $y1 $x1 [expr {$y1 + $band}]] }
      }
      if {[taps_in {*}$region] == 0} {
        fail "the $side channel of macro $key has no rows with taps"
        incr channel_faults
      }
    }
  }
  if {$channel_faults == 0 && [dict size $boxes] > 0} {
    pass "every macro has channels of 60 um or more, with rows and taps, or sits flush"
  }

  # Channels of the west columns: level 6's step between the columns, level 5's step in its pair's gap, and the
  # wires to the centre above both columns
  if {$level5_column && [dict size $boxes] == [dict size $orientation]} {
    set row_bottom [tcl::mathfunc::min [lindex [dict get $boxes 7a] 1] [lindex [dict get $boxes 7b] 1]]
    set widths [dict create \
      "level 6's step channel" [list [expr {[lindex [dict get $boxes 5a] 0] - [lindex [dict get $boxes 6a] 2]}] \
        [target CHECK_STEP_CHANNEL 150.0]] \
      "level 5's gap" [list [expr {[lindex [dict get $boxes 5a] 1] - [lindex [dict get $boxes 5b] 3]}] \
        [target CHECK_LEVEL5_GAP 250.0]] \
      "channel above the west columns" [list [expr {$row_bottom - max([lindex [dict get $boxes 5a] 3], \
        [lindex [dict get $boxes 6a] 3])}] [target CHECK_WEST_TOP_CHANNEL 100.0]]]
    dict for {name figures} $widths {
      lassign $figures width least
      if {$width >= $least - 0.01} {
        pass [format "%s %.1f um, at least %.1f um" $name $width $least]
      } else {
        fail [format "%s %.1f um, not the %.1f um of the floorplan" $name $width $least]
      }
    }
  }

  # Pins
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set middle_x [expr {($die_x0 + $die_x1) / 2}]
  set middle_y [expr {($die_y0 + $die_y1) / 2}]
  set west_top [target CHECK_WEST_PIN_TOP $middle_y]
  set layer_order {li1 met1 met2 met3 met4 met5}
  set pin_faults 0
  set stream_in_x {}
  set stream_out_x {}
  set clock_x {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      incr pin_faults
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {[um [$shape xMin]] / 2 + [um [$shape xMax]] / 2}]
    set y [expr {[um [$shape yMin]] / 2 + [um [$shape yMax]] / 2}]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne "met5"} {
        fail "supply port $name is on $layer, not on the met5 straps"
        incr pin_faults
      }
      continue
    }
    if {[lsearch $layer_order $layer] > [lsearch $layer_order met4]} {
      fail "port $name is on $layer, above met4"
      incr pin_faults
    }
    set side [expr {abs($y - $die_y0) < 1 ? "south" : abs($y - $die_y1) < 1 ? "north" :
                    abs($x - $die_x0) < 1 ? "west" : abs($x - $die_x1) < 1 ? "east" : "inside"}]
    set base [regsub {\[[0-9]+\]$} $name ""]
    if {[string match s_axis_* $base]} {
      set wanted [expr {$side eq "south" && $x < $middle_x}]
      lappend stream_in_x $x
    } elseif {[string match m_axis_* $base]} {
      set wanted [expr {$side eq "south" && $x > $middle_x}]
      lappend stream_out_x $x
    } elseif {$base in {clk rst_n}} {
      set wanted [expr {$side eq "south"}]
      lappend clock_x $x
    } elseif {$base in {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr irq
                        test_mode scan_en scan_in scan_out}} {
      set wanted [expr {$side eq "west" && $y < $west_top}]
    } else {
      fail "port $name has no side in the floorplan"
      incr pin_faults
      continue
    }
    if {!$wanted} {
      fail [format "port %s is on the %s side at (%.1f, %.1f)" $name $side $x $y]
      incr pin_faults
    }
  }
  if {[llength $clock_x] != 2 || [llength $stream_in_x] == 0 || [llength $stream_out_x] == 0
      || [tcl::mathfunc::max {*}$stream_in_x] > [tcl::mathfunc::min {*}$clock_x]
      || [tcl::mathfunc::max {*}$clock_x] > [tcl::mathfunc::min {*}$stream_out_x]} {
    fail "clk and rst_n do not stand between the input and output streams"
    incr pin_faults
  }
  if {[llength $clock_x] == 2 && max(abs([lindex $clock_x 0] - $middle_x), abs([lindex $clock_x 1] - $middle_x)) > 15.0} {
    fail [format "clk and rst_n at %.2f and %.2f um are not within 15 um of the middle, %.2f um" {*}$clock_x $middle_x]
    incr pin_faults
  }
  if {[target CHECK_STREAMS_BETWEEN_COLUMNS 0] && [dict size $boxes] == 8 && [llength $stream_in_x] > 0
      && [llength $stream_out_x] > 0} {
    set west_column [expr {max([lindex [dict get $boxes 6a] 2], [lindex [dict get $boxes 6b] 2])}]
    set east_column [expr {min([lindex [dict get $boxes 9a] 0], [lindex [dict get $boxes 9b] 0])}]
    if {[tcl::mathfunc::min {*}$stream_in_x] < $west_column || [tcl::mathfunc::max {*}$stream_out_x] > $east_column} {
      fail [format "stream pins reach %.1f to %.1f um, outside the side columns at %.1f and %.1f um" \
        [tcl::mathfunc::min {*}$stream_in_x] [tcl::mathfunc::max {*}$stream_out_x] $west_column $east_column]
      incr pin_faults
    }
  }
  if {$pin_faults == 0} {
    pass [format "pins: streams south (input west, output east, clk and rst_n within 15 um of the middle between),\
      APB and test on the west edge below %.1f um" $west_top]
  }

  # Routing layers in the flow's settings
  set settings [dict create]
  set handle [open $flow_config r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
  set layer_faults 0
  foreach {key wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
    if {[info exists ::env($key)]} {
      set value $::env($key)
    }
    if {$value ne $wanted} {
      fail "$key is '$value', not $wanted"
      incr layer_faults
    }
  }
  set clock_layer [expr {[dict exists $settings MIN_CLK_ROUTING_LAYER] ? [dict get $settings MIN_CLK_ROUTING_LAYER] : ""}]
  if {[lsearch $layer_order $clock_layer] < 1 || [lsearch $layer_order $clock_layer] > 4} {
    fail "MIN_CLK_ROUTING_LAYER is '$clock_layer', outside met1 to met4"
    incr layer_faults
  }
  if {$layer_faults == 0} {
    pass "signals and clocks routed on met1 to met4"
  }
}

# Scan: connectivity helpers
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input port behind a pin, through buffers and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {__conb_[0-9]+$} [$master getName]]} {
      return 1
    }
    if {[is_flop $master]} {
      return [expr {[source_port [$inst findITerm CLK]] ne $domain}]
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Scan inputs and output ports reached from a net through buffers
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found port $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found pin $iterm
      } elseif {[is_buffer [$inst getMaster]]} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Spare cells that a metal revision took, and the lengths that its list gives the changed chains
set taken [dict create]
set listed_lengths [dict create]
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
  if {![file exists $::env(SPARES_TAKEN)]} {
    puts "FAIL $::env(SPARES_TAKEN) is missing"
    exit 1
  }
  set handle [open $::env(SPARES_TAKEN)]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(spare_(g[0-9]+)_\S+)\s+(g[0-9]+)\s+(sky130_fd_sc_hd__\w+)\s+-?[0-9.]+\s+-?[0-9.]+\s+\S} $line \
          -> name name_group group cell] && $name_group eq $group} {
      set inst [$block findInst $name]
      if {[dict exists $taken $name]} {
        fail "taken $name is listed twice"
      } elseif {$inst eq "NULL"} {
        fail "taken $name is not in the layout"
      } elseif {[[$inst getMaster] getName] ne $cell} {
        fail "taken $name is [[$inst getMaster] getName], not $cell as listed"
      }
      dict set taken $name $cell
    } elseif {[regexp {^chain\s+([0-9]+)\s+([0-9]+)$} $line -> chain length] && $chain < 8} {
      dict set listed_lengths $chain $length
    } else {
      fail "line $number of $::env(SPARES_TAKEN) does not parse: $line"
    }
  }
  close $handle
}

# Scan flops and their domains; spare flops (spare_*) stay off the chains, but for those taken
set scan_flops [dict create]
set plain_flops 0
set spare_flops 0
set taken_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {[dict exists $taken [$inst getName]]} {
    incr taken_flops
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    incr plain_flops
    continue
  }
  dict set scan_flops $inst [source_port [$inst findITerm CLK]]
}
if {$plain_flops == 0} {
  pass "every one of [dict size $scan_flops] flops is a scan flop"
} else {
  fail "$plain_flops flops have no scan input"
}
if {$spare_flops > 0 && [dict size $taken] == 0} {
  pass "$spare_flops spare flops left off the chains"
} elseif {$spare_flops > 0 || $taken_flops > 0} {
  pass "$spare_flops spare flops left off the chains, $taken_flops taken as scan flops"
}

# Chains from scan_in to scan_out
set chained [dict create]
for {set i 0} {$i < 8} {incr i} {
  set wanted_domain [expr {$i < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$i\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set last NULL
  set chain_fault ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 2} {
      set chain_fault "forks or stops after $length flops ([expr {[llength $next] / 2}] successors)"
      break
    }
    lassign $next kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "scan_out\[$i\]"} {
        set chain_fault "ends on [$item getName]"
      }
      break
    }
    set flop [$item getInst]
    if {[dict exists $chained $flop]} {
      set chain_fault "meets [$flop getName] a second time"
      break
    }
    if {![dict exists $scan_flops $flop]} {
      set chain_fault "holds [$flop getName], which is not in the table of scan flops"
      break
    }
    dict set chained $flop $i
    set domain [dict get $scan_flops $flop]
    if {$domain ne $wanted_domain} {
      set chain_fault "holds [$flop getName] on '$domain'"
      break
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set chain_fault "stops at [$flop getName], whose Q is open"
      break
    }
  }
  if {$chain_fault eq "" && $last ne "NULL" && [is_first_stage $last $wanted_domain]} {
    set chain_fault "ends on synchronizer first stage [$last getName]"
  }
  if {$chain_fault eq "" && [dict exists $listed_lengths $i] && [dict get $listed_lengths $i] != $length} {
    set chain_fault "holds $length flops, but the list of taken spares gives [dict get $listed_lengths $i]"
  }
  if {$chain_fault eq "" && $length > 0} {
    pass "scan chain $i on $wanted_domain: $length flops"
  } else {
    fail "scan chain $i $chain_fault"
  }
}
foreach name [dict keys $taken] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $scan_flops $inst] && ![dict exists $chained $inst]} {
    puts "note taken $name is on no chain"
  }
}
if {[dict size $chained] == [dict size $scan_flops]} {
  pass "every scan flop is on a chain"
} else {
  fail "[expr {[dict size $scan_flops] - [dict size $chained]}] scan flops are on no chain"
}

# scan_en reaches every enable through a tree of buffers
set enable_fanout 0
set enable_faults 0
set port [$block findBTerm scan_en]
set pending [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [list [$port getNet]]}]
set enables 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
    } elseif {[is_buffer [$inst getMaster]]} {
      lappend pending [output_of $inst]
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
if {$enables == [dict size $scan_flops] && $enable_fanout <= 32} {
  pass "scan_en reaches $enables enables through buffers, at most $enable_fanout loads a net"
} else {
  fail "scan_en reaches $enables of [dict size $scan_flops] enables, up to $enable_fanout loads a net"
}

if {!$chains_only} {
  # Density around the flops, for the record
  set bin 27.2
  set bins [dict create]
  set flop_bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {int([um [$box xMin]] / $bin)}] [expr {int([um [$box yMin]] / $bin)}]]
    set sum [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
    dict set bins $key [expr {$sum + [area_um2 $box]}]
    if {[is_flop $master]} {
      dict set flop_bins $key 1
    }
  }
  set densest 0.0
  foreach key [dict keys $flop_bins] {
    set densest [expr {max($densest, [dict get $bins $key] / ($bin * $bin))}]
  }
  set density_bound [target CHECK_FLOP_DENSITY_MAX ""]
  if {$density_bound eq ""} {
    puts [format "note densest %.1f um square with flops holds %.0f%% cells" $bin [expr {100 * $densest}]]
  } elseif {100 * $densest <= $density_bound} {
    pass [format "densest %.1f um square with flops holds %.0f%% cells, at most %s%%" $bin [expr {100 * $densest}] $density_bound]
  } else {
    fail [format "densest %.1f um square with flops holds %.0f%% cells, above %s%%" $bin [expr {100 * $densest}] $density_bound]
  }
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
