Timing models for the chip
==========================

Release 1.8 makes the hand-off's Liberty models of all eight levels again, from release 1.7's layouts, and compares
each with the level's own flat timing. Every run below read the final DEF, the hand-off netlist and the SPEF of
release 1.7's layouts (the build of the release 1.7 clone), so no layout changed. The harness and the models are
described in the hand-off notes, section "Timing models".

Baseline (run tm-baseline)
--------------------------

The harness ran on the writer's own models, which release 1.7 delivered, at every level and corner. The writer made
them again at commit 8f39021 from the same layouts; revision A's ss model has release 1.7's 13,273 lines and the
same values wherever they were compared. The table gives the largest amount by
which the model is kinder than the flat timing, over all ports and points, by kind of check.

============== ====== ========== =============== ============ ========== ============= =======
level          corner inputs     clock-to-output output slack clock tree reset release misses
============== ====== ========== =============== ============ ========== ============= =======
srg            ss     25.3 ps    357.5 ps        285.2 ps     191.6 ps   2,313 ps      5,155
srg            tt     17.0       227.1           184.3        116.6      1,310         5,151
srg            ff     10.8       160.7           135.1        83.4       899           5,051
srg_revb       ss     25.3       348.4           285.2        181.7      2,313         5,177
srg_revb       ff     10.8       160.0           135.1        77.7       899           5,052
srg_100m       ss     5.5        714.2           653.2        172.9      2,227         5,147
srg_100m       ff     2.0        336.2           312.9        73.0       847           5,010
srg_revc       ss     25.2       348.4           285.3        181.7      2,313         5,369
srg_compact    ss     32.5       343.6           251.1        178.4      2,388         5,362
srg_compact_m1 ss     32.5       343.6           251.1        178.4      2,389         5,362
srg_fl5        ss     7.0        786.7           722.4        184.3      2,499         5,325
srg_fl5        tt     4.3        503.1           431.5        110.5      1,419         4,210
srg_lp         ss     43.4       694.6           636.1        179.8      2,491         5,304
srg_lp         ff     17.9       321.6           299.3        75.3       949           5,340
============== ====== ========== =============== ============ ========== ============= =======

The other corners lie between these rows; the harness logs hold all 24. Against the plan's estimates:

- Setup at the inputs: the plan expected about 0.22 ns kind at ``s_axis`` at ss, because the writer was thought to
  take no derate. The writer's setup and hold tables equal the flat derated timing at an ideal clock edge to 0.01 ps
  (``s_axis_tdata[0]`` at ss: -1.28847 ns rise, -1.05512 ns fall, in both). The stream and APB inputs are within
  0.5 ps at every point. The misses at inputs are the ``scan_in`` pins (up to 43 ps kind at hold), whose long nets
  the writer gives as one lumped capacitance.
- Hold at ff: the plan expected 0.06 to 0.08 ns kind. It is 0 at the stream inputs and 10.8 ps at ``scan_in[3]``.
- The budget's transition: the plan expected one value per arc, 23 ps kind at the budget point. The writer gives
  tables of 7 by 7 points over both transitions, so the budget point falls between points and is within 1 ps.
- The clock pin's transition: the plan expected about 30 ps kind at ``buf_4``'s edge. The setup, hold and
  clock-to-output tables are indexed by it, so the inputs show none. The clock tree path is 115 ps kind at the
  budget point and 192 ps at the range end, at ss.
- The resets: the writer's setup arc is checked against the clock with its latency, and takes the insertion off,
  so the release is 2.31 ns kind at ss in revision A (0.90 ns at ff), as the plan expected.
- Not in the plan: the clock-to-output arcs are 196 ps kind at the budget point of ``m_axis_tlast`` at ss and up to
  358 ps at the range end (scan outputs). The early and the late arc are almost the same (3.464 and 3.470 ns at
  ``m_axis_tvalid``), and the output pin's own capacitance is counted into the load a second time by the timer.

Making the arcs (runs tm-1 to tm-4)
-----------------------------------

Each run below made revision A's ss model with the scripts as they stood and ran the harness on it.

============ =============================================================== =================== ===============
run          change                                                          worst kind          worst pessimism
============ =============================================================== =================== ===============
tm-1         every arc from the flat timing, derated, at 6 x 6 points        549.7 ps            668.6 ps
tm-2         load index with the output pin's capacitance; outside clocks    26.2 ps             94.1 ps
             at the reference register's late arrival in setup checks and
             early in hold checks
tm-3         table points with each edge's own budget transition             30.5 ps             94.1 ps
tm-4         input capacitance fitted per edge to the flat setup slack       3.5 ps              94.1 ps
============ =============================================================== =================== ===============

In tm-1 the outputs' tables were indexed by the external load alone, but the timer adds the output pin's own
capacitance, so every clock-to-output was read one pin load too far along. The output pin of ``m_axis_tdata[0]``
had also taken the bus group's capacitance of 0 that follows it in the writer's file. The resets' clear paths were
timed flat only: in the model's top, the budgets hang on outside clocks, which the block's exceptions named by
``[get_clocks clk]`` did not cover until the harness named the outside clocks there too.

