Compact derivative: synthesis, floorplan, spares and closure
============================================================

The compact derivative ``srg_compact`` lays out revision C's function anew in the next chip's slot of
2,468 x 1,542.5 um, with revision B's 60 ps hold uncertainty and 1.0 ns transition limit, spare cell groups and a
netlist whose units are kept as modules. This record keeps every run that decided something, failed ones too.
The layout flow is fast on this machine (placement in about 20 s, the clock tree, routing and GDS in about a
minute at 8 threads), so every idea below went through global routing, most through detailed routing.

Synthesis with kept modules (K2)
--------------------------------

The derivative's synthesis (``make compact-synth``) keeps the root, levels 1 to 9, the ingress, the egress with
its run index counter, the sequencer and the APB block as modules with the ports of the text, so that no constant
or timing crosses their borders. The border times were written once and are read by every later run. Each gate is
named by what it computes, so that an edit renames nothing outside its module. The flat netlist keeps revision
A's register and macro names, which the flow's scripts and sign-off use.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision C (flat)
     - compact
   * - standard cells (sign-off's synth_cells)
     - 26,380
     - 27,744 (+5.2%)
   * - registers
     - 8,190
     - 8,191 (level 9 keeps ``opv_q``, whose output no level reads)
   * - standard-cell area
     - about 289,500 um2
     - about 302,400 um2 (+4.5%)
   * - synthesis estimate of ``clk`` with 3.4 ns of margin
     - missed by 0.92 ns
     - missed by 0.79 ns
   * - worst path of the estimate
     - ``u_apb_regs.run_count``
     - ``u_apb_regs.run_count`` (the same 32-bit counter)

The count is 2.8% over the planned 27,000 cells and half the 54,000 ceiling, so the planned size stands. As for
revision C, the estimate's miss is a timing of the whole netlist with long wires and no repair; the routed layout
keeps +2.846 ns.

K2's run, in a scratch copy: one gate of the egress changed (``m_axis_tlast`` taken as
``entry_last[0] && entry_valid[0]``), synthesized again with the saved border times. ``scripts/compare_modules.py``
compares the two netlists module by module: of 16 modules only ``srg_egress`` differs, the counter inside it
included none; in the flat netlist every differing instance lies under ``u_egress.``. The scratch netlist is equal
to the edited RTL by the equivalence job and not equal to the unedited one. Sign-off's equiv of the derivative's
layout (commit 1e67a53) against the scratch netlist (``--only equiv``, own --out, 27 s) decides every point: 5 of 6 items pass, and the
outputs item fails on exactly one point, ``m_axis_tlast``, the output that the edit changes. points.txt lists that
one point as differing and none as undecided.

The comparison fails when a second module is edited (``srg_ingress`` reported, exit 1), and for an egress edit that
reads another record bit built without the border times, where the root and level 1 were drawn anew: that is K2's
failing case, and with the saved times both stay byte-identical. Edits that touch an input's logic can still
reorder a few lines of the top module (two wire declarations or the reset synchronizer cells) without changing
its logic; the comparison reports that as "the same lines in another order". The tiny edit above does not.

Floorplan: where the APB block goes
-----------------------------------

The plan put the APB block into a channel of about 150 um between the west edge and the level-6 column. Three
runs on revision C's flat netlist, without spares, judged it at global routing (scratch runs on the settings of
commit 473cada, which became commit 94ad2fb):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - APB block held in the channel (region)
     - APB block free, 150 um channel
     - APB block free, 60 um channel
   * - global routing
     - fails (GRT-0232), overflow 3,646
     - overflow 103, detailed routing 0 violations
     - overflow 70, detailed routing 0 violations
   * - setup slack on the flow's estimates
     - +2.69 ns after the tree
     - +2.21 ns
     - +2.14 ns
   * - wire length
     - (no route)
     - 2,189,892 um
     - 2,204,411 um
   * - power at ss on the flow's estimates
     - (no route)
     - 73.3 mW
     - 76.0 mW
   * - APB cells, median x
     - 81 um
     - 67 um (90% below 1,002 um)
     - 702 um

With a region, the router counted 1,036 nets across the edge of the area from (0, 0) to (165.6, 910.8) um and
929 tracks to carry them, up to 163% of demand near (151.8, 69.0) um. Those are the APB block's nets to the core
and the pin buffers: the block reads the counters and snapshot data of the whole core. They must cross the level-6
column through its 96 um south channel, the 100 um gap between its two macros or the 60 um channel above it.
Left free, the placer still puts most of the block in the channel, opposite its pins, and moves the cells that
talk to the core out into the centre. The 150 um channel routes with a little less wire and power than revision
A's 60 um rule, so the plan's macro places stand and only the region was dropped (``flow/srg_compact_place.tcl``).

First layout (commit 94ad2fb)
-----------------------------

The first placement with the kept-module netlist and the 48 spare groups took 21 s. It holds 57.7% of the core
after detailed placement (56.4% at the floorplan, before the spares), and the densest 27.2 um square with flops
holds 67% cells. Setup slack after placement on the flow's estimates is +1.24 ns.

