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
scripts/check_pin_order.py         two pin lines swapped; a layer changed; a pin        each fails, exit 1 (see below)
                                   deleted; an unreadable line; an empty file; a DEF
                                   with one pin moved 0.46 um; revision B's order
                                   with two west pins exchanged; a missing DEF
scripts/check_pin_order.py         the grade's layout of commit 3a0ebc6, whose pin      fails: south index 4 and west index
                                   placer had reordered both edges                      20 differ from revision A's
tests/check_revb_limits.py         revision C's limits with a 1.2 ns transition        each fails, exit 1
                                   limit; without the cells_moved goal; with 50 ps
                                   hold uncertainty
scripts/check_timing_models.tcl    revision B's models (no index arcs) checked as       fails on m_axis_tdata[60] to [63] at
                                   revision C's (RUN_INDEX=1)                           every corner
report_run_index_paths.tcl         revision B's layout, which has no index registers    fails: 0 index registers
equivalence (make                  revision C's netlist against the unpatched RTL       no answer (exit 2): the four index
revc-equivalence)                                                                       registers have no partner
compare_parity_cones.py (make      a copy of the patched RTL's netlist with one XOR    fails (exit 1): u_level7.win_a_q[31]/D
revc-cones)                        of level 7's macro A parity cone made an XNOR       differs between the netlists on
                                                                                       random patterns
bench (revision C patch)           the counter stepped at the load into the FIFO       fails 12 of 12 runs, as do a counter
                                   head (C-1); at every pop; reset to 1; without       at every pop, one reset to 1 and the
                                   core reset; without tready; without tvalid; the     unpatched RTL; without core reset,
                                   unpatched RTL; in the bench of the patches at       tready or tvalid: 2, 1 and 2 runs
                                   commit 070e821, with the counter as a module of     (the tvalid one fails lengths at the
                                   its own                                             record after idle cycles behind a
                                                                                       TLAST record from a full FIFO, and
                                                                                       backpressure; the tready one fails
                                                                                       backpressure's stall check alone,
                                                                                       where release 1.2's bench gave 4
                                                                                       runs, not reproduced since)
tests/check_revb_limits.py         the compact derivative's limits with a die area     each fails, exit 1
(compact derivative)               bound of 3,900,000 um2; with revision C's
                                   cells_added goal; with a 1.5 ns transition limit
scripts/check_floorplan.tcl        the derivative's placement of commit 94ad2fb with   24 failures: utilization 56.4%, not
(derivative targets)               revision A's targets                                45%, and 23 west pins above the
                                                                                       south half
scripts/check_floorplan.tcl        the same placement with a flop density bound of     fails: 67% above 60%
                                   60%
scripts/check_floorplan.tcl        revision A's placement held to streams between      fails: stream pins reach 20.5 to
                                   the side columns                                    1,482.3 um, outside 550.2 and 2,007.4
scripts/check_pins.tcl             the derivative's final layout with revision A's     23 failures, one for each west pin
                                   west-edge rule (the south half)                     above 771 um
scripts/write_compact_pin_places   a stream bound of 650.32 um, off the met2 tracks    fails on the four pins pushed to it
.py
scripts/check_spares.tcl           a copy of a final DEF, clock stage: seven groups    23 failures, exit 1, one FAIL line
                                   deleted (47 left), one group's 16 cells unfixed,    for each fault (16 for the unfixed
                                   one NAND input moved to a core register's output,   group); the placement stage on a
                                   one flop's RESET_B tied low, one tie cell shifted   layout with a tree fails on all 108
                                   onto its free site, one buffer's output wired to    spare flops of that scratch layout;
                                   an inverter of its group, one flop clocked from a   a missing DEF and an unknown
                                   leaf 3.8 mm away                                    SPARE_STAGE fail too
scripts/compare_modules.py         the egress and the ingress both edited; an egress   each fails (exit 1): srg_ingress;
                                   edit built without the saved border times; a        srg_root and level 1 redrawn; exit 2
                                   missing file; the flat netlist in place of the      for the missing file, exit 1 for the
                                   netlist by module                                   flat netlist
tests/check_revb_limits.py (M1)    M1's limits with a cells_resized goal of 1; with a  each fails, exit 1
                                   1.5 ns transition limit; without the cells_removed
                                   goal
scripts/check_spares.tcl (M1)      a copy of M1's final DEF with the untaken           1 failure, exit 1: its input is
                                   spare_g05_nor2_1_0's B input moved off its tie      driven by a taken gate, not a tie
                                                                                       of group 05
scripts/check_spares.tcl (M1)      the derivative's final DEF with a made-up list of   11 failures, exit 1: each listed cell
                                   four taken spares                                   still on its ties and driving nothing
scripts/check_floorplan.tcl        a scratch copy of the derivative's DEF with a       fails: chain 0 holds the spare, which
(chains, CHECK_CHAINS_ONLY)        spare flop stitched into chain 0, without the list  is not in the table of scan flops
scripts/scan_shift.tcl (M1)        the same stitch without the list; a made-up list    each fails: the trace stops at a net
                                   on the derivative's netlist                         without driver; the chain length and
                                                                                       a taken flop on no chain
scripts/compare_borders.py         M1's border file with one number of srg_root's      fails (exit 1): srg_root differs
                                   block changed
report_stream_end_paths.tcl        M1's layout with a list that names no mark          fails: 0 stream-end registers
scripts/compare_masks.py           the derivative's GDS before its closing ECO         fails (exit 1): 169 cell references
                                   against its final GDS                               and 10 base layers (diff, poly,
                                                                                       li1, npc among them) differ
scripts/write_m1_note.py           that comparison's report                            fails (exit 1) on the masks that must
                                                                                       keep
ECO stage estimate (M1)            the first cell map, whose index bit 1 ended on an   stops before routing: FAIL, 1.387 ns
                                   a221oi_1 about 180 um from its register             over 0.9 ns
bench (M1 patch)                   a restart on the first empty-FIFO cycle after       the first fails lengths and apb_reset
                                   clr; a restart on clr alone; revision C's           (13 of 14 stream-end cases); the
                                   unpatched RTL; the plan's mark of every old entry   second 4 runs; revision C 9 of 12;
                                                                                       the plan's rule lengths, at the three
                                                                                       cases with two stream ends waiting
tests/check_revb_limits.py (ECO    revision B's limits with its ECO bounds at 974 and  each fails, exit 1, naming each goal
bounds)                            649, at 949 and 632, at 950 and 632, and at 949     that differs and the bound it should
                                   and 633; revision C's with cells_added at 317       have (950, 633, 316); run revb-bounds
=================================  ==================================================  =====================================

The pin order check passed on release 1.0's revision A and B hand-offs (238 pins; revision B in revision A's
order) before its bad inputs, all copies, gave:

::

    swapped lines   the south edge is out of order, index 5 comes where 4 belongs
    layer changed   irq is west 21 met4 in the pins file, west 21 met3 in the DEF
    pin deleted     the west edge is out of order, index 22 comes where 21 belongs; irq is in the DEF, not in the
                    pins file
    unreadable      line 101 cannot be parsed: '  west  this line is not a pin'
    empty file      lists no pins; has no die size in its header
    pin moved       s_axis_tdata[61] is at (21.390, 0.242) um in the pins file, (21.850, 0.242) in the DEF
    order           the west edge has 102 pins in both files, and index 0 is scan_in[7] against scan_in[6]
    missing DEF     cannot read the DEF: No such file or directory
