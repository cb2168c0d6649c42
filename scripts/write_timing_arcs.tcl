# Timing model arcs from the flat timing of a level at one corner
#   NETLIST, SPEF, CORNER, SDC, WORK, WRITER_LIBERTY, CLOCK_MAX_TRANSITION, BUDGET_SLEWS, LIBERTY and STEP (slews or
#   arcs) come from the environment.

source [file join [file dirname [info script]] model_timing.tcl]

# The writer's model gives the pins, their capacitances and limits, and the clock pins' pulse width and period
# checks; every other arc is replaced by one from the flat timing, derates included. The slews step writes each
# input's transition and setup slack behind the budget's drive cell.

set pins [model_pins $::env(WRITER_LIBERTY)]
read_flat
read_constraints 1

proc pins_of {kinds} {
  set found {}
  dict for {name attributes} $::pins {
    if {[dict get $attributes kind] in $kinds} {
      lappend found $name
    }
  }
  return $found
}
set clock_pins [pins_of clock]
set data_pins [pins_of {constrained reset}]
set output_pins [pins_of output]
foreach name [concat $clock_pins $data_pins $output_pins] {
  if {[get_ports -quiet $name] eq ""} {
    puts "FAIL the netlist has no port $name"
    exit 1
  }
}

# Budget drive: each input's transition into the routed net, the largest and that of each edge
if {$::env(STEP) eq "slews"} {
  set_driving_cell -lib_cell $budget_cell -pin X [get_ports [concat $clock_pins $data_pins]]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach name $data_pins {
    if {[dict get $pins $name kind] eq "constrained"} {
      set_input_delay 0.0 -clock [dict get $pins $name related] [get_ports $name]
    }
  }
  set handle [open $::env(BUDGET_SLEWS) w]
  foreach clock $clock_pins {
    puts $handle [list period $clock [period $clock]]
  }
  foreach name [concat $clock_pins $data_pins] {
    set port [get_ports $name]
    puts $handle [list $name [get_property $port slew_max] [get_property $port slew_max_rise] \
                      [get_property $port slew_max_fall] [slack $port slack_max_rise] [slack $port slack_max_fall]]
  }
  close $handle
  exit 0
}

need $::env(BUDGET_SLEWS)
set handle [open $::env(BUDGET_SLEWS) r]
set budget_slews {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 6} {
    dict set budget_slews [lindex $line 0] [lrange $line 2 3]
  }
}
close $handle

# Table points: zero, the budget point, and a quarter, half, three quarters and all of the stated range. Half the
# range and its end stay points of every table, since the chip will check them.
proc table_points {budget range} {
  set points [list 0.0 [expr {$range / 4.0}] [expr {$range / 2.0}] [expr {3.0 * $range / 4.0}] $range]
  set close [lsearch -all -inline -not [lmap point $points {expr {abs($point - $budget) < 0.002 ? $point : ""}}] {}]
  if {[llength $close]} {
    set points [lsearch -all -inline -not -exact $points [lindex $close 0]]
    lappend points [expr {[lindex $close 0] == 0.0 ? $range / 8.0 : 7.0 * $range / 8.0}]
  }
  return [lsort -real [lappend points $budget]]
}
set clock_max_transition $::env(CLOCK_MAX_TRANSITION)
# Each edge has its own points, with its own budget transition among them
foreach name $clock_pins {
  foreach edge {rise fall} slew [dict get $budget_slews $name] {
    dict set points $name $edge [table_points $slew $clock_max_transition]
  }
}
foreach name $data_pins {
  foreach edge {rise fall} slew [dict get $budget_slews $name] {
    dict set points $name $edge [table_points $slew [dict get $pins $name max_transition]]
  }
}
# An output's table counts its pin's own capacitance into the load, as the chip's timer does
foreach name $output_pins {
  set loads [table_points $budget_load [dict get $pins $name max_capacitance]]
  dict set points $name rise $loads
  dict set points $name fall $loads
  dict set pin_loads $name [dict get $pins $name capacitance]
}
set count [llength [dict get $points [lindex $clock_pins 0] rise]]

# Transition of each edge at a port
proc drive {name index} {
  foreach edge {rise fall} {
    set_input_transition -$edge [lindex [dict get $::points $name $edge] $index] [get_ports $name]
  }
}

# Arcs count from the ideal edge at the clock pin, without uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach name $data_pins {
  if {[dict get $pins $name kind] eq "constrained"} {
    set_input_delay 0.0 -clock [dict get $pins $name related] [get_ports $name]
  }
}
foreach name $output_pins {
  set_output_delay 0.0 -clock [dict get $pins $name related] [get_ports $name]
}

