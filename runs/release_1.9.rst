Release 1.9
===========

Release 1.9 mends the register port: an ``INJECT`` request written while the core is in reset, or in its first
cycles out of it, got OKAY and was dropped. Every level carries the same register block, so every level is laid
out again from the new RTL. This record gives the runs that took the eight levels there; the README gives the
results and what stays open.

The change
----------

The locked bench's run ``core_reset`` writes ``INJECT`` during a core reset with a request pending and with none
and requires ``pslverr = 1``. On the RTL of release 1.8 it failed with "INJECT request written during the core
reset was accepted" (and the flush section then read ``INJECT`` 0x12 where 0x0C was due). Commit 1c268bc brings
the core's start state into ``pclk`` through a two-flop synchronizer (``u_apb_regs.u_core_ready_sync``) that a
new reset synchronizer of ``rst_n`` in ``pclk`` (``u_rst_sync_core_pclk``) clears as ``rst_n`` falls, and refuses
an ``INJECT`` request until that synchronizer shows the core started. The bench passes on it at every level, and
``make inject-window`` (tb/srg_inject_window_tb.sv) sweeps a write across the reset's release at three clock ratios:

=================  ==============================  ==============================
clocks             refused, the last               accepted and armed, the first
=================  ==============================  ==============================
12.8 / 20 ns       424, 98.0 ns after rst_n rose   434, 114.8 ns
12.8 / 100 ns      781, 358.0 ns                   77, 434.8 ns
40 / 20 ns         624, 255.6 ns                   234, 255.6 ns
=================  ==============================  ==============================

On the RTL of release 1.8 the sweep fails at all three ratios: a write during the reset accepted and never armed,
and writes accepted before the window's earliest close.

First layouts (run new-rtl-1)
-----------------------------

``make signoff`` on a clean clone of 1c268bc, with the lock beside it, built every level (revision A's layout in
under four minutes) and showed what the layouts of release 1.8 had had by chance. Sign-off itself did not run in
it, since the run asked for ``--record`` with the release bars, which sign-off refuses ("CI and releases compare
figures with the record"); the own checks and hand-offs ran. Each finding and its mend:

- Revision A's pins come from the pin placer inside the regions of ``flow/io.tcl``, ordered by wire length, so
  the new netlist gave another order, and every level held to revision A's order failed its pin order check
  (the grade, the compact derivative, the stepping and the five flop levels derivative). Revision A now fixes
  every pin at the place of its first layouts (``flow/srg_100m_pins.tcl``, as the grade and the stepping already
  did).
- One read register of level 6's macro A port 1 came out at +0.000 ns against its macro pin, outside the read race
  check's window of -0.2 to 0 ns (revisions A, B and C). Revision A now closes by the grade's read race stage.
- The stepping's read race failed at ff by 4 ps on level 7's macro B port 0, whose registers stood 28 ps ahead of
  the pin with data paths of 0.06 ns. Its closing stage now also chooses again a port whose registers lie later
  than 40 ps ahead (trigger window -0.195 to -0.04 ns).
- ``rst_n`` now reaches a synchronizer in ``pclk`` as well as in ``clk``, and the model writer gave each pin one
  related clock, the last that the writer's Liberty names, so the models lost rst_n's ``clk`` recovery arc (every
  level's model check failed). The writer now gives a reset one recovery arc for each clock it reaches.
- In the five flop levels derivative a spare flip-flop ended 12.2 um from its leaf with another 9.4 um away
  (spare check), since cells placed after the tree moved both leaves. The shared closing stage now connects every
  spare flip-flop to its nearest leaf where the cells stand and routes those nets again.
- M1's stage looked for cells that the new layout's repair sizes and buffers otherwise (a ``nand2_2``, pop's
  inverter as the first load of its complement, a buffer on pop, index gates of drive 1) and stopped. It now
  finds them by function.

Second layouts (runs new-rtl-2 and new-rtl-3)
---------------------------------------------

Built again in the same clone with those mends, the compact derivative's new netlist swapped ``inv_2`` for
``xnor2_1`` among its twelve most used gates, from which the spare kinds were chosen, and M1's cell map needs
``inv_2`` (M1's stage stopped: "no instance spare_g04_inv_2_0"). The derivative's kinds are now named as its first
netlist gave them, as the five flop levels derivative already names them, and every spare lies where release
1.8's list has it. M1's stage then took the same 35 spares (run new-rtl-2).

Sign-off of revision A on that layout failed two items: the electrical check found ``scan_in[1]`` reaching its
chain's first flip-flop with no buffer between (the stitching takes the port's own net, and hold repair had put
a buffer on every other scan input), and the record check found 19,236 excepted endpoints against 19,200 recorded
(the four new ``pclk`` registers and their paths). The grade and the five flop levels derivative already put a
buffer at each scan input in their own placement hook; that step now ends the shared stitching, so every level
has one at each of its eight scan inputs (run new-rtl-3). The record check compares counts exactly, so each
level's figures were written again by a sign-off run of its own with ``--record``.

Third layouts and the release run (runs new-rtl-4 and release-1.9)
-------------------------------------------------------------------

CI on a clean clone of 096531f passed 40 of 41 steps (run ci-new-rtl-1): M1's module comparison found
``srg_apb_regs`` drawn otherwise in M1's reference netlist than in the compact derivative's. The register block had
gained a port whose border time no file held, so each synthesis gave it one from its own top, and M1's top differs.
The compact derivative's and the five flop levels derivative's border files were written again by a run against
each old file that reports its times and the new port's (only ``srg_apb_regs``'s lines change; both netlists are
byte-identical to those built before), and M1's by ``make m1-borders`` against the new compact file; ``make
m1-compare`` then passes. The levels' record runs wrote runs/signoff.csv (M1's synthesized cells again with its new
reference netlist), the hand-offs gave the timing models' output pessimism that signoff/pending lists, and ``make
signoff`` started in the clone at commit dcbc52e.