K1's runs on it: ``signoff run signoff/srg_compact.toml --early build/compact/place/srg.def`` (own --out) passed
lock, constrained (19 of 19), exceptions, sdc and placement, 5 of 5; the spare flip-flops, clocked from ``clk``,
raise no unclocked register. The scan stitch leaves the 96 spare flip-flops out by name (FLW-0833), and the chain
check of the placed-design check passes on the eight chains. ``make compact-spares`` counts 48 groups, 768 cells,
2.32% of the 33,113 placed cells.

After the tree, each spare flip-flop went to its nearest ``clk`` leaf buffer: 19 of 96 moved, 82.4 um from their
leaf on average and 236.1 um at most, and two tree buffers left without loads were removed. The whole layout
routed with no violation in about a minute.

The whole sign-off run on this layout (own --out) passed 28 checks and failed two:

- electrical: 27 pins over the 1.0 ns transition limit at ss in both modes, all on two nets of level 9, each
  driven by an ``a22oi_1`` with five or six loads (1.277 and 1.161 ns). The rest are SRAM address pins, which the
  ``[[timing.macro_pin]]`` entry covers.
- record: the derivative had no row yet.

Constrained (19 of 19), clocks (16 of 16), equiv (6 of 6) and rtl (7 of 7) passed, which with the early run and
the scan shift simulation (``make compact-scan``, pass) are K1's runs. drc passed with no marker, npc.2 included,
which is K3's run. Setup slack was +2.894 ns at ss, hold +0.128 ns at ff, power 131.1 mW and wire length 2.20 m.

The project's own checks failed twice: the read race check (level 8 macro B port 1, read registers from -0.060 to
+0.036 ns against the clock pin, outside -0.2 to 0 ns) and the pin check, whose west-edge rule was revision A's
(the south half of the edge). The derivative's west pins keep revision A's places up to 862 um, opposite the APB
block, so the check now takes the derivative's bound of 880 um (``CHECK_WEST_PIN_TOP``).

Cause of the transition misses
------------------------------

Both ``a22oi_1`` have three of their four inputs on tie cells: level 9 has no children, and the kept module's
fixed ports leave the logic behind those tied inputs in place. Their outputs are constant. Our router's timer
propagates the tie cells' constants, so it left both nets out of repair and its own report showed no transition
over 1.0 ns on the extracted wires. Sign-off's timer does not, and works out 1.277 ns. The same layout and
parasitics timed in OpenROAD with the flow's constraints show the same 27 pins. 69 gates of the derivative have an
input on a tie cell, 21 of them with four or more loads.

Closing ECO (commit 1e67a53)
----------------------------

A first version of the stage (run compact-eco-1, not committed on its own) chose the read ports' cells again and
then ran the transition repair on the extracted wires. It resized 10 clock cells on 5 ports and routed 19 nets
again, but the repair changed nothing: our router's timer reported no pin over 1.0 ns before or after it. OpenROAD's
timer on the same layout and parasitics, with the flow's constraints, showed the same 27 pins as sign-off. That
difference led to the cause above and to the upsizing rule, which the committed stage adds.

``eco/srg_compact_closure.tcl`` runs on the routed database with our extraction of all three corners:

- every SRAM port whose read registers come within 20 ps of either end of the window, or whose clock buffers are
  over their transition bounds, gets its pin and read buffer cells chosen again, as the 100 MHz grade's read race
  stage does (5 ports: 6b1, 7a1, 7b0, 7b1, 8b1);
- every gate with an input on a tie cell and four or more loads takes the second drive strength of its kind
  (18 gates: 14 ``a22o_1`` and 4 ``a22oi_1``);
- repair of the transitions on the extracted wires, with a 10% margin (nothing left to repair);
- placement of the changed cells with every other cell locked, new routes for the 49 nets on them, fill.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - first layout (94ad2fb)
     - after the closing ECO (1e67a53)
   * - sign-off
     - 28 passed, electrical and record failed
     - SIGNOFF PASS, 29 passed (record written)
   * - signal transition at ss, worst
     - 1.277 ns, 27 pins over 1.0 ns
     - 0 pins over
   * - setup slack at ss
     - +2.894 ns
     - +2.846 ns
   * - hold slack at ss / tt / ff, 60 ps
     - +0.128 ns at ff
     - +0.489 / +0.232 / +0.128 ns
   * - read registers against their macro clock pin
     - -0.180 to +0.036 ns (fails)
     - -0.185 to -0.023 ns
   * - read race margin at ff
     - +0.007 ns
     - +0.030 ns
   * - cells changed by the ECO
     -
     - 28 resized, 11 moved, 0 added; 49 nets routed again
   * - power, wire length
     - 131.1 mW, 2.20 m
     - 131.1 mW, 2.20 m

The record run (``signoff run signoff/srg_compact.toml --record``, own --out, 12 minutes) gave SIGNOFF PASS
srg_compact with 29 checks and wrote the derivative's row of runs/signoff.csv.

Not run or not checked
----------------------

- The scratch floorplan runs used revision C's flat netlist without spares; the derivative's own netlist and the
  spares went in from commit 94ad2fb on.
- Sign-off's rtl check rests 1 of 25,107 compare points (``u_level1.u_order.held_pair_q``) on random cycles, with
  a note. It passes.
- The ECO's upsizing rule is structural: it takes every such gate with four or more loads, not only those that
  sign-off finds over the limit.