# One timing update for each pair of points: row r sets every clock pin to its r-th point, column c every input to
# its c-th transition and every output to its c-th load
proc figure {value} {
  return [expr {$value >= $::infinite ? "none" : $value}]
}
for {set row 0} {$row < $count} {incr row} {
  for {set column 0} {$column < $count} {incr column} {
    foreach name $clock_pins {
      drive $name $row
    }
    foreach name $data_pins {
      drive $name $column
    }
    foreach name $output_pins {
      set_load [lindex [dict get $points $name rise] $column] [get_ports $name]
    }
    foreach name $data_pins {
      set port [get_ports $name]
      if {[dict get $pins $name kind] eq "reset"} {
        # Release against each clock whose synchronizers the reset reaches, bounded by one period of that clock
        foreach clock [dict get $pins $name clocks] {
          set late $infinite
          foreach path_end [find_timing_paths -rise_from $port -to [get_clocks $clock] -path_delay max \
                                -group_path_count 1 -endpoint_path_count 1] {
            set late [expr {min($late, [$path_end slack] * 1e9)}]
          }
          dict set arcs $name recovery_$clock $row $column \
              [figure [expr {$late >= $infinite ? $infinite : [period $clock] - $late}]]
        }
        continue
      }
      set cycle [period [dict get $pins $name related]]
      foreach edge {rise fall} {
        set late [slack $port slack_max_$edge]
        set early [slack $port slack_min_$edge]
        dict set arcs $name setup_$edge $row $column [figure [expr {$late >= $infinite ? $infinite : $cycle - $late}]]
        dict set arcs $name hold_$edge $row $column [figure [expr {$early >= $infinite ? $infinite : -$early}]]
      }
    }
    foreach name $output_pins {
      set port [get_ports $name]
      set cycle [period [dict get $pins $name related]]
      foreach edge {rise fall} {
        set late [slack $port slack_max_$edge]
        set early [slack $port slack_min_$edge]
        dict set arcs $name late_$edge $row $column [figure [expr {$late >= $infinite ? $infinite : $cycle - $late}]]
        dict set arcs $name early_$edge $row $column [figure $early]
        dict set arcs $name late_slew_$edge $row $column [get_property $port slew_max_$edge]
        dict set arcs $name early_slew_$edge $row $column [get_property $port slew_min_$edge]
      }
    }
    if {$column == 0} {
      foreach name $clock_pins {
        lassign [clock_latency $name] rise_early rise_late fall_early fall_late
        dict set arcs $name tree_min_rise $row $rise_early
        dict set arcs $name tree_max_rise $row $rise_late
        dict set arcs $name tree_min_fall $row $fall_early
        dict set arcs $name tree_max_fall $row $fall_late
      }
    }
  }
}

# Clear paths from the resets to the outputs, late with the block's bound and early without its hold exception. The
# reset's transition and the output's load act at the two ends of each path, so one sweep of each, with the other at
# its budget point, gives the table.
proc budget_index {name edge value} {
  set points [dict get $::points $name $edge]
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {abs([lindex $points $index] - $value) < 1e-9} {
      return $index
    }
  }
  error "$name has no table point at $value"
}
foreach name $clock_pins {
  foreach edge {rise fall} slew [dict get $budget_slews $name] {
    set_input_transition -$edge $slew [get_ports $name]
  }
}
set reset_pins [pins_of reset]
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports $reset_pins]
proc path_arrivals {reset edge delay} {
  set found {}
  foreach path_end [find_timing_paths -fall_from [get_ports $reset] -${edge}_to [all_outputs] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [[$path_end path] pin]] [expr {[$path_end data_arrival_time] * 1e9}]
  }
  return $found
}
set clears {}
foreach sweep {reset load} {
  for {set index 0} {$index < $count} {incr index} {
    foreach name $data_pins {
      if {$sweep eq "reset"} {
        drive $name $index
      } else {
        foreach edge {rise fall} slew [dict get $budget_slews $name] {
          set_input_transition -$edge $slew [get_ports $name]
        }
      }
    }
    foreach name $output_pins {
      set point [expr {$sweep eq "load" ? [lindex [dict get $points $name rise] $index] : $budget_load}]
      set_load $point [get_ports $name]
    }
    foreach reset $reset_pins {
      foreach edge {rise fall} {
        foreach {delay kind} {max late min early} {
          dict for {output value} [path_arrivals $reset $edge $delay] {
            if {$output ni $output_pins} {
              puts "FAIL the clear path from $reset reaches $output, which has no clock-to-output arc"
              exit 1
            }
            dict set clears $output $reset $edge $kind $sweep $index $value
            dict set clears $output $reset $edge ${kind}_slew $sweep $index \
                [get_property [get_ports $output] slew_${delay}_$edge]
          }
        }
      }
    }
  }
}

