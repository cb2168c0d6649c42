# Race of SRAM read data against its read registers, at every corner
#
# Read data stays on a macro's dout from after the falling edge until just after
# the next rising edge, at which the read register captures it. The timer sees
# only the launch at the falling edge. For every register that dout reaches we
# require, with the skew positive when the register's clock is later:
#
#   t_drop + d_min > skew + ocv + t_hold + u_hold
#
# HOLD_UNCERTAINTY gives u_hold in ns. The 5% derates of the constraints give
# ocv: late on the register's clock path, early on the macro's and on the data
# path, with the common part of the two clock paths credited back. The clock
# tree must also keep each read register no later than its macro's clock pin,
# and at most 0.2 ns earlier, at every corner.
#   openroad -exit scripts/check_read_race.tcl, with the environment of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set hold_uncertainty $::env(HOLD_UNCERTAINTY)
set skew_window {-0.2 0.0}

# Earliest data drop after the rising edge: the smallest rising-edge delay from the clock pin to dout in the
# macro's model, zero where the model has none
proc drop_time {macro port} {
  set liberty [lsearch -inline -glob $::sram_libs *[[$macro getMaster] getName]_*]
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "bus(dout$port)" $text]
  set end [string first "bus(" $text [expr {$start + 1}]]
  if {$start < 0} {
    fail "no dout$port in $liberty"
    return 0.0
  }
  set drop {}
  foreach arc [regexp -all -inline {timing\(\)\s*\{[^\}]*?timing_type\s*:\s*rising_edge.*?cell_fall} \
      [string range $text $start [expr {$end - 1}]]] {
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [regexp -inline {cell_rise.*} $arc] 0]] {
      if {$drop eq "" || $value < $drop} {
        set drop $value
      }
    }
  }
  return [expr {$drop eq "" ? 0.0 : $drop}]
}

# Clock path of a pin, from the port to the pin
proc clock_path {pin} {
  set path [list $pin]
  while 1 {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [concat [list $port] $path]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    set pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {$pin eq ""} {
      set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    set path [concat [list $pin $driver] $path]
  }
}

# Arrival times along a path: data arrival at dout and at the register pin, and the library hold time
proc data_path {dout end corner} {
  set text [report_text report_checks -through $dout -to $end -path_delay min -scenes $corner \
    -format full -digits 5]
  set start_time {}
  set end_time {}
  set hold {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 3 && [lindex $words 3] eq [get_full_name $dout]} {
      set start_time [lindex $words 1]
    }
    if {[llength $words] >= 3 && [lindex $words 3] eq [get_full_name $end]} {
      set end_time [lindex $words 1]
    }
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> value total]} {
      set hold $value
    }
  }
  if {$start_time eq "" || $end_time eq "" || $hold eq ""} {
    return {}
  }
  return [list [expr {$end_time - $start_time}] $hold]
}

read_corners $corners
read_mode func

set worst {}
set count 0
set all_skews {}
foreach macro [macros] {
  foreach port {0 1} {
    set drop [drop_time $macro $port]
    set macro_pin [get_pins [$macro getName]/clk$port]
    set macro_path [clock_path $macro_pin]
    set port_worst {}
    set skews {}
    foreach dout [get_pins [$macro getName]/dout$port*] {
      foreach end [get_fanout -from $dout -endpoints_only] {
        if {[catch {get_cells -of_objects $end} register]} {
          continue
        }
        set register_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
        if {$register_pin eq ""} {
          continue
        }
        incr count
        set register_path [clock_path $register_pin]
        set common {}
        foreach a $macro_path b $register_path {
          if {$a eq "" || $a ne $b} {
            break
          }
          set common $a
        }
        foreach corner $corners {
          set macro_time [rising_arrival $macro_pin $corner]
          set register_time [rising_arrival $register_pin $corner]
          set common_time [rising_arrival $common $corner]
          set data [data_path $dout $end $corner]
          if {$macro_time eq "" || $register_time eq "" || $common_time eq "" || $data eq ""} {
            fail "$corner: no timing from [get_full_name $dout] to [get_full_name $end]"
            continue
          }
          # The constraints derate early delays to 0.95, so the data path's own delay is its early delay over that
          lassign $data data_early hold
          set data_min [expr {$data_early / 0.95}]
          set credit [expr {[lindex $common_time 1] - [lindex $common_time 0]}]
          set skew [expr {([lindex $register_time 0] + [lindex $register_time 1]
            - [lindex $macro_time 0] - [lindex $macro_time 1]) / 2.0}]
          set ocv [expr {[lindex $register_time 1] - [lindex $macro_time 0] - $credit - $skew
            + $data_min - $data_early}]
          set margin [expr {$drop + $data_min - ($skew + $ocv + $hold + $hold_uncertainty)}]
          lappend skews $skew
          set record [list $margin $corner [get_full_name $end] $drop $data_min $skew $ocv $hold]
          if {$port_worst eq "" || $margin < [lindex $port_worst 0]} {
            set port_worst $record
          }
          if {$margin <= 0} {
            fail [format "%s %s: drop %.3f + data %.3f <= skew %.3f + ocv %.3f + hold %.3f + %.3f" \
              $corner [get_full_name $end] $drop $data_min $skew $ocv $hold $hold_uncertainty]
          }
        }
      }
    }
    if {$port_worst eq ""} {
      fail "[$macro getName]/dout$port reaches no register"
      continue
    }
    lassign $port_worst margin corner end drop data_min skew ocv hold
    puts [format "[$macro getName] port %d: worst margin %.3f ns at %s, %s (drop %.3f, data %.3f, skew %+.3f, ocv %.3f, hold %.3f)" \
      $port $margin $corner $end $drop $data_min $skew $ocv $hold]
    set earliest [tcl::mathfunc::min {*}$skews]
    set latest [tcl::mathfunc::max {*}$skews]
    lappend all_skews $earliest $latest
    if {$earliest < [lindex $skew_window 0] || $latest > [lindex $skew_window 1]} {
      fail [format "[$macro getName] port %d: read registers from %+.3f to %+.3f ns against the clock pin, outside %+.1f to %+.1f ns" \
        $port $earliest $latest {*}$skew_window]
    }
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst $port_worst
    }
  }
}

puts [format "FIGURE read_race_margin_ns %.3f %s %s" {*}[lrange $worst 0 2]]
puts [format "FIGURE read_register_skew_ns %+.3f %+.3f" [tcl::mathfunc::min {*}$all_skews] [tcl::mathfunc::max {*}$all_skews]]
if {$count && [lindex $worst 0] > 0 && !$failures} {
  pass [format "read data race: worst margin %.3f ns over %d read register bits, hold uncertainty %.3f ns" \
    [lindex $worst 0] $count $hold_uncertainty]
}
finish
