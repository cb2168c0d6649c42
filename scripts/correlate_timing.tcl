# Port timing of a level at one corner, flat or through its timing model
#   SIDE (flat or model), NETLIST, SPEF, CORNER, SDC, MODEL, WORK, FIGURES, FLAT_FIGURES and REFERENCE come from the
#   environment.

source [file join [file dirname [info script]] model_timing.tcl]

set side $::env(SIDE)
set pins [model_pins $::env(MODEL)]
set output [open $::env(FIGURES) w]

proc record {point port check value} {
  puts $::output "$point $port $check $value"
}

lassign [netlist_ports $::env(NETLIST)] port_list declared ports
set inputs [lmap {name direction} $ports {expr {$direction eq "input" ? $name : [continue]}}]
set outputs [lmap {name direction} $ports {expr {$direction eq "output" ? $name : [continue]}}]
set clock_pins {clk pclk}
set reset_pins {rst_n presetn}
set data_pins [lmap name $inputs {expr {$name in $clock_pins ? [continue] : $name}}]

# Stated ranges of the model, and the model's pins
proc stated {name key default} {
  if {![dict exists $::pins $name]} {
    puts "FAIL the model has no pin $name"
    exit 1
  }
  return [expr {[dict exists $::pins $name $key] ? [dict get $::pins $name $key] : $default}]
}
foreach name $inputs {
  dict set transition_range $name [stated $name max_transition 0.0]
}
foreach name $outputs {
  dict set load_range $name [stated $name max_capacitance $budget_load]
}

# Test points: {name clock-pin share, input share, load share} of each range
set points {
  low 0.0 0.0 0.0
  mid 0.5 0.5 0.5
  high 1.0 1.0 1.0
  input_high 0.0 1.0 1.0
  clock_high 1.0 0.0 0.0
}

if {$side eq "flat"} {
  read_flat
  read_constraints 0
} else {
  # One instance of the model in a top with the level's ports
  need $::env(FLAT_FIGURES)
  set handle [open $::env(FLAT_FIGURES) r]
  set flat_figures {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
      dict set flat_figures [lindex $line 0] [lindex $line 1] [lindex $line 2] [lindex $line 3]
    }
  }
  close $handle
  set top [file join $::env(WORK) model_top.v]
  write_model_top $top $port_list $declared
  read_kit $::env(CORNER)
  need $::env(MODEL)
  read_liberty $::env(MODEL)
  read_verilog $top
  link_design srg_model_top
  set model_cell [get_lib_cells */srg]

  # The flat run launches and captures at the reference pin's late arrival in setup checks and at its early one in
  # hold checks, at inputs and outputs alike
  proc outside_latency {point clock} {
    set_clock_latency -source -max [dict get $::flat_figures $point $clock reference_late] [get_clocks ${clock}_outside]
    set_clock_latency -source -min [dict get $::flat_figures $point $clock reference_early] [get_clocks ${clock}_outside]
  }

  # The outside clocks launch and capture at the reference pin's arrivals of the flat run
  proc outside_clocks {point} {
    foreach clock $::clock_pins {
      set cycle [dict get $::flat_figures $point $clock period]
      create_clock -name ${clock}_outside -period $cycle
      if {$::env(REFERENCE) ne "none"} {
        if {![dict exists $::flat_figures $point $clock reference_early]} {
          puts "FAIL the flat run found no reference pin for $clock"
          exit 1
        }
        outside_latency $point $clock
      }
    }
    set handle [open $::env(SDC) r]
    set text [read $handle]
    close $handle
    # Exceptions that name a clock take its outside clock too
    set text [string map {{[at_mean_arrival clk]} {[list -clock clk_outside]} {[at_mean_arrival pclk]} {[list -clock pclk_outside]}
                          {[get_clocks clk]} {[get_clocks {clk clk_outside}]} {[get_clocks pclk]} {[get_clocks {pclk pclk_outside}]}} $text]
    set sdc [file join $::env(WORK) model_[file tail $::env(SDC)]]
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [get_clocks $::clock_pins]
    # The chip sets no derate on the block's cell
    set_timing_derate -cell_delay -early 1.0 $::model_cell
    set_timing_derate -cell_delay -late 1.0 $::model_cell
  }
}

# Figures of a point: slack of every check at every port, arrivals at the outputs and the clock latency
proc port_object {name} {
  return [get_ports $name]
}

proc arrivals {port} {
  sta::redirect_string_begin
  report_arrival -digits 5 $port
  set text [sta::redirect_string_end]
  set found {}
  set number {(-?[0-9.]+):(-?[0-9.]+)}
  foreach {-> clock edges} [regexp -all -inline {\((\w+) \^\)((?: [rf] -?[0-9.]+:-?[0-9.]+)+)} $text] {
    if {$clock ni $::clock_pins} continue
    foreach {-> edge early late} [regexp -all -inline "(\[rf\]) $number" $edges] {
      dict set found $edge [list $early $late]
    }
  }
  return $found
}

