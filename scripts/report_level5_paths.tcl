# Five flop levels derivative at placement: setup at ss of the paths into level 5's and level 6's macro address
# and control pins, port by port, against the plan's 11.9 ns budget and revision A's worst path (+2.425 ns)
# Environment: PLACED (.odb), LIBS (Liberty files), SDC (the functional constraints with revision B's)

read_db $::env(PLACED)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

set failures 0
set revision_a_worst 2.425

# Budget: 12.8 ns less 0.4 ns of uncertainty and 0.48 ns of the macros' setup; the timer takes the uncertainty
# and setup itself, so a path within the budget has slack of 0 or more
foreach level {5 6} {
  foreach half {a b} {
    foreach port {0 1} {
      set macro [expr {$level == 5 ? "g_level5.u_level5" : "u_level6"}].g_mem.u_mem_$half.u_macro
      set pins [get_pins -quiet [list $macro/addr$port* $macro/csb$port]]
      if {$port == 0} {
        set pins [concat $pins [get_pins -quiet [list $macro/web0 $macro/wmask0*]]]
      }
      if {[llength $pins] == 0} {
        puts "FAIL no address pins found on $macro port $port"
        incr failures
        continue
      }
      set path [lindex [find_timing_paths -to $pins -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        puts "FAIL no timed path into $macro port $port"
        incr failures
        continue
      }
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set arrival [get_property $path arrival]
      puts [format "FIGURE level%s%s_port%s_address_slack_ns %.3f from %s to %s (arrival %.3f ns, revision A's worst +%.3f)" \
        $level $half $port $slack $start $end $arrival $revision_a_worst]
      # The plan's rows: from the level above's step, level 4's for level 5 and level 5's for level 6
      set above [expr {$level == 5 ? "u_level4" : "g_level5.u_level5"}]
      set above_path [lindex [find_timing_paths -from [get_cells -quiet $above.*] -to $pins -sort_by_slack \
        -group_path_count 1] 0]
      if {$above_path eq ""} {
        puts "FAIL no timed path from $above into $macro port $port"
        incr failures
      } else {
        puts [format "FIGURE level%s%s_port%s_from_above_slack_ns %.3f from %s" $level $half $port \
          [get_property $above_path slack] [get_full_name [get_property $above_path startpoint]]]
      }
      if {$slack < 0} {
        puts [format "FAIL level %s%s port %s misses the 11.9 ns budget by %.3f ns" $level $half $port [expr {-$slack}]]
        incr failures
      }
    }
  }
}
puts "report_level5_paths: $failures failures"
exit [expr {$failures > 0}]
