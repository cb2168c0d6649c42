# Scan chains by location, and the scan_en tree
#
# Chains 0 to 6 hold the clk flops, cut into seven bands of equal count from
# south to north; chain 7 holds the pclk flops. Each chain runs through its band
# in columns from west to east, up one column and down the next. No chain ends on
# the first stage of a synchronizer, whose output would then reach a port.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set clk_chains 7
set column_width 40.0
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set enable_leaf_fanout 16
set enable_leaf_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set enable_fanout 8
set enable_buffer [$db findMaster sky130_fd_sc_hd__buf_8]

# Connectivity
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

proc is_scan_flop {master} {
  return [expr {[is_flop $master] && [$master findMTerm SCD] ne "NULL"}]
}

# Port that clocks a pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose data comes straight from another domain's flop, or from a tie
# cell as in a reset synchronizer, is a synchronizer's first stage
proc is_first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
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
      return [expr {[clock_source [$inst findITerm CLK]] ne $domain}]
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [[$iterm getInst] getBlock]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Net behind an input port and the port buffer that the placer may have added
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 821 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__buf_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [net_of [$buffer findITerm X] "${name}_buffered"]
  }
  return $net
}

# Columns of the given width from west to east, alternately up and down
proc serpentine {flops width_dbu} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set column [expr {int($x / $width_dbu)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Domains
# Spare flops (spare_*) stay off the chains, since their scan inputs are tied with the rest of their group.
set by_domain [dict create clk {} pclk {}]
set first_stages [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {![is_scan_flop $master]} {
    utl::error FLW 822 "Flop [$inst getName] has no scan input."
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![dict exists $by_domain $domain]} {
    utl::error FLW 823 "Flop [$inst getName] is clocked from '$domain', not clk or pclk."
  }
  dict lappend by_domain $domain $inst
  if {[is_first_stage $inst $domain]} {
    dict set first_stages $inst 1
  }
}
utl::info FLW 824 "Scan flops: [llength [dict get $by_domain clk]] on clk,\
  [llength [dict get $by_domain pclk]] on pclk, [dict size $first_stages] synchronizer first stages."
if {$spare_flops > 0} {
  utl::info FLW 833 "$spare_flops spare flops left off the chains."
}

# Chains
set clk_flops {}
foreach flop [dict get $by_domain clk] {
  lappend clk_flops [list [lindex [location $flop] 1] $flop]
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set band_size [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
set chains {}
for {set i 0} {$i < $clk_chains} {incr i} {
  set band {}
  foreach item [lrange $clk_flops [expr {$i * $band_size}] [expr {($i + 1) * $band_size - 1}]] {
    lappend band [lindex $item 1]
  }
  lappend chains $band
}
lappend chains [dict get $by_domain pclk]

set width_dbu [expr {int($column_width * $dbu)}]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [serpentine [lindex $chains $i] $width_dbu]
  if {[llength $chain] == 0} {
    utl::error FLW 825 "Scan chain $i is empty."
  }

  # Move the nearest ordinary flop to the end when a first stage would close the chain
  if {[dict exists $first_stages [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stages [lindex $chain $k]]} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 826 "Scan chain $i holds only synchronizer first stages."
    }
    set last [lindex $chain $k]
    set chain [concat [lreplace $chain $k $k] [list $last]]
  }

  # Scan input to the first flop, each flop's Q to the next one's SCD
  set previous [port_net "scan_in\[$i\]"]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
  }

  # A new buffer drives scan_out in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$i\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_${i}_chain"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${i}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [location [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Drop the tie and buffers that drove only the port
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_iterm $old_net]
    set loads [expr {[llength [$old_net getITerms]] - ($driver ne "NULL")}]
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next NULL
    if {[is_buffer $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![regexp {__conb_[0-9]+$} [$master getName]]} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $next
  }

  utl::info FLW 827 "Scan chain $i: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]."
}

# scan_en tree
#
# The placer buffers scan_en as a timed net, with inverter pairs wherever timing
# asked. That network is taken out and the enables get a tree by location: the
# pins are split in halves across the longer side of their box until a group fits
# one buffer, and the buffers are grouped the same way up to the port.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set root [port_net scan_en]
set enables {}
set old_buffers [dict create]
set pending [list $root 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inversions]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop $master]} {
      if {$inversions % 2} {
        utl::error FLW 830 "scan_en reaches [$inst getName] inverted."
      }
      lappend enables $iterm
    } elseif {$net ne $root && ![is_buffer $master]} {
      utl::error FLW 831 "scan_en buffering also drives [$inst getName]."
    } elseif {[is_buffer $master]} {
      dict set old_buffers $inst 1
      lappend pending [[$inst findITerm [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]] getNet] \
        [expr {$inversions + [regexp {inv} [$master getName]]}]
    }
  }
}
foreach iterm $enables {
  $iterm disconnect
  $iterm connect $root
}
foreach inst [dict keys $old_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

set sinks {}
foreach iterm $enables {
  lassign [location [$iterm getInst]] x y
  lappend sinks [list $x $y $iterm]
}
set level 0
set fanout $enable_leaf_fanout
set master $enable_leaf_buffer
while {[llength $sinks] > $fanout} {
  set next {}
  set index 0
  foreach group [split_groups $sinks $fanout] {
    # A buffer and its net must not share a name, since netlist readers take both as one identifier
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block "${name}_net"]
    set buffer [odb::dbInst_create $block $master $name]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  utl::info FLW 828 "scan_en tree level $level: $index buffers of [$master getName]."
  set sinks $next
  set fanout $enable_fanout
  set master $enable_buffer
  incr level
}
utl::info FLW 832 "scan_en drives [llength $enables] enables, [dict size $old_buffers] placement buffers removed."

# Scan inputs
# Stitching joins each scan_in port straight to its chain's first flop, since the RTL reads no scan input and the
# placer buffers none. Sign-off wants a buffer at every port that switches, and hold repair puts one on only some of
# them, so each gets its own buffer at the port, which detailed placement then legalizes.
set core [$block getCoreArea]
for {set i 0} {$i < 8} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if {![llength $loads]} {
    utl::error FLW 865 "scan_in\[$i\] drives nothing after stitching."
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${i}_buffer"]
  set buffered [odb::dbNet_create $block "scan_in_${i}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 866 "Each of the 8 scan inputs has a buffer at its port."

# New buffers on the supplies
global_connect
