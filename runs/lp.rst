Low-power stepping: gates, read clocks and closure
==================================================

The stepping ``srg_lp`` lays out revision C's function anew in revision A's outline, with a clock gate at each
macro port and phase gates over the step registers, for at most 120 mW at ss against revision C's 129.94 mW. This
record keeps every run that decided the gating and the clock tree, failed ones too. The measurement of revision C
that chose the gates is in runs/lp_breakdown.rst. The layout flow takes about five minutes at 8 threads to the
closing ECO, so every idea went through detailed routing, extraction and the project's own checks.

Function and freeze
-------------------

The RTL patch (``eco/srg_lp_rtl.patch``) gave the gates that the breakdown supports and nothing more. Revision C's
locked bench with its locked patch passed 16 of 16 items on the patched RTL at the first run, and the RTL was frozen
there. The gating checker (``tb/srg_lp_gating.sv``) was first put into the bench's file list. Sign-off's design
check then failed ("4 places where the bench reaches inside the design", one for each ``bind``), and sign-off's
mutant runs simulate a flat netlist in which the bound modules have no target, so every mutant log read ``GATING
total clocks 0``. The checker therefore runs in the simulator by ``make lp-gating``, with the bench unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - copy of the patched RTL
     - bench alone
     - bench with the checker
   * - as patched
     - 12 of 12 runs pass
     - 12 of 12 pass, 0 faults; ports clocked on 69.6% and phase gates on 50.6% of their cycles
   * - level 7 macro B's ``u_gate1`` enabled always
     - 12 of 12 pass
     - 12 of 12 fail: ``GATING FAULT port level7 b clk1 clocked without a load``
   * - level 7's step gate enabled always
     - 12 of 12 fail (``case file expects key 355d6670 last 0, got key 202e56b2 last 0``)
     - 12 of 12 fail, earlier: ``GATING FAULT gate level7 step clocked without a load``
   * - mutant 9 of sign-off's list (level 9 macro B's ``csb0`` pin stuck at 0)
     - passes
     - fails: ``GATING FAULT port level9 b clk0 missed a load``

Sign-off's mutants (``make lp-bench``) kill 28 of 30 and 18 of 20 control mutants; the survivors are discussed in
doc/design_review.rst. Coverage is 100% of lines and 99.5% of branches. The four-state simulation of the patched
RTL passes.

Runs of the layout
------------------

Each run is the whole flow from synthesis of the frozen RTL with ``make lp-checks``, and sign-off's power check
where the run names it. Synthesis gave 23,469 cells and 8,190 registers (revision C 26,380 and 8,190), with 105
clock gates.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - run
     - change
     - result
   * - lp-1
     - revision A's flow with the gates moved before the trunk and revision C's pin cell ahead of each port gate
     - 113.95 mW. Insertion 2.565 to 3.310 ns, clock transition 0.420 ns. Read race fails at level 9's port 0 of
       both macros: registers 0.308 and 0.265 ns ahead of their pins at ss, outside the 0.2 ns window; margin at
       ff +0.012 ns. The first try placed only 24 of the 27 phase gates, because level 5 sits one generate block
       deeper; the hook's pattern was mended before these figures.
   * - lp-2
     - power recovery at global route, the grade's read race stage as closing ECO
     - 113.61 mW, setup +2.128 ns at ss. Hold at ff -0.007 ns on one scan path into a level-9 read register,
       whose branch the stage had made later.
   * - lp-3
     - hold repair to 0.04 ns inside the closing stage
     - hold clean, 0.915% hold buffers. Read race fails at level 7 macro B's port 1: -0.214 ns at ss.
   * - lp-4
     - read buffers may take two longer delay cells, flow window -0.12 to -0.02 ns
     - level 9's port 0 inside the window at global route. Level 7 macro B's port 1 still fails, at -0.233 ns:
       the stage chose a delay cell and a pair that it estimated at -0.168 ns, and extraction of the rerouted
       branch put it 65 ps further out.
   * - lp-5
     - a delay cell ahead of every read buffer, to track the gate over the corners
     - worse: 10 failures, registers behind their pin at level 6 macro B's and level 8 macro A's port 1 (up to
       +0.065 ns), race margin -0.005 ns at level 7. Taken out again.
   * - lp-6
     - the closing stage touches only ports outside the check's window at ss (below -0.195 ns) or near the race
       at ff (above -0.02 ns)
     - every own check passes: insertion 3.414 ns, clock transition 0.422 ns, read registers 0.018 to 0.185 ns
       ahead of their pins, race margin +0.015 ns at ff, hold buffers 0.993%. Five ports chosen again.

Read clocks at the port gates
-----------------------------

