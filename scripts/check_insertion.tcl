# Core clock insertion delay at ss, from the clk pin to every flop and macro clock pin
#   openroad -exit scripts/check_insertion.tcl, with the environment of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

set limit 3.5
set corner ss_100C_1v60
read_corners $corner
read_mode func

# Sinks
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach macro [macros] {
  foreach port {clk0 clk1} {
    lappend sinks [get_pins [$macro getName]/$port]
  }
}

# Late arrival of the rising edge, derates included
set worst {0.0 none}
set least {}
set unclocked 0
foreach pin $sinks {
  set arrival [rising_arrival $pin $corner]
  if {$arrival eq ""} {
    fail "[get_full_name $pin] sees no rising edge of clk"
    incr unclocked
    continue
  }
  set late [lindex $arrival 1]
  if {$late > [lindex $worst 0]} {
    set worst [list $late [get_full_name $pin]]
  }
  if {$least eq "" || $late < [lindex $least 0]} {
    set least [list $late [get_full_name $pin]]
  }
  if {$late > $limit} {
    fail [format "insertion %.3f ns at %s" $late [get_full_name $pin]]
  }
}

puts [format "FIGURE clk_insertion_max_ns %.3f %s" {*}$worst]
puts [format "FIGURE clk_insertion_min_ns %.3f %s" {*}$least]
if {[llength $sinks] - $unclocked > 0 && [lindex $worst 0] <= $limit && !$unclocked} {
  pass [format "clk insertion at most %.3f ns at %s, over %d sinks (limit %.1f ns)" \
    [lindex $worst 0] $corner [llength $sinks] $limit]
}
finish