In it, sign-off of the compact derivative failed its clock check at tt: six register clock pins over 150 ps, the
worst 153.79 ps at ``spare_g21_sdfrtp_1_1``, which the tree hook had moved to a leaf 109.3 um away. The derivative's
hook now gives a weak leaf that reaches a spare flip-flop beyond 100 um the fourth drive, as the five flop levels
derivative's does (commit 2c3f883). The derivative's part of that run was stopped, and the compact derivative, M1
and the five flop levels derivative were signed off by ``make signoff-derivatives`` on the layouts of 2c3f883, in the
same clone, after their record runs.

Memory
------

To finish in time the release run's levels were split into five lines that ran at once beside CI, with up to five
whole sign-off runs together. The machine ran out of memory, and the kernel ended five tool processes: the router
check of revision B's and of the compact derivative's sign-off runs (their routing items ended in an error,
"openroad exited with -9"), and the sign-off runs of revision C and M1. Those levels were signed off again, at
most three sign-off runs at a time and none started with less than 14 GB free. The five flop levels derivative's
run was stopped by hand once its clock check had failed (below).

Results
-------

Sign-off at the release bars (runs/release_1.9_signoff.txt holds each run's check lines and figures):

==============  ====================================================================================
level           verdict
==============  ====================================================================================
srg             SIGNOFF PASS, 30 passed
srg_revb        SIGNOFF PASS, 31 passed (second run)
srg_100m        SIGNOFF PASS, 30 passed
srg_revc        SIGNOFF PASS, 31 passed (second run)
srg_lp          SIGNOFF PASS, 30 passed (the stepping built again at 8 threads)
srg_compact     SIGNOFF PASS, 30 passed (on the layout of commit 2c3f883)
srg_compact_m1  SIGNOFF PASS, 31 passed (second run)
srg_fl5         not signed off: clocks fails at tt, 226.36 ps at spare_g54_sdfrtp_1_1 against 150 ps, 101 of
                6,423 register clock pins over; the run was stopped after that check
==============  ====================================================================================

The project's own checks fail in two places. The read race window check fails at level 8's
macro B port 0 in revisions A, B and C (registers 0.038 to 0.230 ns ahead of the pin
against at most 0.2 ns; the margin at ff is +0.036 ns in A and +0.016 ns in B and C, with
60 ps of hold uncertainty there). The stepping's read race margin is -0.012 ns at ff at
two read registers of level 8's macro A port 0. Every other own check, the scan shift of
every level, the four-state runs, the equivalence jobs, the spare checks, M1's module
comparison and note, and the hand-offs with the timing models' correlation at every level
pass; the rows of the README's tables that name an earlier run were not measured again.

CI on a clean clone of commit 2c3f883 with an empty HOME, beside the release run, passed 41 steps with 0 failed in
46.9 minutes (run ci-release-1.9). An earlier CI run of dcbc52e lost its compact-early step to a process stopped
by hand during the release run, and is not counted.

Not done
--------

The five flop levels derivative's clock pins, the stepping's read race and revisions A to C's read race window
were not mended in this release. The tables' rows that come from targets the release run did not repeat (path
classes, the five flop levels derivative's channels, the stepping's power groups, the compact
derivative's kept-module edit) give release 1.7's layouts. The GDS files were not compared with any earlier
release, since every layout is new.
