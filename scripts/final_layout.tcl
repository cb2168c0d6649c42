# The final layout in openroad, for the project's own checks
#   LEFS, FINAL_DEF and FINAL_SPEF_DIR (srg_CORNER.spef) come from the environment; run from the project root.

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner_libs [dict create \
  ss_100C_1v60 $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
# The SRAMs have a typical view only, which stands in at every corner
set sram_libs [list \
  $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

# A check that can't run fails
proc need {path} {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}

proc finish {} {
  if {$::failures} {
    puts "FAILED: $::failures"
    exit 1
  }
  exit 0
}

proc read_layout {} {
  foreach lef $::env(LEFS) {
    need $lef
    read_lef $lef
  }
  need $::env(FINAL_DEF)
  read_def $::env(FINAL_DEF)
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $::corner_libs $corner] $::sram_libs] {
      need $lib
      read_liberty -corner $corner $lib
    }
  }
  read_layout
  foreach corner $corners {
    set spef [file join $::env(FINAL_SPEF_DIR) srg_$corner.spef]
    need $spef
    read_spef -corner $corner $spef
  }
}

# The mode's constraints as sign-off reads them, with the clocks propagated. SDC_PREFIX names a grade's
# constraints (constraints/PREFIX_MODE.sdc); revision A's are the default.
proc sdc_prefix {} {
  return [expr {[info exists ::env(SDC_PREFIX)] && $::env(SDC_PREFIX) ne "" ? $::env(SDC_PREFIX) : "srg"}]
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  set sdc constraints/[sdc_prefix]_$mode.sdc
  need $sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# What a report command prints, as a string
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Early and late arrival of a clock's rising edge at a pin, as a rise or, past an odd number of inverters, as a
# fall; empty where it does not arrive
proc rising_arrival {pin corner {clock clk}} {
  set text [report_text report_arrival -scene $corner -digits 5 $pin]
  set number {(-?[0-9.]+):(-?[0-9.]+)}
  if {[regexp "\\($clock \\^\\) r $number" $text -> early late]
      || [regexp "\\($clock \\^\\) r \\S+ f $number" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# The net of a port
proc port_net {port} {
  return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
}

# Largest rise or fall transition at a pin
proc pin_slew {pin corner} {
  set text [report_text report_slews -scenes $corner -digits 5 $pin]
  set slew 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]] {
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
