# Procedures shared by the timing model's scripts and the correlation harness
#   NETLIST, SPEF, CORNER and SDC come from the environment, with SIGNOFF_HOME; run from the project root.

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner_libs [dict create \
  ss_100C_1v60 $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
# The SRAMs have a typical view only, which stands in at every corner
set sram_libs [list \
  $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set budget_cell sky130_fd_sc_hd__buf_4
set budget_load 0.020
set infinite 1e20

# A check that can't run fails
proc need {path} {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}

proc read_kit {corner} {
  foreach lib [concat [dict get $::corner_libs $corner] $::sram_libs] {
    need $lib
    read_liberty $lib
  }
}

proc read_flat {} {
  read_kit $::env(CORNER)
  need $::env(NETLIST)
  read_verilog $::env(NETLIST)
  link_design srg
  need $::env(SPEF)
  read_spef $::env(SPEF)
}

# The level's constraints, with the budget procedure of sign-off's install; with ideal set, every budget counts
# from the clock's ideal edge instead of the reference pin
proc read_constraints {{ideal 0}} {
  set ::clock_tree_built 1
  need $::env(SDC)
  if {$ideal} {
    set handle [open $::env(SDC) r]
    set text [read $handle]
    close $handle
    set text [string map {{[at_mean_arrival clk]} {[list -clock clk]} {[at_mean_arrival pclk]} {[list -clock pclk]}} $text]
    set sdc [file join $::env(WORK) ideal_[file tail $::env(SDC)]]
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
    read_sdc $sdc
  } else {
    read_sdc $::env(SDC)
  }
  set_propagated_clock [get_clocks {clk pclk}]
}

# Period of a clock, in ns
proc period {clock} {
  return [expr {[get_property [get_clocks $clock] period]}]
}

# Liberty attributes of the model's pins: {pin {max_transition T max_capacitance C related CLOCK clocks CLOCKS kind
# KIND}}, where KIND is clock, constrained, output, reset or free by the arcs that the pin has, RELATED the clock of its
# last arc and CLOCKS those of all its arcs (a reset that reaches synchronizers in both clocks has two)
proc model_pins {liberty} {
  need $liberty
  set handle [open $liberty r]
  set pins {}
  set name ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      dict set pins $name kind free
      continue
    }
    if {[regexp {^\s*(bus|cell)\s*\(} $line]} {
      set name ""
      continue
    }
    if {$name eq ""} continue
    if {[regexp {^\s*(max_transition|max_capacitance|capacitance|direction)\s*:\s*([^;]+);} $line -> key value]} {
      dict set pins $name $key [string trim $value]
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict set pins $name kind clock
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set pins $name related $related
      set clocks [expr {[dict exists $pins $name clocks] ? [dict get $pins $name clocks] : {}}]
      if {$related ni $clocks} {
        dict set pins $name clocks [linsert $clocks end $related]
      }
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      set kind [dict get $pins $name kind]
      switch -glob -- $type {
        setup_* - hold_* {
          if {$kind eq "free"} {
            dict set pins $name kind constrained
          }
        }
        recovery_* {
          dict set pins $name kind reset
        }
        rising_edge {
          dict set pins $name kind output
        }
      }
    }
  }
  close $handle
  dict for {name attributes} $pins {
    if {[dict get $attributes kind] eq "constrained" && $name in {rst_n presetn}} {
      dict set pins $name kind reset
    }
  }
  return $pins
}

# Transition at each input and load at each output: a value, or a dict of pin values
proc apply_drive {inputs transitions outputs loads} {
  foreach pin $inputs {
    set value [expr {[llength $transitions] == 1 ? $transitions : [dict get $transitions $pin]}]
    set_input_transition $value [get_ports $pin]
  }
  foreach pin $outputs {
    set value [expr {[llength $loads] == 1 ? $loads : [dict get $loads $pin]}]
    set_load $value [get_ports $pin]
  }
}

# Slack of a pin, the largest value standing for no timed path
proc slack {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e10} {
    return $::infinite
  }
  return $value
}

# Rising clock latency, min early and max late, and falling, from report_clock_latency
proc clock_latency {clock {internal 0}} {
  set options [expr {$internal ? {-include_internal_latency} : {}}]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5 {*}$options
  set text [sta::redirect_string_end]
  set found {}
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\s.*?(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+latency" $text -> early late]} {
      error "report_clock_latency gave no $edge latency for $clock"
    }
    lappend found $early $late
  }
  return $found
}

# Early and late rising arrival of a clock at a pin, from report_arrival
proc rising_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 5 $pin
  set text [sta::redirect_string_end]
  set number {(-?[0-9.]+):(-?[0-9.]+)}
  if {[regexp "\\($clock \\^\\) r $number" $text -> early late]} {
    return [list $early $late]
  }
  error "no rising arrival of $clock at [get_full_name $pin]"
}

# Ports of the hand-off netlist: its port list, each declaration's direction and range, and each bit's direction
proc netlist_ports {netlist} {
  need $netlist
  set handle [open $netlist r]
  set text [read $handle]
  close $handle
  if {![regexp {module\s+srg\s*\(([^;]*)\);(.*?)\n\s*(wire|sky130|assign|endmodule)} $text -> port_list declarations]} {
    puts "FAIL $netlist has no module srg"
    exit 1
  }
  set ports {}
  set declared {}
  set pattern {(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;}
  foreach {-> direction range name} [regexp -all -inline $pattern $declarations] {
    dict set declared $name [list $direction $range]
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } else {
      dict set ports $name $direction
    }
  }
  return [list $port_list $declared $ports]
}

# A top with the level's ports and one instance of its model
proc write_model_top {path port_list declared} {
  set handle [open $path w]
  puts $handle "module srg_model_top ($port_list);"
  dict for {name form} $declared {
    lassign $form direction range
    puts $handle "  $direction $range $name;"
  }
  puts $handle "  srg u_srg ([join [lmap name [dict keys $declared] {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
}
