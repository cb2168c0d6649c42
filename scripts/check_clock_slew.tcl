# Transition at every pin of the clock trees, at every corner, in one mode
#   CHECK_MODE=func|shift openroad -exit scripts/check_clock_slew.tcl, with the environment of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

set limit 0.75
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set mode $::env(CHECK_MODE)
read_corners $corners
read_mode $mode

# Clock trees: from each clock port through buffers, inverters and clock gates to the pins they drive
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [port_net $source]]
    lappend tree_pins $source
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -of_objects $net] {
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -of_objects $inst]
        set gate_output [get_pins -quiet -of_objects $inst -filter "name == GCLK"]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set output [get_pins -of_objects $inst -filter "direction == output"]
        } elseif {$gate_output ne "" && [get_property $pin name] eq "CLK"} {
          set output $gate_output
        } else {
          continue
        }
        lappend tree_pins $output
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]

foreach corner $corners {
  set worst {0.0 none}
  set over 0
  foreach pin $tree_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      fail [format "%s %s: transition %.3f ns at %s" $mode $corner $slew [get_full_name $pin]]
      incr over
    }
  }
  puts [format "FIGURE clock_slew_%s_%s_ns %.3f %s" $mode $corner {*}$worst]
  if {!$over} {
    pass [format "%s %s: clock transition at most %.3f ns over %d tree pins (limit %.2f ns)" \
      $mode $corner [lindex $worst 0] [llength $tree_pins] $limit]
  }
}
finish