# Clock reconvergence pessimism removed on the worst path to an output: the flat run's outputs count from a reference
# pin inside the block, whose clock path shares its first stages with the launching register's
proc reconvergence {port edge delay} {
  sta::redirect_string_begin
  report_checks -${edge}_to $port -path_delay $delay -digits 5
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return 0.0
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
    error "no clock reconvergence line on the path to [get_full_name $port]"
  }
  return [expr {abs($value)}]
}

proc port_figures {point} {
  foreach name $::inputs {
    set port [port_object $name]
    if {$name in $::clock_pins} {
      lassign [clock_latency $name [expr {$::side eq "model"}]] rise_early rise_late fall_early fall_late
      record $point $name tree_min_rise $rise_early
      record $point $name tree_max_rise $rise_late
      record $point $name tree_min_fall $fall_early
      record $point $name tree_max_fall $fall_late
      continue
    }
    foreach edge {rise fall} {
      record $point $name setup_$edge [slack $port slack_max_$edge]
      record $point $name hold_$edge [slack $port slack_min_$edge]
    }
  }
  foreach name $::outputs {
    set port [port_object $name]
    foreach edge {rise fall} {
      record $point $name setup_$edge [slack $port slack_max_$edge]
      record $point $name hold_$edge [slack $port slack_min_$edge]
    }
    if {$::side eq "flat" && $point eq "budget"} {
      foreach edge {rise fall} {
        record $point $name crpr_setup_$edge [reconvergence $port $edge max]
        record $point $name crpr_hold_$edge [reconvergence $port $edge min]
      }
    }
    set found [arrivals $port]
    foreach edge {r f} word {rise fall} {
      if {[dict exists $found $edge]} {
        lassign [dict get $found $edge] early late
        record $point $name output_min_$word $early
        record $point $name output_max_$word $late
      } else {
        record $point $name output_min_$word $::infinite
        record $point $name output_max_$word $::infinite
      }
    }
  }
}

# The flat run's reference pins: the mean clock arrival at the registers, early and late
proc reference_figures {point} {
  foreach clock $::clock_pins {
    record $point $clock period [period $clock]
    set reference [at_mean_arrival $clock]
    set index [lsearch $reference -reference_pin]
    if {$index < 0} {
      record $point $clock reference none
      continue
    }
    set pin [lindex $reference [expr {$index + 1}]]
    lassign [rising_arrival $pin $clock] early late
    record $point $clock reference [get_full_name $pin]
    record $point $clock reference_early $early
    record $point $clock reference_late $late
  }
}

# Stated-range points, then the budget point, whose drive cell hides any transition set before it
foreach {point clock_share input_share load_share} $points {
  if {$side eq "model"} {
    if {$point eq "low"} {
      outside_clocks $point
    } else {
      foreach clock $clock_pins {
        if {$::env(REFERENCE) ne "none"} {
          outside_latency $point $clock
        }
      }
    }
  }
  foreach name $inputs {
    set range [expr {$name in $clock_pins ? [dict get $transition_range $name] * $clock_share \
                                           : [dict get $transition_range $name] * $input_share}]
    set_input_transition $range [get_ports $name]
  }
  foreach name $outputs {
    set_load [expr {[dict get $load_range $name] * $load_share}] [get_ports $name]
  }
  if {$side eq "flat"} {
    reference_figures $point
  }
  port_figures $point
}

set_driving_cell -lib_cell $budget_cell -pin X [get_ports $inputs]
foreach name $outputs {
  set_load $budget_load [get_ports $name]
}
if {$side eq "flat"} {
  reference_figures budget
} elseif {$::env(REFERENCE) ne "none"} {
  foreach clock $clock_pins {
    outside_latency budget $clock
  }
}
port_figures budget

# Resets from unclocked ports, with 1.5 ns of chip clock latency ahead of both clock pins: the release bound at the
# synchronizers, then the clear paths to the outputs
set chip_latency 1.5
set_clock_latency -source $chip_latency [get_clocks $clock_pins]
foreach reset $reset_pins clock $clock_pins {
  unset_input_delay -clock $clock [get_ports $reset]
}
foreach reset $reset_pins {
  set port [get_ports $reset]
  record reset $reset release [slack $port slack_max_rise]
}
set sta_preset_clear_arcs_enabled 1
foreach reset $reset_pins {
  set cleared {}
  foreach path_end [find_timing_paths -fall_from [get_ports $reset] -to [get_ports $outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[$path_end path] pin]]
    dict set cleared $name [expr {[$path_end slack] * 1e9}]
  }
  foreach name $outputs {
    record reset $name clear_$reset [expr {[dict exists $cleared $name] ? [dict get $cleared $name] : $infinite}]
  }
}
close $output
exit 0
