# Revision C's new paths on the final layout: setup at ss and hold at ff, with revision B's constraints read last
#   openroad -exit scripts/report_run_index_paths.tcl, with the environment of final_layout.tcl and CHECK_MODE
#   (func: the ports and the step logic; shift: the scan hops into and out of the index registers)

source [file join [file dirname [info script]] final_layout.tcl]

read_corners {ss_100C_1v60 ff_n40C_1v95}
read_mode $::env(CHECK_MODE)
need eco/srg_revb.sdc
read_sdc eco/srg_revb.sdc

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args]
  if {![llength $paths]} {
    fail "no $kind path at $corner: $args"
    return -
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_class {label args} {
  puts [format "FIGURE run_index %-28s setup_ss %7s hold_ff %7s" $label [worst max ss_100C_1v60 {*}$args] \
    [worst min ff_n40C_1v95 {*}$args]]
}

set registers [get_cells {u_egress.u_run_index.index*}]
if {[llength $registers] != 4} {
  fail "[llength $registers] index registers, expected 4"
  finish
}
set data_pins [get_pins -of_objects $registers -filter "name == D"]
set scan_pins [get_pins -of_objects $registers -filter "name == SCD"]
set outputs [get_ports {m_axis_tdata[60] m_axis_tdata[61] m_axis_tdata[62] m_axis_tdata[63]}]

if {$::env(CHECK_MODE) eq "func"} {
  report_class "register to m_axis_tdata" -from $registers -to $outputs
  report_class "m_axis_tready to register" -from [get_ports m_axis_tready] -to $data_pins
  report_class "head registers to register" -from [get_cells {u_egress.entry_valid[0]* u_egress.entry_last[0]*}] \
    -to $data_pins
  report_class "register to register" -from $registers -to $data_pins
} else {
  # The chain's register after the index registers is found by the net that the last one drives
  set hop_out {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $registers -filter "name == Q"]]] {
    set name [get_full_name $pin]
    if {[string match */SCD $name] && ![string match *u_run_index.index* $name]} {
      lappend hop_out $pin
    }
  }
  if {[llength $hop_out] != 1} {
    fail "[llength $hop_out] scan inputs after the index registers, expected 1"
    finish
  }
  report_class "scan hops into registers" -to $scan_pins
  report_class "scan hop out of registers" -to $hop_out
}
finish
