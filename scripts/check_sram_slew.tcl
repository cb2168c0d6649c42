# Transition at the SRAM input pins at ss
#
# The kit's SRAM model asks 0.04 ns at its address and mask pins, which no cell
# meets at ss, and OpenSTA takes no transition limit on an instance pin. The
# specification holds every macro input but the clocks to 0.2 ns instead.
#   openroad -exit scripts/check_sram_slew.tcl, with the environment of final_layout.tcl

source [file join [file dirname [info script]] final_layout.tcl]

set limit 0.2
set corner ss_100C_1v60
read_corners $corner
read_mode func

set worst {0.0 none}
set count 0
foreach macro [macros] {
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
    if {[regexp {^clk[0-9]$} [get_property $pin name]]} {
      continue
    }
    incr count
    set slew [pin_slew $pin $corner]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      fail [format "transition %.3f ns at %s" $slew [get_full_name $pin]]
    }
  }
}

puts [format "FIGURE sram_input_slew_ns %.3f %s" {*}$worst]
if {!$count} {
  fail "no SRAM input pins found"
} elseif {!$failures} {
  pass [format "SRAM input transition at most %.3f ns at %s over %d pins (limit %.1f ns)" \
    [lindex $worst 0] $corner $count $limit]
}
finish
