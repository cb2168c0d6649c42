# Scan chain lengths for the shift simulation, from the stitching log, checked against the netlist
# Usage: tclsh scripts/scan_shift.tcl NETLIST STITCH_LOG PLUSARGS

lassign $argv netlist stitch_log plusargs
if {$plusargs eq ""} {
  puts stderr "usage: tclsh scan_shift.tcl NETLIST STITCH_LOG PLUSARGS"
  exit 2
}
set chains 8
set failures 0

# Stitched lengths
set stitched [dict create]
set handle [open $stitch_log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {Scan chain ([0-9]+): ([0-9]+) flops} $line -> chain length]} {
    dict set stitched $chain $length
  }
}
close $handle

# Spare cells that a metal revision took, from the list that SPARES_TAKEN names. Its flops are traced as scan
# flops, and the length that it gives a changed chain must match the log.
set taken [dict create]
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
  if {![file exists $::env(SPARES_TAKEN)]} {
    puts "spares taken: $::env(SPARES_TAKEN) is missing"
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
      if {[dict exists $taken $name]} {
        puts "spares taken: $name is listed twice"
        incr failures
      }
      dict set taken $name $cell
    } elseif {[regexp {^chain\s+([0-9]+)\s+([0-9]+)$} $line -> chain length]} {
      if {![dict exists $stitched $chain] || [dict get $stitched $chain] != $length} {
        puts "spares taken: chain $chain of $length flops, but the log $stitch_log gives\
          [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : "none"}]"
        incr failures
      }
    } else {
      puts "spares taken: line $number of $::env(SPARES_TAKEN) does not parse: $line"
      incr failures
    }
  }
  close $handle
}

# Drivers, assigns and scan inputs of the netlist
set handle [open $netlist]
set text [read $handle]
close $handle

set driver [dict create]
set alias [dict create]
set scan_data [dict create]
set scan_flops 0
set spare_flops 0
set found [dict create]

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set alias $left $right
    continue
  }
  if {![regexp {^(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name pins]} {
    continue
  }

  # Escaped net names end at the first blank
  set connections [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $pins] {
    dict set connections $pin $net
  }

  if {[dict exists $taken $name]} {
    dict set found $name $cell
  }

  # Spare flops (spare_*) stay off the chains, but for those taken
  if {[regexp {__s[a-z]*df[a-z]*_[0-9]+$} $cell] && [string match spare_* $name] && ![dict exists $taken $name]} {
    incr spare_flops
  } elseif {[regexp {__s[a-z]*df[a-z]*_[0-9]+$} $cell]} {
    incr scan_flops
    foreach output {Q Q_N} {
      if {[dict exists $connections $output]} {
        dict set driver [dict get $connections $output] [list flop $name [expr {$output eq "Q_N"}]]
      }
    }
    if {[dict exists $connections SCD]} {
      dict set scan_data $name [dict get $connections SCD]
    }
  } elseif {[regexp {__(clk)?(inv|bufinv)[a-z0-9]*_[0-9]+$} $cell] && [dict exists $connections Y]} {
    dict set driver [dict get $connections Y] [list buffer [dict get $connections A] 1]
  } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $cell] && [dict exists $connections X]} {
    dict set driver [dict get $connections X] [list buffer [dict get $connections A] 0]
  } else {
    # a buffer with its output unconnected (the router's antenna loads) drives nothing
    foreach output {X Y Q GCLK HI LO} {
      if {[dict exists $connections $output]} {
        dict set driver [dict get $connections $output] [list logic $name 0]
      }
    }
  }
}

# Each chain from its output port back to its input port
set visited [dict create]
set arguments {}
for {set i 0} {$i < $chains} {incr i} {
  set net "scan_out\[$i\]"
  set length 0
  set inversions 0
  while {$net ne "scan_in\[$i\]"} {
    if {[dict exists $alias $net]} {
      set net [dict get $alias $net]
      continue
    }
    if {![dict exists $driver $net]} {
      puts "scan chain $i: net $net has no driver"
      incr failures
      break
    }
    lassign [dict get $driver $net] kind source inverted
    incr inversions $inverted
    if {$kind eq "buffer"} {
      set net $source
    } elseif {$kind eq "flop"} {
      if {[dict exists $visited $source]} {
        puts "scan chain $i: flop $source is reached a second time"
        incr failures
        break
      }
      dict set visited $source $i
      incr length
      if {![dict exists $scan_data $source]} {
        puts "scan chain $i: flop $source has no scan input"
        incr failures
        break
      }
      set net [dict get $scan_data $source]
    } else {
      puts "scan chain $i: net $net is driven by $source, which is not a buffer or a scan flop"
      incr failures
      break
    }
  }

  if {![dict exists $stitched $i]} {
    puts "scan chain $i: not in the stitching log $stitch_log"
    incr failures
    set expected $length
  } else {
    set expected [dict get $stitched $i]
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "not inverted"}]
  puts "scan chain $i: $expected flops stitched, $length traced in the netlist, $polarity"
  if {$length != $expected} {
    incr failures
  }
  lappend arguments "+length$i=$expected" "+inverted$i=[expr {$inversions % 2}]"
}

# Every scan flop on exactly one chain
set on_chains [dict size $visited]
puts "scan flops: $scan_flops in the netlist, $on_chains on the chains"
if {[dict size $taken] > 0} {
  set taken_flops 0
  set taken_on_chains 0
  dict for {name cell} $taken {
    if {![dict exists $found $name]} {
      puts "spares taken: $name is not in the netlist"
      incr failures
    } elseif {[dict get $found $name] ne $cell} {
      puts "spares taken: $name is [dict get $found $name] in the netlist, not $cell"
      incr failures
    } elseif {[regexp {__s[a-z]*df[a-z]*_[0-9]+$} $cell]} {
      incr taken_flops
      if {[dict exists $visited $name]} {
        incr taken_on_chains
      } else {
        puts "spares taken: $name is on no chain"
      }
    }
  }
  puts "spare cells taken: [dict size $taken], with $taken_flops flops, $taken_on_chains of them on the chains"
}
if {$spare_flops > 0} {
  puts "spare flops: $spare_flops in the netlist, left off the chains"
}
if {$on_chains != $scan_flops} {
  incr failures
}

set handle [open $plusargs w]
puts $handle [join $arguments "\n"]
close $handle

if {$failures > 0} {
  puts "scan chain trace failed"
  exit 1
}