In tm-2 the only kind checks left were the hold of the ``scan_in`` pins at the budget point (26 ps at
``scan_in[3]`` fall). tm-3 showed that the table points were not the cause: at the budget point the model's pin saw
the flat run's transition, 0.423 against 0.426 ns, but ``buf_4`` took 0.344 ns into the lumped 195 fF against
0.305 ns into the routed net, whose resistance hides part of its capacitance from the driver. A fit of one
capacitance to both edges' mean slack without the block's derates left 25 ps; with them, 18 ps kind at the rise and
18 ps pessimistic at the fall. Fitting each edge on its own (``rise_capacitance``, ``fall_capacitance``) gave tm-4:
hold within 3.5 ps at every port and point, with the capacitance of ``scan_in[3]`` 186 and 175 fF against the
net's 195 fF.

Output pessimism
----------------

From tm-2 on, the only misses are outputs whose slack at the budget point is more than 50 ps below the flat run's,
at ss and tt of every level and at ff of the grade and the five flop levels derivative. At ``m_axis_tdata[5]`` of
revision A at ss the flat setup check reads:

::

   0.0013    2.6306 ^ u_egress.entry_record[0][33]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   0.0008   15.2827 ^ u_level9.u_order.g_bit[132].right_q$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
  -0.4000   14.8827   clock uncertainty
   0.0653   14.9480   clock reconvergence pessimism
  -6.4000    8.5480   output external delay
             4.4268   slack (MET)

The budget counts from the reference register, whose clock path shares ``clk_root``, ``clk_hub`` and the first
branch with the launching register's, and the flat run takes the pessimism of that shared path back, 65 ps. The
model's top has the clock-to-output within 3 ps and slack 68 ps lower. In the low-power stepping the reference
register is in the egress itself, and the credit is 212 ps at ``m_axis_tdata[39]``. Three attempts did not close it.
The arcs from the flat timing with late and early clock-to-output (tm-1 and tm-2) gave 112, then 94 ps at ss in
revision A. The outside clock at the reference register's arrival per check, as the flat run takes it, brought
``m_axis_tdata[0]`` from 112 to 68 ps, of which the credit is 65 ps. Table points at each edge's budget transition (tm-3)
changed nothing, since the budget point was already a point. A model could carry the credit only as clock-to-output
arcs 65 to 212 ps kinder than the flat timing, which the 10 ps bar forbids, and a chip register shares none of the
block's tree, so the model's figure is the one the chip will see. Each level's figures stand in signoff/pending
(``timing_model_crpr_LEVEL``). The comparison passes such a miss only where the pending row names the level, the
miss is no larger than the row's figure for the corner, and the flat run's credit on that port accounts for all but
50 ps of it.

Pending rows and the release bars (run pending-probe)
-----------------------------------------------------

Before the listed misses went into signoff/pending, a scratch clone of commit 9f792b0 with one row
``timing_model_crpr_srg_compact`` in its pending list ran sign-off of the compact derivative with ``--release`` on
release 1.7's build. It ended ``SIGNOFF PASS srg_compact: 30 passed``, so rows under the project's own keys leave
sign-off's release bars alone, and the Makefile's own test of a level's rows looks only at keys that start with the
level's name and a colon.

Record (run tm-record)
----------------------

The hand-off targets of every level at commit 8f39021, on release 1.7's layouts, made the 24 models and passed the
harness: 7,373 to 7,570 comparisons each, no unlisted miss, every model read without a warning in synthesis and both
timers. Worst kindness is 1.3 to 4.1 ps, always an early clock-to-output at the budget point, and the reset release
is within 1.6 ps. The untimed ports are the same on both sides, 37 in revisions A and B and the grade (reserved and
constant bits of both streams, ``pwdata[31:5]``, ``scan_en``, ``test_mode``) and 33 in the others, where
``m_axis_tdata[63:60]`` is driven.

============== ============== ============== ============== =========== ========== ========== ==========
level          kind ss        kind tt        kind ff        pess. ss    pess. tt   pess. ff   listed
============== ============== ============== ============== =========== ========== ========== ==========
srg            3.5 ps         2.0 ps         1.3 ps         94.1 ps     54.4 ps    37.8 ps    336
srg_revb       3.5            2.0            1.3            94.1        70.2       48.9       336
srg_100m       4.0            2.3            1.5            136.7       90.1       54.2       476
srg_revc       3.5            2.0            1.3            121.6       54.4       37.7       352
srg_compact    3.4            1.9            1.3            119.6       67.4       46.6       408
srg_compact_m1 3.4            1.9            1.3            119.6       67.4       46.6       408
srg_fl5        4.1            2.4            1.7            106.7       159.0      74.4       1,038
srg_lp         3.9            2.3            1.5            216.5       104.5      47.5       472
============== ============== ============== ============== =========== ========== ========== ==========

The pessimism columns are at the budget point; "listed" counts the output checks over the three corners that
passed on their pending row.

Faults (run tm-faults)
----------------------

The same targets ran the harness where it must fail, at every level: on the writer's models at each corner (4,210 to
5,369 misses), on revision A's ss model without the setup arc of ``s_axis_tdata[0]`` (``s_axis_tdata[0] setup_rise
(budget) is timed flat only``) and with the reference register's arrivals left off the outside clocks (2,758
misses). The model check (``check_timing_models.tcl``) fails on the writer's models, which have a setup arc at each
reset and no clear arc, and the read check fails on revision A's writer models, which the router's timer reads with
a warning about the constant pins.

Not checked
-----------

The harness compares ports, not paths inside the block, and only in the functional mode. Scan shift has no model.
The SRAM paths are estimates at ss and ff, as everywhere. Between table points the model interpolates, and the
harness checks the points at zero, half and all of each range and the budget point, which are table points; other
transitions were not compared.
