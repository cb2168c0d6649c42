# Five flop levels derivative, after the tree: spare flip-flops more than 150 um from every leaf get trees of their
# own below the trunk taps, since the channels above the north row and beside the west edge hold no other sink;
# then each spare flip-flop takes its nearest clk leaf buffer, a weak leaf that reaches one beyond 100 um takes the
# fourth drive, and revision A's hook follows.

source [file join [file dirname [info script]] srg_compact_spares.tcl]
build_spare_trees 150
connect_spare_clocks 100

# SRAM pin buffers
# Revision A's hook keeps a buffer that repair left alone at an SRAM input pin as that pin's own buffer. Repair
# leaves buf_1 at a few of the derivative's pins, and two of them (level 8's macro B csb0 and level 5's macro B
# din0[7]) gave 0.34 and 0.24 ns against the 0.2 ns that the specification holds these pins to, so each takes the
# drive of the buffers that the hook inserts.
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach macro [[ord::get_db_block] getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {[$term isOutputSignal] && [[$driver getMaster] getName] eq "sky130_fd_sc_hd__buf_1"} {
        $driver swapMaster $pin_buffer
        utl::info FLW 897 "[$driver getName] at [$macro getName]/[[$iterm getMTerm] getName]: buf_1 to buf_2."
      }
    }
  }
}

source [file join [file dirname [info script]] cts.tcl]
