# Input pin capacitances of a timing model
#   NETLIST, CORNER, WORK, LIBERTY, BUDGET_SLEWS, PIN_LOADS and FINAL_LIBERTY come from the environment.

source [file join [file dirname [info script]] model_timing.tcl]

set pins [model_pins $::env(LIBERTY)]
need $::env(BUDGET_SLEWS)
set handle [open $::env(BUDGET_SLEWS) r]
set targets {}
set periods {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq "period"} {
    dict set periods [lindex $line 1] [lindex $line 2]
  }
  if {[llength $line] == 6} {
    lassign $line name largest rise fall setup_rise setup_fall
    if {[dict get $pins $name kind] in {constrained reset} && $setup_rise < $infinite && $setup_fall < $infinite} {
      dict set targets $name [list $setup_rise $setup_fall]
    }
  }
}
close $handle
if {![dict size $targets]} {
  puts "FAIL $::env(BUDGET_SLEWS) lists no timed input"
  exit 1
}

# Behind a long input net the drive cell sees the net's resistance, so it is faster into the routed net than into a
# lumped load of the same size. Each input's capacitance, for each edge, is the lumped load at which the model gives
# the flat run's setup slack behind the budget's drive cell.

# The model with no capacitance on the fitted pins, whose load then stands on the top's net. Each edge has its own
# capacitance, and the pin's capacitance is the larger.
proc pin_capacitance {text loads} {
  set result ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [dict exists $loads $pin]} {
      lassign [dict get $loads $pin] rise fall
      set values [dict create {} [expr {max($rise, $fall)}] rise_ $rise fall_ $fall]
      if {[regexp {^(\s*)(rise_|fall_)?capacitance\s*:} $line -> indent edge]} {
        set line "${indent}${edge}capacitance : [format %.6f [dict get $values $edge]];"
      } elseif {[regexp {^(\s*)(rise_|fall_)capacitance_range\s*\(} $line -> indent edge]} {
        set load [format %.6f [dict get $values $edge]]
        set line "${indent}${edge}capacitance_range ($load, $load);"
      }
    }
    append result $line \n
  }
  return [string range $result 0 end-1]
}
need $::env(LIBERTY)
set handle [open $::env(LIBERTY) r]
set model_text [read $handle]
close $handle
set empty [dict map {name target} $targets {list 0.0 0.0}]
set zero_model [file join $::env(WORK) zero_load.lib]
set handle [open $zero_model w]
puts -nonewline $handle [pin_capacitance $model_text $empty]
close $handle

lassign [netlist_ports $::env(NETLIST)] port_list declared ports
set top [file join $::env(WORK) fit_top.v]
write_model_top $top $port_list $declared
read_kit $::env(CORNER)
read_liberty $zero_model
read_verilog $top
link_design srg_model_top
foreach clock {clk pclk} {
  if {![dict exists $periods $clock]} {
    puts "FAIL $::env(BUDGET_SLEWS) gives no period of $clock"
    exit 1
  }
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $budget_cell -pin X [all_inputs]

# The block's derates stand on the top as in the harness, and none on the model's cell
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set model_cell [get_lib_cells */srg]
set_timing_derate -cell_delay -early 1.0 $model_cell
set_timing_derate -cell_delay -late 1.0 $model_cell
dict for {name target} $targets {
  set_input_delay 0.0 -clock [dict get $pins $name related] [get_ports $name]
}

proc model_setup {name edge} {
  return [slack [get_ports $name] slack_max_$edge]
}

# Bisection on every pin at once, one edge after the other, between no load and one and a half times the whole net
set fitted {}
set widest 0.0
foreach edge {rise fall} index {0 1} {
  dict for {name target} $targets {
    dict set low $name 0.0
    dict set high $name [expr {[dict get $pins $name capacitance] * 1.5 + 0.001}]
  }
  for {set step 0} {$step < 30} {incr step} {
    dict for {name target} $targets {
      set_load [expr {([dict get $low $name] + [dict get $high $name]) / 2.0}] [get_ports $name]
    }
    dict for {name target} $targets {
      set middle [expr {([dict get $low $name] + [dict get $high $name]) / 2.0}]
      if {[model_setup $name $edge] > [lindex $target $index]} {
        dict set low $name $middle
      } else {
        dict set high $name $middle
      }
    }
  }
  dict for {name target} $targets {
    set load [expr {([dict get $low $name] + [dict get $high $name]) / 2.0}]
    set_load $load [get_ports $name]
    dict lappend fitted $name $load
  }
  dict for {name target} $targets {
    set widest [expr {max($widest, abs([model_setup $name $edge] - [lindex $target $index]))}]
  }
}

set handle [open $::env(PIN_LOADS) w]
dict for {name loads} $fitted {
  puts $handle [list $name {*}[lmap load $loads {format %.6f $load}] [dict get $pins $name capacitance]]
}
close $handle
if {$widest > 0.001} {
  puts "FAIL the flat setup slack is matched within [format %.4f $widest] ns only"
  exit 1
}

set handle [open $::env(FINAL_LIBERTY) w]
puts -nonewline $handle [pin_capacitance $model_text $fitted]
close $handle
puts "[dict size $fitted] inputs fitted within [format %.2f [expr {$widest * 1000}]] ps"
exit 0