A port gate's delay at one macro pin is about 0.4 ns at ss and about a third of that at ff, and it sits on the pin
side only. With revision C's pin cell ahead of it, the tree builder balances the gate's clock pin against the
read registers, and the pair search must then put the registers 0 to 0.2 ns ahead of the pin at every corner. The
registers' lead at ss is about 0.14 ns larger than at ff on the worst ports, so each such port has about 60 ps of
room, against 200 ps in revision C. Read from the global routes, the pair search lands most ports inside, but
extraction moves some ports by 30 to 70 ps, mostly toward the low end at ss. The closing stage chooses the pair
again on extracted parasitics, but its estimate of a branch that it changes can be 65 ps off once that branch is
routed again (lp-4). The fix was to let the stage leave alone every port that extraction already finds inside the
check's window, so that only the ports outside it are changed. In lp-6 those came out inside.

A delay cell ahead of each read buffer (lp-5) was meant to give both sides of the race two stages that change
alike over the corners. It made the read side too slow at ff on several ports, because a ``clkdlybuf4s15_1``
changes more over the corners than the gate does, and it was taken out.

The race margin at ff, +0.015 ns at level 7 macro B's port 0, is less than revision C's +0.044 ns. That port's
registers lead its pin by 0.02 ns at ff and by 0.16 ns at ss, so a larger lead at ff would put it outside the
window at ss.

Revision A's hook split in two
------------------------------

The stepping's hook after the tree shares the second half of revision A's (read clocks, SRAM input buffers, timing
repair), so that half moved from ``flow/cts.tcl`` into ``flow/cts_finish.tcl``, which ``cts.tcl`` now sources.
``flow/read_skew.tcl`` and the grade's read race stage took settings that only the stepping sets. Revision A's, the
grade's, the compact derivative's and the five flop levels derivative's layouts were built again from these files in
a scratch build folder at 8 threads (run lp-split), and each final DEF had release 1.6's checksum (939ace14,
cef00793, 8c9d8494 and 22d5fb4f). The release 1.7 run repeated that for all seven earlier levels.

Footprint against revision C
----------------------------

The first hand-off of lp-6 (run lp-footprint) failed the footprint comparison on 136 pins: every south pin's
shape reaches 0.490 um into the die, where revision C's reaches 0.485 um. Both come from revision A's pin places,
which the stepping takes from the grade's file, and the grade's pins have the same 0.490 um. Every pin's layer,
edge, span along the edge and place in the order file is revision C's, and the size and the supplies' shapes are
equal. The comparison now checks those exactly and reports the depth difference (``FIGURE pin_depth_difference_um
0.005``, 136 pins). A copy with one pin moved 0.1 um along the edge and a pin order file with two pins exchanged
still fail it.

Power recovery
--------------

After timing repair at global route, the hook sizes cells down on paths with slack while the setup slack at ss on
the global routes stays above 1.4 ns, which keeps the specification's floor of 1.0 ns with room for extraction and
the closing stage. In lp-6 it removed 476 buffers, inserted 385 and resized 1,312 cells (822 down, 490 up), and
built 27 cones of logic anew, and left 1.61 ns at global route. We judged it by sign-off's power figure on the same
flow with the hook's recovery left out (scratch run lp-6n, everything else as lp-6).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, ss, workload activity)
     - lp-6n, no recovery
     - lp-6, recovery
   * - power
     - 113.80 mW
     - 113.75 mW
   * - setup slack at ss
     - +2.258 ns
     - +1.987 ns
   * - hold slack
     - +0.132 ns
     - +0.130 ns

Recovery gains 0.05 mW for 0.27 ns of setup slack. Most of the cells' power is in registers, the clock tree and
the repair buffers on nets that change in every cycle, and the cells that it sizes down lie on paths that seldom
toggle. It stays in the flow, since it costs no target and the floor holds with 0.99 ns to spare, but it is not
where the stepping's power comes from.

Record
------

The layout of lp-6 was built again from commit 9ebe335, and its DEF was the same byte for byte. Sign-off with
``--record`` on it (run lp-record) ended in ``SIGNOFF PASS srg_lp: 29 passed`` and wrote the stepping's row of
runs/signoff.csv. An excerpt of that run and of the own checks is in runs/signoff_lp_9ebe335.txt.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision C (release 1.6)
     - stepping (lp-record)
   * - power at ss, workload activity
     - 129.94 mW
     - 113.75 mW
   * - setup / hold slack (hold at ff, 60 ps)
     - +2.427 / +0.085 ns
     - +1.987 / +0.130 ns
   * - insertion at ss
     - 2.516 to 3.146 ns
     - 2.558 to 3.414 ns
   * - read race margin at ff
     - +0.044 ns
     - +0.015 ns
   * - placed cell area
     - 387,428 um2
     - 373,550 um2
   * - wire length
     - 2.29 m
     - 2.20 m
