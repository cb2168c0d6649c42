# Hand-off netlist and parasitics: the netlist links with the kit's cells and SRAMs, and every corner's SPEF
# reads onto it. The make rule fails on any warning in the log, such as a SPEF net that the netlist lacks.
#   HANDOFF (the views' folder) comes from the environment

source [file join [file dirname [info script]] final_layout.tcl]

# The SRAMs' one typical view is read at every corner, which the reader warns of
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
suppress_msg 1140
foreach corner $corners {
  foreach lib [concat [dict get $corner_libs $corner] $sram_libs] {
    need $lib
    read_liberty -corner $corner $lib
  }
}

set netlist [file join $::env(HANDOFF) srg.v]
need $netlist
read_verilog $netlist
link_design srg

foreach corner $corners {
  set spef [file join $::env(HANDOFF) srg_$corner.spef]
  need $spef
  read_spef -corner $corner $spef
}

# Drivers without parasitics are those of nets with no wire: unread inputs, unused carry outputs and tie cells
# that abut their loads
set text [report_text report_parasitic_annotation]
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation report: $text"
  finish
}
if {$partial} {
  fail "$partial drivers are partly without parasitics"
} else {
  pass "[llength [get_cells *]] instances linked, parasitics of [llength $corners] corners read"
}
puts "FIGURE unannotated_drivers $unannotated"
finish
