# Setup slack of the functional mode at ss, endpoint by endpoint, summed up by path class
#
# Each endpoint counts once, with its worst path. Classes, first match:
#   crossing   the path starts at one clock and ends at the other (clk to pclk or back)
#   port       the path starts or ends at a port
#   read_data  the path starts at a macro (its read data)
#   address    the path ends at a macro's address or chip select
#   write      the path ends at a macro's write data, mask or write enable
#   heap       the path ends at a register of a heap level, the root or the order bits
#   other      every other register path (ingress, egress, sequencer, APB)
# Prints a table with endpoints, failing endpoints, WNS and TNS of each class, then the worst endpoints.
#   openroad -exit scripts/report_path_classes.tcl, with the environment of final_layout.tcl and MODE_SDC naming
#   the constraints to time with.

source [file join [file dirname [info script]] final_layout.tcl]

set corner ss_100C_1v60
read_corners $corner
set ::clock_tree_built 1
need $::env(MODE_SDC)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc is_port {pin} {
  return [expr {[get_property $pin is_port] ? 1 : 0}]
}

proc on_macro {pin} {
  if {[is_port $pin]} {
    return 0
  }
  lassign [sta::sta_to_db_pin $pin] iterm
  return [[[$iterm getInst] getMaster] isBlock]
}

proc clock_name {path key} {
  if {[catch {get_property [get_property $path $key] name} name]} {
    return -
  }
  return $name
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [clock_name $path startpoint_clock]
  set end_clock [clock_name $path endpoint_clock]
  if {$start_clock ne "-" && $end_clock ne "-" && $start_clock ne $end_clock} {
    return crossing
  }
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  if {[on_macro $start]} {
    return read_data
  }
  set end_pin [get_property $end lib_pin_name]
  if {[on_macro $end]} {
    if {[regexp {^(addr|csb)} $end_pin]} {
      return address
    }
    return write
  }
  if {[regexp {^(g_level[0-9]+[./])?u_(level[0-9]|root)} [get_full_name $end]]} {
    return heap
  }
  return other
}

set classes {crossing port read_data address write heap other}
foreach class $classes {
  dict set count $class 0
  dict set failing $class 0
  dict set wns $class ""
  dict set tns $class 0.0
}
set worst {}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set class [path_class $path]
  dict incr count $class
  if {[dict get $wns $class] eq "" || $slack < [dict get $wns $class]} {
    dict set wns $class $slack
  }
  if {$slack < 0} {
    dict incr failing $class
    dict set tns $class [expr {[dict get $tns $class] + $slack}]
    lappend worst [list $slack $class [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
if {![llength $paths]} {
  fail "the timer found no setup path"
}

puts [format "%-10s %9s %8s %9s %10s" class endpoints failing "WNS (ns)" "TNS (ns)"]
foreach class $classes {
  set class_wns [dict get $wns $class]
  if {$class_wns ne ""} {
    set class_wns [format %.3f $class_wns]
  } else {
    set class_wns -
  }
  puts [format "%-10s %9d %8d %9s %10.3f" $class [dict get $count $class] [dict get $failing $class] $class_wns \
    [dict get $tns $class]]
  puts "FIGURE ${class}_wns_ns $class_wns"
}
puts "\nFailing endpoints, worst first (at most 40):"
foreach item [lrange [lsort -real -index 0 $worst] 0 39] {
  lassign $item slack class start end
  puts [format "%8.3f  %-9s %s -> %s" $slack $class $start $end]
}
finish
