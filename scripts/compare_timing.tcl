# Timing model against flat timing, port by port
#   compare_timing.tcl LEVEL CORNER FLAT_FIGURES MODEL_FIGURES TABLE PENDING

lassign $argv level corner flat_file model_file table_file pending_file
set label ${level}_$corner
set optimism_bar 0.010
set pessimism_bar 0.050
set infinite 1e20

proc figures {path} {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
  set handle [open $path r]
  set found {}
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      puts "FAIL $path: unparsed line: $line"
      exit 1
    }
    lassign $line point port check value
    dict set found [list $point $port $check] $value
  }
  close $handle
  return $found
}
set flat [figures $flat_file]
set model [figures $model_file]
set facts {period reference reference_early reference_late crpr_setup_rise crpr_setup_fall crpr_hold_rise crpr_hold_fall}

# Where the model is kinder than 10 ps at any point, or more pessimistic than 50 ps at the budget point, the
# comparison fails. Output pessimism passes only where the pending list names the level and the flat run's clock
# reconvergence credit accounts for all but 50 ps of it.

# Listed output pessimism of this level and corner: 'timing_model_crpr_LEVEL ss 94.1 ps, tt ...'
set listed ""
set rows {}
if {[file exists $pending_file]} {
  set handle [open $pending_file r]
  set rows [split [read $handle] \n]
  close $handle
}
foreach line $rows {
  if {[regexp {^(\S+)} $line -> key] && $key eq "timing_model_crpr_$level"} {
    set short [string range $corner 0 1]
    if {![regexp "\\m$short (\[0-9.\]+) ps" $line -> figure]} {
      puts "FAIL the pending row of $level gives no figure at $short"
      exit 1
    }
    set listed [expr {$figure / 1000.0}]
  }
}

set outputs {}
dict for {key value} $flat {
  lassign $key point port check
  if {[string match output_* $check]} {
    dict set outputs $port 1
  }
}

proc category {port check} {
  set side [expr {[dict exists $::outputs $port] ? "output" : "input"}]
  switch -glob -- $check {
    setup_* { return "$side setup" }
    hold_* { return "$side hold" }
    output_max_* { return "clock-to-output max" }
    output_min_* { return "clock-to-output min" }
    tree_* { return "clock tree path" }
    release { return "reset release" }
    clear_* { return "reset clear" }
  }
  return $check
}

# Model minus flat, positive where the model is kinder to the chip
proc optimism {check flat model} {
  switch -glob -- $check {
    output_max_* - tree_max_* {
      return [expr {$flat - $model}]
    }
    default {
      return [expr {$model - $flat}]
    }
  }
}

proc keep_worst {side category value port check point} {
  foreach key [list [list $side all] [list $side $category]] {
    if {![dict exists $::worst $key] || $value > [lindex [dict get $::worst $key] 0]} {
      dict set ::worst $key [list $value $port $check $point]
    }
  }
}

set failures 0
set compared 0
set accepted 0
set untimed {}
set worst {}
dict for {key flat_value} $flat {
  lassign $key point port check
  if {$check in $facts} continue
  if {![dict exists $model $key]} {
    puts "FAIL the model run has no $check at $port ($point)"
    incr failures
    continue
  }
  set model_value [dict get $model $key]
  set flat_timed [expr {$flat_value < $infinite}]
  set model_timed [expr {$model_value < $infinite}]
  if {!$flat_timed && !$model_timed} {
    dict set untimed $point $port $check 1
    continue
  }
  if {$flat_timed != $model_timed} {
    puts "FAIL $label $port $check ($point) is timed [expr {$flat_timed ? "flat" : "in the model"}] only"
    incr failures
    continue
  }
  incr compared
  set category [category $port $check]
  set difference [optimism $check $flat_value $model_value]
  keep_worst optimism $category $difference $port $check $point
  if {$difference > $optimism_bar} {
    puts [format "MISS %s %s %s (%s): flat %.4f model %.4f, optimism %.1f ps" $label $port $check $point $flat_value \
              $model_value [expr {1000 * $difference}]]
    incr failures
  }
  if {$point ni {budget reset}} continue
  keep_worst pessimism $category [expr {-$difference}] $port $check $point
  if {-$difference <= $pessimism_bar} continue
  set credit 0.0
  if {[regexp {^(setup|hold)_(rise|fall)$} $check -> kind edge] && [dict exists $flat [list $point $port crpr_${kind}_$edge]]} {
    set credit [dict get $flat [list $point $port crpr_${kind}_$edge]]
  }
  if {$listed ne "" && $credit > 0.0 && -$difference - $credit <= $pessimism_bar && -$difference <= $listed + 0.0005} {
    incr accepted
    continue
  }
  puts [format "MISS %s %s %s (%s): flat %.4f model %.4f, pessimism %.1f ps, reconvergence credit %.1f ps" $label $port \
            $check $point $flat_value $model_value [expr {-1000 * $difference}] [expr {1000 * $credit}]]
  incr failures
}
if {!$compared} {
  puts "FAIL $label: nothing compared"
  exit 1
}

# Ports untimed on both sides at the budget point, for every check
set free {}
if {[dict exists $untimed budget]} {
  foreach port [lsort -dictionary [dict keys [dict get $untimed budget]]] {
    set checks [dict keys [dict get $untimed budget $port]]
    set timed 0
    dict for {key value} $flat {
      lassign $key point name check
      if {$point eq "budget" && $name eq $port && $check ni $checks && $check ni $facts} {
        set timed 1
        break
      }
    }
    if {!$timed} {
      lappend free $port
    }
  }
}

set handle [open $table_file w]
foreach key [lsort [dict keys $worst]] {
  lassign $key side category
  lassign [dict get $worst $key] value port check point
  set line [format "%s %s %s | %s | %.1f ps | %s %s %s" $level $corner $side $category [expr {1000 * $value}] $port \
                $check $point]
  puts $handle $line
  if {$category eq "all"} {
    puts "FIGURE $line"
  }
}
puts $handle "$level $corner untimed | [llength $free] | [join $free { }]"
puts $handle "$level $corner compared | $compared | listed $accepted | misses $failures"
close $handle
puts "$label: $compared comparisons, [llength $free] ports untimed on both sides, $accepted listed, $failures misses"
exit [expr {$failures ? 1 : 0}]
