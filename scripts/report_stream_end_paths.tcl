# Metal revision M1's new paths: setup at ss against the plan's budgets, hold at ff

source [file join [file dirname [info script]] final_layout.tcl]

read_corners {ss_100C_1v60 ff_n40C_1v95}
read_mode $::env(CHECK_MODE)
need eco/srg_revb.sdc
read_sdc eco/srg_revb.sdc

# Marks by the list of spares taken
need $::env(SPARES_TAKEN)
set handle [open $::env(SPARES_TAKEN)]
set marks {}
set clr_inverters {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(spare_\S+)\s+g[0-9]+\s+\S+sdfrtp\S*\s+\S+\s+\S+\s+end_([0-3])$} $line -> name bit]} {
    lappend marks $name
  }
  if {[regexp {^(spare_\S+)\s+g[0-9]+\s+\S+\s+\S+\s+\S+\s+clr_bar_[0-9]+$} $line -> name]} {
    lappend clr_inverters $name
  }
}
close $handle
if {[llength $marks] != 4} {
  fail "[llength $marks] stream-end registers in $::env(SPARES_TAKEN), expected 4"
  finish
}
set marks [get_cells $marks]

proc worst_path {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args]
  if {![llength $paths]} {
    fail "no $kind path at $corner: $args"
    return {}
  }
  return [lindex $paths 0]
}

# A class's setup slack at ss, and its data path from the launching register's clock pin or from the input port,
# against the budget; hold slack at ff
proc report_class {label budget args} {
  # A path is read before the next search, which frees it
  set setup [worst_path max ss_100C_1v60 {*}$args]
  if {$setup eq {}} {
    return
  }
  set points [get_property $setup points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set slack [get_property $setup slack]
  set hold [worst_path min ff_n40C_1v95 {*}$args]
  if {$hold eq {}} {
    return
  }
  set hold_slack [get_property $hold slack]
  puts [format "FIGURE stream_end %-36s path_ss %6.3f budget %4s setup_ss %6.3f hold_ff %6.3f" $label $delay \
    $budget $slack $hold_slack]
  if {$slack < 0 || $hold_slack < 0} {
    fail "$label: setup $slack ns at ss, hold $hold_slack ns at ff"
  }
  if {$budget ne "-" && $delay > $budget} {
    fail "$label: a path of $delay ns, over the budget of $budget ns"
  }
}

set index [get_cells {u_egress.u_run_index.index*}]
if {[llength $index] != 4} {
  fail "[llength $index] index registers, expected 4"
  finish
}
set mark_data [get_pins -of_objects $marks -filter "name == D"]
set index_data [get_pins -of_objects $index -filter "name == D"]

if {$::env(CHECK_MODE) eq "func"} {
  report_class "clr to the marks" 11.9 -through [get_pins -of_objects [get_cells $clr_inverters] -filter "name == A"] \
    -to $mark_data
  report_class "marks to the index registers" 11.9 -from $marks -to $index_data
  report_class "head valid to the index registers" 11.9 -from [get_cells {u_egress.entry_valid*}] -to $index_data
  report_class "marks to the marks" 11.9 -from $marks -to $mark_data
  report_class "head valid to the marks" 11.9 -from [get_cells {u_egress.entry_valid*}] -to $mark_data
  report_class "m_axis_tready to the marks" 6.8 -from [get_ports m_axis_tready] -to $mark_data
  report_class "m_axis_tready to the index registers" 6.8 -from [get_ports m_axis_tready] -to $index_data
} else {
  # The chain's register after each mark is found by the net that its Q drives
  set mark_names [lmap cell $marks {get_full_name $cell}]
  set hop_out {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $marks -filter "name == Q"]]] {
    set name [get_full_name $pin]
    if {[string match */SCD $name] && [lsearch -exact $mark_names [string range $name 0 end-4]] < 0} {
      lappend hop_out $pin
    }
  }
  if {[llength $hop_out] == 0} {
    fail "no scan input after the marks"
    finish
  }
  report_class "scan hops into the marks" - -to [get_pins -of_objects $marks -filter "name == SCD"]
  report_class "scan hops out of the marks" - -to $hop_out
}
finish
