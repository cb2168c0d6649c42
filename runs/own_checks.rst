The project's own checks against bad inputs
===========================================

Each check that the project writes was run once on an input made wrong on purpose, in a scratch copy, and
failed as it should. The clean layout of commit 97ae5c6 passes all of them.

=================================  ==================================================  =====================================
check                              bad input                                           result
=================================  ==================================================  =====================================
scripts/check_placed.tcl           SDC naming a missing port and pin                   timer warnings, the make rule fails
scripts/check_placed.tcl           one cell's supply pins cut, a macro moved to 5,5    6 failures, exit 1
scripts/check_floorplan.tcl        L7b mirrored, a chain cut, a stream pin moved       9 failures, exit 1
                                   west, top routing layer met5
scripts/check_insertion.tcl        hub inverter made clkinv_1                          4.95 ns, 8,038 failures
scripts/check_clock_slew.tcl       the same layout                                     3.155 ns at ss
scripts/check_sram_slew.tcl        layout built without the pin buffers                1.071 ns at 280 pins
scripts/check_read_race.tcl        one read branch buffer made clkdlybuf4s50_2         margin -0.437 ns
scripts/check_hold_buffers.tcl     every buffer and inverter renamed as hold buffers   12.4%
scripts/check_pins.tcl             m_axis_tdata[5] moved to the north edge             fails
scripts/scan_shift.tcl             chain 3 cut; two links of chain 5 swapped; one      each fails (the third only in
                                   flop's scan enable tied low                         simulation, the trace passes)
tools/fourstate.sh                 output FIFO valid bits without reset                fails
scripts/check_abstract.tcl         wrong size, a moved pin, a met5 obstruction         fails on all three
scripts/check_timing_models.tcl    ss and ff models swapped; one hold arc removed      fails
scripts/check_netlist.tcl          a SPEF with a renamed net                           fails
equivalence (make equivalence)     one inverter of the placed netlist made a buffer    no answer (exit 2), names the suspect
bench, parity run, clear race       ERR clear winning over a same-edge set               BENCH FAIL, 7 errors
=================================  ==================================================  =====================================