# Liberty text
set templates {}
proc template {variables indices} {
  set key [list $variables $indices]
  if {![dict exists $::templates $key]} {
    dict set ::templates $key srg_arcs_[expr {[dict size $::templates] + 1}]
  }
  return [dict get $::templates $key]
}

proc number_list {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

proc load_points {name} {
  return [lmap point [dict get $::points $name rise] {expr {$point + [dict get $::pin_loads $name]}}]
}

# A table of one row per clock point and one column per input or load point
proc table {group variables row_points column_points values} {
  set name [template $variables [list $row_points $column_points]]
  set rows {}
  for {set row 0} {$row < [llength $row_points]} {incr row} {
    lappend rows "\"[number_list [lmap column [lsort -integer [dict keys [dict get $values $row]]] \
        {dict get $values $row $column}]]\""
  }
  return "        $group\($name\) \{\n          values([join $rows ",\\\n                 "]);\n        \}\n"
}

proc vector {group variable points values} {
  set name [template [list $variable] [list $points]]
  return "        $group\($name\) \{\n          values(\"[number_list $values]\");\n        \}\n"
}

proc complete {values} {
  dict for {row columns} $values {
    dict for {column value} $columns {
      if {$value eq "none"} {
        return 0
      }
    }
  }
  return 1
}

set constraint_variables {related_pin_transition constrained_pin_transition}
set delay_variables {input_net_transition total_output_net_capacitance}
set counts {}
proc arcs_of {name} {
  set text ""
  set attributes [dict get $::pins $name]
  set kind [dict get $attributes kind]
  if {$kind eq "free"} {
    return ""
  }
  if {$kind eq "clock"} {
    foreach {type bound} {min_clock_tree_path min max_clock_tree_path max} {
      append text "      timing() \{\n        timing_sense : positive_unate;\n        timing_type : $type;\n"
      foreach edge {rise fall} {
        set values [lmap row [lsort -integer [dict keys [dict get $::arcs $name tree_${bound}_$edge]]] \
            {dict get $::arcs $name tree_${bound}_$edge $row}]
        append text [vector cell_$edge input_net_transition [dict get $::points $name $edge] $values]
      }
      append text "      \}\n"
      dict incr ::counts clock_tree_path
    }
    return $text
  }
  set related [dict get $attributes related]
  set clock_points [dict get $::points $related rise]
  if {$kind eq "constrained"} {
    foreach check {setup hold} {
      set groups ""
      foreach edge {rise fall} {
        set values [dict get $::arcs $name ${check}_$edge]
        if {[complete $values]} {
          append groups [table ${edge}_constraint $::constraint_variables $clock_points \
              [dict get $::points $name $edge] $values]
        }
      }
      if {$groups ne ""} {
        append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : ${check}_rising;\n"
        append text $groups "      \}\n"
        dict incr ::counts $check
      }
    }
  } elseif {$kind eq "reset"} {
    # One recovery arc for each clock whose synchronizers the reset reaches
    foreach clock [dict get $attributes clocks] {
      set values [dict get $::arcs $name recovery_$clock]
      if {![complete $values]} {
        puts "FAIL $name has no timed path to its synchronizers in $clock"
        exit 1
      }
      append text "      timing() \{\n        related_pin : \"$clock\";\n        timing_type : recovery_rising;\n"
      append text [table rise_constraint $::constraint_variables [dict get $::points $clock rise] \
                       [dict get $::points $name rise] $values]
      append text "      \}\n"
      dict incr ::counts recovery
    }
  } elseif {$kind eq "output"} {
    foreach bound {early late} {
      set groups ""
      foreach edge {rise fall} {
        set values [dict get $::arcs $name ${bound}_$edge]
        if {[complete $values]} {
          append groups [table cell_$edge $::delay_variables $clock_points [load_points $name] $values]
          append groups [table ${edge}_transition $::delay_variables $clock_points [load_points $name] \
              [dict get $::arcs $name ${bound}_slew_$edge]]
        }
      }
      if {$groups ne ""} {
        append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
        if {$bound eq "early"} {
          append text "        sdf_cond : \"1'b1\";\n"
        }
        append text $groups "      \}\n"
        dict incr ::counts clock_to_output_$bound
      }
    }
    # Clear paths: a falling reset that clears the output, or sets it
    if {[dict exists $::clears $name]} {
      dict for {reset edges} [dict get $::clears $name] {
        dict for {edge kinds} $edges {
          set type [expr {$edge eq "fall" ? "clear" : "preset"}]
          set sense [expr {$edge eq "fall" ? "positive_unate" : "negative_unate"}]
          foreach bound {early late} {
            if {![dict exists $kinds $bound]} continue
            append text "      timing() \{\n        related_pin : \"$reset\";\n        timing_sense : $sense;\n"
            append text "        timing_type : $type;\n"
            if {$bound eq "early"} {
              append text "        sdf_cond : \"1'b1\";\n"
            }
            append text [clear_table cell_$edge $reset $name $kinds $bound]
            append text [clear_table ${edge}_transition $reset $name $kinds ${bound}_slew]
            append text "      \}\n"
            dict incr ::counts clear_$bound
          }
        }
      }
    }
  }
  return $text
}

# A clear arc's table, the reset's transition by the output's load, from the two sweeps about the budget point
proc clear_table {group reset output kinds key} {
  set reset_budget [budget_index $reset fall [lindex [dict get $::budget_slews $reset] 1]]
  set load_budget [budget_index $output rise $::budget_load]
  set base [dict get $kinds $key reset $reset_budget]
  set values {}
  for {set row 0} {$row < $::count} {incr row} {
    for {set column 0} {$column < $::count} {incr column} {
      dict set values $row $column [expr {[dict get $kinds $key reset $row] + [dict get $kinds $key load $column] - $base}]
    }
  }
  return [table $group $::delay_variables [dict get $::points $reset fall] [load_points $output] $values]
}

# The writer's model with each pin's timing groups replaced, but the clock pins' pulse width and period checks. The
# clock pins state the range of their tables.
set handle [open $::env(WRITER_LIBERTY) r]
set lines [split [read $handle] \n]
close $handle
set cell_text ""
set head_text ""
set tail_text ""
set cell_done 0
set pin ""
set depth 0
set group {}
set group_depth 0
foreach line $lines {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if {$cell_text eq "" && [regexp {^\s*cell\s*\(} $line]} {
    set cell_text "$line\n"
    set depth [expr {$opens - $closes}]
    continue
  }
  if {$cell_text eq ""} {
    append head_text $line \n
    continue
  }
  if {$cell_done} {
    append tail_text $line \n
    continue
  }
  if {$group ne ""} {
    lappend group $line
    set group_depth [expr {$group_depth + $opens - $closes}]
    if {$group_depth == 0} {
      if {[regexp {timing_type\s*:\s*(min_pulse_width|minimum_period)\s*;} [join $group \n]]} {
        append cell_text [join $group \n] \n
      }
      set group {}
    }
    continue
  }
  if {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set group_depth [expr {$opens - $closes}]
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set pin_depth $depth
  }
  if {$pin ne "" && [dict get $pins $pin kind] eq "clock" && [regexp {^(\s*)max_transition\s*:} $line -> indent]} {
    set line "${indent}max_transition : [format %.5f $clock_max_transition];"
  }
  # A pin that the writer marks constant gets that function, so that readers don't take it for one without arcs
  if {$pin ne "" && [regexp {^(\s*)same_signal\s*:\s*"([01])"\s*;} $line -> indent value]} {
    append line "\n${indent}function : \"$value\";"
  }
  set depth [expr {$depth + $opens - $closes}]
  if {$pin ne "" && $depth == $pin_depth} {
    append cell_text [arcs_of $pin]
    set pin ""
  }
  append cell_text $line \n
  if {$depth == 0} {
    set cell_done 1
  }
}
if {!$cell_done || [string trim $tail_text] ne "\}"} {
  puts "FAIL $::env(WRITER_LIBERTY) has no complete cell"
  exit 1
}

set template_text ""
dict for {key name} $templates {
  lassign $key variables indices
  append template_text "  lu_table_template($name) \{\n"
  set number 0
  foreach variable $variables {
    append template_text "    variable_[incr number] : $variable;\n"
  }
  set number 0
  foreach points $indices {
    append template_text "    index_[incr number](\"[number_list $points]\");\n"
  }
  append template_text "  \}\n"
}

set handle [open $::env(LIBERTY) w]
puts -nonewline $handle "$head_text$template_text$cell_text$tail_text"
close $handle
puts "arcs [lsort -stride 2 -index 0 $counts]"
puts "templates [dict size $templates]"
