# Abstract LEF and netlist of the final layout
#   ABSTRACT and NETLIST come from the environment, with that of final_layout.tcl; run from the project root.

source [file join [file dirname [info script]] final_layout.tcl]

read_layout
set block [ord::get_db_block]

# Supply straps
# The met5 straps are the supply pins and carry nothing else. The abstract writer blocks every layer that holds a
# wire over the whole die, so we take the straps and their vias out of this session's wiring, to leave met5 open
# for the chip's own straps. The pins keep their shapes.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] eq "met5"} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# Netlist without taps, fill and decap, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
