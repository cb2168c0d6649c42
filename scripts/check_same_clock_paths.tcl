# No register-to-register path within clk or within pclk lies under a path exception in the functional mode
#
# The timer finds every such endpoint twice, with the functional constraints as they are and with their false
# paths, max and min delays and multicycle paths left out. The two runs must give the same endpoints with the same
# worst setup and hold slack, and none of the first run's paths may be a max or min delay path.
#   openroad -exit scripts/check_same_clock_paths.tcl, with the environment of final_layout.tcl. EXTRA_SDC names
#   constraints that are read after the mode's in the first run only.

source [file join [file dirname [info script]] final_layout.tcl]

set corner ss_100C_1v60
set clocks {clk pclk}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}

# The functional constraints without exceptions, in a folder of their own
proc write_without_exceptions {folder} {
  file mkdir $folder
  foreach name [list [sdc_prefix]_func srg_common] {
    need constraints/$name.sdc
    set input [open constraints/$name.sdc]
    set output [open [file join $folder $name.sdc] w]
    while {[gets $input line] >= 0} {
      if {[lindex [split [string trim $line]] 0] in $::exception_commands} {
        continue
      }
      if {$line eq "source constraints/srg_common.sdc"} {
        set line "source [file join $folder srg_common.sdc]"
      }
      puts $output $line
    }
    close $input
    close $output
  }
  return [file join $folder [sdc_prefix]_func.sdc]
}

# Worst path to each register data pin of a clock from that clock's registers
proc same_clock_ends {output} {
  set path_delays 0
  foreach clock $::clocks {
    foreach delay {max min} {
      set ends [find_timing_paths -from [all_registers -clock $clock -clock_pins] \
        -to [all_registers -clock $clock -data_pins] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end is_path_delay]} {
          incr path_delays
          puts "FAIL $clock $delay [get_full_name [get_property $end endpoint]] is timed by a max or min delay"
        }
        puts $output [format "%s %s %s %.6f" $clock $delay [get_full_name [get_property $end endpoint]] \
          [get_property $end slack]]
      }
    }
  }
  return $path_delays
}

# One timing run, as a session of its own
if {[info exists ::env(SAME_CLOCK_RUN)]} {
  read_corners [list $corner]
  set ::clock_tree_built 1
  if {$::env(SAME_CLOCK_RUN) eq "with"} {
    need constraints/[sdc_prefix]_func.sdc
    read_sdc constraints/[sdc_prefix]_func.sdc
    if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
      need $::env(EXTRA_SDC)
      read_sdc $::env(EXTRA_SDC)
    }
  } else {
    read_sdc [write_without_exceptions $::env(SAME_CLOCK_WORK)/without_exceptions]
  }
  set_propagated_clock [all_clocks]
  set output [open $::env(SAME_CLOCK_ENDS) w]
  set path_delays [same_clock_ends $output]
  close $output
  exit [expr {$path_delays > 0}]
}

# Both runs and their comparison
set work [file normalize [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "."}]]/same_clock
file mkdir $work
foreach run {with without} {
  set ::env(SAME_CLOCK_RUN) $run
  set ::env(SAME_CLOCK_WORK) $work
  set ::env(SAME_CLOCK_ENDS) $work/ends_$run.txt
  file delete $::env(SAME_CLOCK_ENDS)
  if {[catch {exec [info nameofexecutable] -no_splash -threads 4 -exit [info script] > $work/$run.log 2>@1}]} {
    fail "the run $run exceptions failed, log in $work/$run.log"
    catch {puts [exec grep -m 10 "^FAIL" $work/$run.log]}
  }
  need $::env(SAME_CLOCK_ENDS)
  set slacks($run) [dict create]
  set input [open $::env(SAME_CLOCK_ENDS)]
  while {[gets $input line] >= 0} {
    lassign $line clock delay endpoint slack
    dict set slacks($run) "$clock $delay $endpoint" $slack
  }
  close $input
}

foreach clock $clocks {
  foreach delay {max min} {
    set count($clock,$delay) 0
  }
}
set differ 0
dict for {key slack} $slacks(without) {
  lassign $key clock delay
  incr count($clock,$delay)
  if {![dict exists $slacks(with) $key]} {
    incr differ
    if {$differ <= 10} {
      puts "FAIL $key is timed only without the exceptions"
    }
  } elseif {abs([dict get $slacks(with) $key] - $slack) > 1e-6} {
    incr differ
    if {$differ <= 10} {
      puts "FAIL $key has slack [dict get $slacks(with) $key] with the exceptions and $slack without"
    }
  }
}
dict for {key slack} $slacks(with) {
  if {![dict exists $slacks(without) $key]} {
    incr differ
    puts "FAIL $key is timed only with the exceptions"
  }
}
if {$differ} {
  fail "$differ same-clock endpoints differ between the runs with and without exceptions"
}
if {$count(clk,max) == 0 || $count(pclk,max) == 0} {
  fail "no same-clock endpoint was found"
}

foreach clock $clocks {
  puts [format "FIGURE same_clock_endpoints_%s setup %d hold %d" $clock $count($clock,max) $count($clock,min)]
}
if {!$::failures} {
  pass "every clk-to-clk and pclk-to-pclk register endpoint keeps its slack without the functional exceptions"
}
finish
