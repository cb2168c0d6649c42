=========================
Nacrite-SRG design review
=========================

Before design work began, the plan was reviewed by readers who had only the requirements
and the plan, and who worked concrete cases through it. Each fault they could show is
listed with its fix and the test or run that covers it. A second review of the
specification found C1 to C4. Later work that changes the architecture gets the same
review, and its findings are added here.

Findings
========

The status is "tested, passes" when the named bench run or check passes on the current
design. Bench, coverage, mutant, timing and layout figures come from the whole sign-off run
of commit 97ae5c6, which passed, and from the project's checks of the same layout. All
twelve bench runs pass there (39.062 M records/s, 4 cycles of latency), on the RTL and in
gate-level simulation of the synthesized and the final netlist, and they cover 100% of the
lines and 99.6% of the branches. The clear sweep of C2 was added to the bench
after that run and passes on the RTL with three seeds.

Revision B, the timing ECO for 60 ps of hold uncertainty and a 1.0 ns signal transition
limit, is built and signs off. Its whole sign-off run of commit 77eba69 passed with the
configuration ``srg_revb``, with the same bench, coverage and mutant results, and the
project's checks of its layout passed with 60 ps. Sign-off's slack and electrical checks
apply 60 ps and 1.0 ns, which every revision B mode reads last from ``eco/srg_revb.sdc``.
Revision B's limits file is revision A's locked one with those two values, so sign-off's
own check of the constraints holds them too, and it fails on a 50 ps and 1.2 ns trial
(runs/revb_eco.rst). Both revisions passed again at the release bars in ``make signoff``
of release 1.0 (commit b8caf1e).

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Macros on inverted ``clk`` lose their read data half a cycle after the core edge,
       before the compare ends. Timing cannot see it.
     - serious
     - macros on ``clk``, reads one cycle ahead into read registers
     - every bench run on the kit's SRAM model, on the RTL and in sign-off gatesim on the
       synthesized and final netlists. Routed timing of macro to read register
     - tested, passes
   * - R2
     - Descending keys. The first next-run record leaves while a smaller one enters, ranks
       against the stale ``run``, and every later record becomes a run of one.
     - serious
     - ``run`` flips in the root step that emits, which ranks against the new value
     - ``order`` (descending keys, sawtooth) against the model's TLAST positions
     - tested, passes
   * - R3
     - Only the SRAM was cleared after a flush, so the next stream met empty-high children
       in the flop levels. An early clear also lost a level-9 write.
     - serious
     - clear every level, order bit and forward flag after the last flush op's level-9
       step
     - ``lengths`` (1, 1,022, 1,023, 1,024 and 2,500 records back to back)
     - tested, passes
   * - R4
     - Op n reads an order bit that op n-1 changes in the same cycle and takes the larger
       child.
     - serious
     - lookahead two cycles early with a bypass of op n-1's update
     - ``bypass`` (ops down one path, children alternating level by level). Routed timing
       of compare to address
     - tested, passes
   * - R5
     - An injected word read through the forward skipped the parity check and was then
       rewritten with good parity.
     - minor
     - check parity after the forward, winner register keeps the parity bits
     - ``parity`` (every SRAM level, each bad word read through the forward)
     - tested, passes
   * - R6
     - Flush records went through the tagger and some became empty-low, so only every
       second flush op emitted.
     - moderate
     - flush records skip the tagger
     - ``lengths`` and ``order`` (flushes after runs of either tag)
     - tested, passes
   * - R7
     - Request and level crossed on separate synchronizers and could inject at the wrong
       level. A core reset re-armed a stale request.
     - moderate
     - toggle handshake from a held register, core reset drops the request
     - ``parity``, ``core_reset``, ``reset_sweep``. Sign-off crossings on the final
       netlist
     - tested, passes
   * - R8
     - The half-cycle address path with the inverted macro clock came to 5.3 to 5.7 ns
       against 5.2 ns.
     - moderate
     - full-cycle paths, order bits beside the macros they address
     - routed timing at ss at the macro address pins (+2.425 ns, the worst path of the
       block ends at one)
     - tested, passes
   * - R9
     - The macros' 0.04 ns slew limit on address and mask pins is below what any kit
       buffer gives at ss, on all 132 pins.
     - moderate
     - a buffer beside each driven macro input, placed after the clock tree, held to
       0.2 ns with a stated reason, ``wmask0`` tied
     - ``scripts/check_sram_slew.tcl`` (0.162 ns at ss) and sign-off electrical on the
       routed layout
     - tested, passes
   * - R10
     - The level-4 read as a 16:1 mux tree took 4.8 ns, and with the compare 11.5 ns
       against 11.8 ns.
     - moderate
     - one-hot positions, read one cycle ahead into a read register
     - routed timing at ss with scan flip-flops (worst slack +2.425 ns)
     - tested, passes
   * - R11
     - The outline came from the requirements' cell estimate, and ``FLOP_LEVELS = 5``
       would add two macros with no place.
     - minor
     - outline sized from the first full netlist with scan and taps. ``FLOP_LEVELS``
       stays 6
     - floorplan check in CI (45.1% at the floorplan)
     - tested, passes
   * - C1
     - Macro read data drops after the rising edge at which the read register takes it.
       A register clocked late against its macro captures unknown data, and timing cannot
       see it.
     - serious
     - each port's read registers on a clock buffer of their own and the macro clock pin
       behind another, with cells chosen so that the registers see the edge first, by at
       most 0.2 ns. Margin checked on the routed layout at every corner
     - ``scripts/check_read_race.tcl`` on revision A's routed layout (+0.063 ns at ff with
       40 ps) and on revision B's after the ECO (+0.044 ns at ff with 60 ps)
     - tested, passes
   * - C2
     - Clearing the parity status could erase an error that had not been reported yet.
     - moderate
     - the error count crosses with level and address, ``ERR`` is set in ``pclk`` on a
       count change, and set wins over clear
     - ``parity`` (``ERR`` set again by each error after a clear, and a clear swept over
       the edges around the snapshot of a further error, from ``ERR`` at 0 and at 1)
     - tested, passes
   * - C3
     - A core reset cancelled or replayed a pending injection depending on the toggle
       history.
     - moderate
     - for 4 cycles after reset the core copies the synchronized request toggle without
       arming, and the APB side refuses a request (``pslverr = 1``) from the fall of
       ``rst_n`` until it sees the core started through a synchronizer that the core reset
       clears, so a request that gets OKAY is never dropped by those cycles
     - ``reset_sweep`` (a core reset at each of 14 cycles after a request, toggle at both
       values), ``core_reset`` (a request written during the reset with one pending and
       with none, ``pslverr = 1`` required), ``make inject-window`` (a write swept across
       the release of the reset at three clock ratios, every OKAY request armed)
     - tested, passes
   * - C4
     - IR drop was to be checked at 1.80 V while every target holds at 1.60 V.
     - moderate
     - analyze at ss, 1.60 V, with 5.0 mA per macro against 32 mV per rail
     - sign-off ir at ``ss_100C_1v60`` on the routed layout (1.24 mV, 0.08%, fed over the
       met5 straps). An earlier layout fed only at the strap ends dropped 8.5 mV
     - tested, passes

100 MHz grade
=============

The plan for the 100 MHz grade (``srg_100m``: the frozen RTL laid out anew at 10.0 ns, with revision B's hold
uncertainty and transition limit and the stream budgets scaled with the period) was reviewed in the same way
before its layout began. G1 to G3 are its findings. The grade's runs are in runs/grade_100m.rst. No heap path
needed an RTL change, so no RTL patch was written and no patch review was needed. The grade, with revisions A and
B, passed at the release bars in ``make signoff`` of release 1.1 (commit 8f878b8), with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - G1
     - Only the worst path was budgeted. At 10.0 ns every ``clk`` path loses 2.8 ns, and the
       read-register-to-node path had a 9.1 ns estimate against 8.6 ns, a larger miss than the
       compare-to-address path that the plan sized its work on.
     - serious
     - both heap paths budgeted; the first run times release 1.0's layout at 10.0 ns and lists
       every failing path group
     - ``make gap`` at commit c8976ad: release 1.0's routed layout with the grade's constraints,
       by class. Only 4 macro address endpoints fail (WNS -0.374, TNS -1.025 ns); the
       read-register-to-node class keeps +0.319 ns and the write pins +0.294 ns
     - run, recorded
   * - G2
     - Clock skew cannot close the heap paths. The read registers must stay 0 to 0.2 ns ahead of
       their macro clock, so delaying a macro drags its registers, and the latest macro pin has
       only 0.35 ns left under the 3.5 ns cap.
     - serious
     - skew dropped as a means; a new synthesis margin (8.6 ns target), repair at 10.0 ns and the
       read registers kept together on the core side of their macros; a read race ECO on the
       routed database for the ports that the flow's estimates leave outside the window
     - the grade's routed timing at ss (worst +1.084 ns, every class met, commit 2467dda) and
       ``scripts/check_read_race.tcl`` at every corner with 60 ps (+0.039 ns at ff, registers
       0.022 to 0.182 ns ahead), insertion at most 3.137 ns; sign-off run of the grade
     - tested, passes
   * - G3
     - The output budget charged the tree twice. The constraints count port budgets from the mean
       clock arrival, so the insertion is not part of 10.0 - 5.0 - 0.4 ns, and an early branch for
       the egress registers would break sign-off's 0.5 ns port-skew limit.
     - moderate
     - no early branch; port rows counted from the mean arrival
     - sign-off's port budgets (setup at ss with 4.0 and 5.0 ns stream budgets; port class
       +1.334 ns) and its port-skew items of the grade (``clocks``)
     - tested, passes

Revision C
==========

The plan for revision C (the run index in ``m_axis_tdata[63:60]``, a functional ECO on revision
B's routed database) was read once more against the whole design and its budgets before the
RTL patch was written. C-1 to C-4 are its findings. The ECO's runs are in runs/revc_eco.rst.
No fault was shown in back-to-back transfers, the wrap, flush between streams, each reset
alone, scan shift and test mode, the four-state check, the shared clock net or the instance
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - C-1
     - The index stepped at the load, not at the handshake. With the counter fed from the FIFO
       head and the pop logic, a TLAST record loaded into the head while the record ahead of
       it is sent steps the counter and leaves with the next run's index, also with
       ``m_axis_tready`` low.
     - serious
     - the counter steps at the ``clk`` edge of the ``m_axis`` transfer with TLAST, decoded from
       the head registers' own ``tvalid`` and ``tlast`` and ``m_axis_tready``, and sits beside
       them; the ECO finds those registers from the ``m_axis_tvalid`` and ``m_axis_tlast`` pins
     - bench patch, ``backpressure`` run: the TLAST record and the one after it with
       ``m_axis_tready`` held high, held low until the FIFO fills and pulsed for single
       cycles, and TLAST records behind three held records; ``lengths`` run: the record
       after idle cycles with ``m_axis_tready`` high behind a stream's TLAST record from a
       full FIFO; each counted and required. A copy stepped at the load fails all 12 runs,
       and one that steps without ``tvalid`` fails ``lengths`` at that record
     - tested, passes
   * - C-2
     - The plan defined the index as ``RUNS[3:0]`` before the handshake and also said that
       ``RUNS`` lags by a cycle. A record sent in the cycle after a TLAST transfer carries the
       new index while ``RUNS`` still holds the old count.
     - moderate
     - the field is defined by the count of TLAST transfers alone (interface description,
       section Run index)
     - the bench's scoreboard counts the transfers itself and never reads ``RUNS``; records
       sent in the cycle right after a TLAST transfer are counted and required in
       ``backpressure``
     - tested, passes
   * - C-3
     - The port budget of ``m_axis_tready`` left out the setup. 12.8 - 5.1 - 0.4 was given as
       7.3 ns, where the 0.48 ns scan flip-flop setup that the ``s_axis`` row charges makes it
       6.8 ns, and the row mixed in the internal path.
     - minor
     - 6.8 ns for the port path and 11.9 ns for the register path, in separate rows
       (specification, section Revision C)
     - sign-off's port budget and slack items for ``srg_revc``, and
       ``scripts/report_run_index_paths.tcl`` (``make revc-paths``): setup at ss +4.850 ns from
       ``m_axis_tready``, +9.367 ns from the head registers, +4.500 ns to the ports
     - tested, passes
   * - C-4
     - The frozen table forbade what the change must do. Sign-off's clock tree item compares
       the tree's sinks as well as its cells, and its placement item fails on a removed
       cell, so the four new sinks and the removed tie cells of ``tdata[63:60]`` fail a plain
       frozen table.
     - moderate
     - those eight cells are the table's only exceptions, named with their reason; every
       other tree cell, sink and cell stays
     - sign-off's frozen items for ``srg_revc``: without the exceptions, clock_tree and
       placement fail on exactly those eight cells; with them all 7 items pass
     - tested, passes

Compact derivative
==================

The plan for the compact derivative (``srg_compact``: revision C's function laid out anew in the next chip's slot,
with spare cells and a synthesis that keeps modules) was read against the whole design, its budgets and its
locked limits. K1 to K4 are its findings. No fault was shown in the macro fit, the pins, the clock tree's reach,
the grid, the die area, the limits or the stream, APB, compare-path, IR, hold buffer and CI budgets. The runs are
in runs/compact.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - K1
     - Spare flip-flops with tied clocks are unclocked registers. The timer lists them, sign-off's constrained item
       fails on them in both modes at every corner, and the scan stitch step stops on them.
     - serious
     - each spare flip-flop is clocked from ``clk`` at placement and from its nearest ``clk`` leaf buffer after the
       tree, with D, SCD, SCE low and RESET_B high; the stitch step and the chain checks leave ``spare_*`` out by
       name
     - ``signoff run signoff/srg_compact.toml --early`` on the first placed DEF with the spares (5 of 5 passed);
       the whole run's constrained, clocks, equiv and rtl items on the first layout and at the record run (all
       pass); ``make compact-scan`` (eight chains, 96 spares off them); ``make compact-spares`` and
       ``compact-spares-final``
     - tested, passes
   * - K2
     - Kept modules still let an edit redraw their neighbours: constants pass into them and each is built against
       border times estimated from the others, as revision C's flat synthesis redrew the parity trees.
     - moderate
     - modules kept with fixed ports and nothing passing their borders; border times written once, committed
       beside the synthesis script and read by every later synthesis; names made from what each gate computes
     - a scratch one-gate edit in the egress, resynthesized with the saved times: ``scripts/compare_modules.py``
       finds every other module byte-identical, and sign-off's equiv of the layout against the new netlist
       decides every point (only ``m_axis_tlast`` differs, none undecided); without the saved times an edit redrew
       the root and level 1
     - tested, passes
   * - K3
     - Fixed tie cells escape the npc.2 padding. A tie cell fixed beside an ``o21ai_0`` or ``and3_1`` in a spare
       group is a marker in sign-off's drc.
     - minor
     - each tie cell keeps a free site on both sides between cells of its own group
     - sign-off's drc on the first routed layout (commit 94ad2fb): 0 markers; ``scripts/check_spares.tcl`` checks
       the free sites
     - tested, passes
   * - K4
     - Centre and utilization understated: the centre is about 955 x 940 um, and the cells, taps, spares and
       macros fill 57.5% of the core before the kept modules' cost, so a check set from 56% would pass a fuller
       layout.
     - minor
     - the specification derives both from the flow's macro placement and the layout (utilization 56.4% at the
       floorplan, 58.0% routed; centre 954.1 um wide, 942 um above a 60 um south channel) and the placed-design
       check takes its targets from it (56.4% within a point, densest flop square at most 75%)
     - the placed-design check and sign-off's placement figures on the first derivative layout (utilization 56.4%
       at the floorplan, 57.7% placed, densest flop square 67%)
     - tested, passes

Metal revision M1
=================

The plan for metal revision M1 (``srg_compact_m1``: the run index restarting with each stream, made on the compact
derivative's routed database with its spare cells and metal only) was read against the whole design and its
budgets. E1 to E4 are its findings. No fault was shown in back-to-back streams with ``m_axis_tready`` high, streams
shorter than the heap, more than 16 runs in a stream, a full FIFO when ``clr`` rises, the core reset alone, in
mid-stream and in the first cycle after it, the APB reset alone, the restart and the step in one cycle, the 11.9 ns
and 6.8 ns setup paths, the frozen table, the unchanged clock tree and hold on the scan hops. The runs are in
runs/m1.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - E1
     - An empty FIFO does not mark the stream boundary. Stream A's last record R waits alone with ``m_axis_tready``
       low from s + 1 for 3,000 cycles; stream B's first record B0 is pushed behind it at about s + 2,572, R leaves
       at s + 3,001 and B0 takes A's next index, and the index is forced to 0 a few records later in mid-run.
     - serious
     - the egress marks the entry that holds each stream's last record while ``clr`` is high, moves the marks with
       the entries and restarts the index at the transfer of a marked record, or while ``clr`` is high with the
       FIFO empty (specification, section Metal revision M1)
     - bench patch, ``lengths`` run: ``m_axis_tready`` low until 3,000 cycles after the old stream's last push with
       1 to 4 old records, next streams of 1 and 1,100 records, and ``tready`` rising in the cycle that pushes the
       next stream's first record; every record's index against the bench's own count. A copy that restarts on
       the first empty-FIFO cycle after ``clr`` fails ``lengths`` and ``apb_reset`` (13 of 14 cases), one that
       restarts on ``clr`` alone fails four runs, and revision C's RTL fails nine
     - tested, passes
   * - E2
     - Spare gates cannot drive the planned wires within 1.0 ns. A spare ``a21oi_1`` gives 1.87 ns at 400 um at ss,
       and the counter's own ``xor2_1``, which can't be resized, 1.21 ns at 250 um.
     - serious
     - each spare kind drives only its reach; group 04 masks the index beside the counter, the counter's own nets
       go no further than group 04, and each FIFO valid register drives a single receiver at the near edge of
       group 03; the stage estimates every changed net before routing and stops above 0.9 ns
     - the stage's estimate (worst 0.812 ns) and sign-off's electrical check of M1 at every corner (19 of 19; worst
       routed transition 0.996 ns). The first map, with three valid registers each driving two or three gates
       across group 03, failed it at 1.06 ns (runs/m1.rst)
     - tested, passes
   * - E3
     - The project's own scan and spare checks reject a spare flip-flop on a chain: the scan shift leaves
       ``spare_*`` flip-flops out of its drivers, the chain check out of its flop table, and the spare check fails
       every taken spare for its pins off their ties.
     - moderate
     - the ECO writes the list of spares that it takes with each changed chain's length; the checks read it, treat
       taken spares as ordinary cells and check the others as before; the hand-off spare list drops the taken cells
     - ``make m1-scan`` (8 chains, 2,550 shift cycles), ``make m1-chains`` and ``make m1-spares`` on M1's layout, all
       pass; the spare check fails once on a scratch copy of the derivative's layout with one untaken spare's tie
       lifted
     - tested, passes
   * - E4
     - The committed border times have no line for the new port, and writing the file again would estimate every
       border anew, the derivative's own failing case.
     - moderate
     - synthesis keeps one set of times for each module, so it refuses a second set for the egress in the same file;
       M1's file is written from a run that reads the derivative's, in which only the egress and its counter get
       new times, and ``scripts/compare_borders.py`` holds every other module's lines equal
     - ``make m1-borders`` and ``make m1-compare`` (16 modules, only the top, the egress and the counter differ), and
       sign-off's equiv of M1 with every point decided
     - tested, passes

The mark of every old entry that the plan gives was replaced by a mark of each stream's last record, because the
plan's rule fails when two stream ends wait in the FIFO at once (specification, section Metal revision M1). That
change had no separate plan review. The bench's ``lengths`` run holds three such cases, and a copy with the plan's
rule fails exactly those.

Five flop levels derivative
===========================

The plan for the five flop levels derivative (``srg_fl5``: ``FLOP_LEVELS`` 5 with M1's function, ten macros, in
an outline of its own) was read twice against the whole design and its budgets. F1 to F6 are the findings. No
fault was shown in the macro area, the core and die estimate, the fit rows, the chain length and parity coverage,
the 11.9, 11.4, 6.8 and 6.0 ns budget arithmetic, the pin counts, the cell ceiling, level 5's read and write edges
and forward timing as an SRAM level, the macros' clock energy, M1's marks at a stream end and the clock reach.
Hold buffers and CI time were not checked in the review, for lack of figures; the layout has hold buffers of 0.595%
of its cell area, and CI with the derivative's steps took 13.4 minutes (run ci-fl5). The runs are in runs/fl5.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - F1
     - Level 5's parity is never tested. With only ``FLOP_LEVELS`` set to 5 the bench still injects at levels 6
       to 9 and expects level 5 to be refused, so an open level-5 injection enable, a decode that accepts only 6
       to 9 or a level-4 forward without parity passes every run.
     - serious
     - a bench patch of the derivative's own (``eco/srg_fl5_tb.patch``): ``INJECT`` accepts 5 to 9 and refuses
       0 to 4 and 10 to 15, injection at every level from 5 to 9, one level-5 injection read back through level
       4's forward, ``LEVEL`` 5 and ``ADDRESS`` 22 checked; the interface description lists level 5
     - ``make fl5-bench`` (16 of 16, coverage 100% and 99.6%, mutants 29 of 30 and 19 of 20), in CI and in
       sign-off's bench and gatesim; copies with level 5's injection enable tied low, a forward that recomputes
       parity, and a decode of 6 to 9 fail it, and M1's bench passes the first
     - tested, passes
   * - F2
     - Nothing crosses the inner column. About 330 to 550 nets between the centre and the west side had only a
       100 um gap in level 5's column and a 60 um channel above it, and about 190 would detour under level 5
       through the APB corner.
     - serious
     - a 250 um gap holding level 5's step, 100 um above the west columns, a step channel of 150 um, derived from
       the wire count at no more than 75% of the met2 and met3 tracks (specification, section Five flop levels
       derivative)
     - placed-design check of the three channels (150.4, 251.1 and 106.2 um); global routing (166 tracks of
       overflow, none more than 3 over an edge) and detailed routing without marker; routed crossings 288 in the
       gap, 196 above, 24 under level 5, 84 across the step channel (``make fl5-channels``, run fl5-6); sign-off's
       routing and drc
     - tested, passes
   * - F3
     - IR drop analysed at the wrong corner in the plan: at 1.60 V a macro-heavy rail reads about 1.27 times its
       typical drop, and the derivative adds two macros.
     - moderate
     - the derivative's configuration keeps the power corner at ss, 1.60 V, 100 C with 8 mW per macro
     - sign-off's ir check of the derivative at ss: 0.077% (1.24 mV) on VSS and 0.065% on VDD (run fl5-record)
     - tested, passes
   * - F4
     - Level 5's ports face one user each: level 4's port-1 address runs about 1.1 mm to level 5's far face, and
       level 5's step about 0.7 to 1.0 mm to level 6's port-1 pins.
     - moderate
     - level 5 turned with port 0 toward its gap and the centre; the budget rows give 1.1 mm and 0.7 to 1.0 mm,
       checked at placement against revision A's worst path (+2.425 ns)
     - ``make fl5-paths`` on the placement: level 4 to level 5's address +2.813 to +3.787 ns, level 5 to level
       6's +2.269 to +2.702 ns; every address path routed +2.539 ns; sign-off's setup slack at ss +2.370 ns (run fl5-record)
     - tested, passes
   * - F5
     - Outline and border times fixed before the level-5 branches ran: a bench fix that widens a kept module's
       ports after the border file is written would redraw its neighbours.
     - moderate
     - the RTL is frozen when its bench passes, and the outline and border times come from the synthesis after
       that
     - freeze commit 99ecec9 with its bench run, then the synthesis that wrote ``tools/srg_fl5_borders.txt`` and
       the outline; no RTL change after it
     - tested, passes
   * - F6
     - Spare groups too sparse at 2% of the cells: about 41 groups 285 um apart, beyond every spare gate's reach
       at ss.
     - moderate
     - the grid set by pitch, 197.6 x 204.9 um; a point more than 60 um inside a macro gets no group, 115 groups
       in all, where the plan gave about 80
     - ``make fl5-spares`` on the placement: no standard cell more than 227 um from its nearest group (fails
       above 250 um); with every point on a macro skipped, 75 groups left 604 um; the spare check on the final
       layout
     - tested, passes

Low-power stepping
==================

The plan for the low-power stepping (``srg_lp``: revision C's function in revision A's outline and pins, with clock
gates at the macro ports and the step phases, at most 120 mW) was read once against the whole design, its budgets
and its locked limits. L1 to L5 are the findings, and the 120 mW goal stood. The reading found no cycle in which the
gated design differs from revision C, through reads, writes at the falling edge, the clear, the capture edges and
the forward at the flop and SRAM levels, reset entry and exit, the first cycle after reset, scan shift with the gates
opened, parity injection, stalls and the four-state start. It found no fault in the gates' enable timing, the hold
buffers or the utilization. The figures below come from the sign-off record of the stepping (run lp-record) and the
project's checks of the same layout.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - L1
     - A gate ahead of the read registers breaks the insertion cap. Revision C's latest macro pin, level 7 macro B's
       ``clk1``, is at 3.146 ns with its read registers 0.01 to 0.17 ns ahead. A step gate driving the step's read
       branches takes 0.62 to 0.86 ns at ss, and the race rule then puts the pin at 3.36 to 3.83 ns against 3.5 ns.
     - serious
     - the SRAM levels' 512 read-register bits stay on revision C's per-port read buffers with their enables, off
       the phase gates, which gives up about 1.2 mW (runs/lp_breakdown.rst)
     - the project's insertion and clock transition checks at every corner and mode, and the read race check, on the
       layout of run lp-record: insertion 2.558 to 3.414 ns at ss, clock transition 0.422 ns at ss, read registers
       0.018 to 0.185 ns ahead of their macro pins
     - tested, passes
   * - L2
     - A port gate can't be sized to hold the read race. At one macro pin ``sdlclkp_1``, ``_2`` and ``_4`` all give
       0.39 to 0.40 ns at ss, where revision A's pin cells ranged from 0.31 to 0.97 ns and still needed re-picks.
     - serious
     - the port gate stands where revision C's pin cell stood, with revision C's pin cell ahead of it, and the flow
       keeps revision C's search over the pair of pin cell and read buffer, with two longer delay cells for the read
       buffer (specification, section Low-power stepping)
     - the read race check at ss, tt and ff on the layout of run lp-record, +0.015 ns at ff where revision C has
       +0.044 ns, and the insertion check
     - tested, passes
   * - L3
     - Level 9's macro energy and the step registers' cell were wrong. The 512x32 Liberty charges 13.81 pJ an edge,
       so the 16 ports draw 26.6 mW, and the step registers were taken as ``sedfxtp_1``.
     - minor
     - the plan's table corrected, and revision C's power measured by group before the RTL took its gates
     - ``make lp-breakdown`` on revision C's release 1.6 sign-off gives 26.61 mW of port clocks and 2,223 step
       registers, ``sdfxtp`` and ``sdfrtp`` with the enable as logic in front (runs/lp_breakdown.rst)
     - tested, passes
   * - L4
     - The margin on the goal was overstated. 9.94 mW is needed, and the planned savings of 11 to 13 mW left 1.1 to
       3.1 mW, not 2 to 4.
     - minor
     - about 2 mW of margin in the plan, and further gates only where the measured breakdown shows their share. The
       breakdown's estimate of 13.07 mW kept the RTL to the planned gates
     - sign-off's power on run lp-record, 113.75 mW against the goal of 120 mW, and by group against revision C with
       ``make lp-power-groups`` (specification, section Low-power stepping)
     - tested, passes
   * - L5
     - Two facts misquoted, and the hit registers load on the clear as well as the step, so a gate enabled by the
       step alone would change their state.
     - minor
     - the facts corrected (62 node gates, and the 3.146 ns sink is level 7 macro B's ``clk1``), and every gate's
       enable is its registers' whole load condition. The hit registers get a third gate per level, enabled by
       ``step | clr``
     - the locked bench in sign-off (16 of 16 items), ``make lp-gating`` (12 runs, no fault, 14,088 edges of each
       hit gate in the workload run against 13,558 or 13,576 of the others), ``make lp-equivalence``, and sign-off's
       equiv and rtl checks of run lp-record
     - tested, passes

Sign-off's mutants of the stepping (``make lp-bench``, and run lp-record, which draws the same) leave four survivors.
Two are revision C's known ones in frozen logic, ``rec_in_event`` of the APB block and ``right_q`` of an order bit
(``u_level7.u_order.g_bit[24]``), both without reset (section Mutants). The other two touch the port gates, and the
gating checker (``make lp-gating``) decides them. Level 9 macro B's ``csb0`` pin stuck at 0 passes the bench,
because the gate still follows the chip select at the wrapper's input and clocks the port only in the cycles of its
accesses. The checker fails it (``GATING FAULT port level9 b clk0 missed a load``). Level 8's ``clr_in_range`` stuck
at 1 selects port 0 during the clear above address 255, where level 8 rewrites words 0 to 255 with the zeros that
they already hold. Its gate follows that chip select, so the checker passes it too, and only the edge count shows
it, 25,264 port-0 edges at level 8 in the workload run against 24,752. It costs power and changes no function.

Implementation changes
======================

Three changes were made in the implementation after the plan review. The forward hit is
decided one cycle early and registered (``hit_l_q``, ``hit_r_q``), a new order bit reaches
the array one cycle late from a holding register, and the parity reports are registered.
Readers who had no part in them reviewed the three. They traced bubbles, early stops, the
clear, core resets and injections read through the forward across the changes, at both
values of ``FLOP_LEVELS``, cycle by cycle and with a shadow-model checker in simulation.
They found no fault.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - finding
     - outcome
   * - The latency of the parity report could be read from the read or from the check.
     - Fixed. It counts from the check cycle, one after the read.
   * - Three clear terms are redundant: the ``~clr`` in the hit compare, the clear branch
       of the hit flags and the ``~clr`` on the order bit holding register.
     - Left in, since the RTL is frozen. In a scratch copy without the three terms (in
       both level modules for the first two), synthesis gave 26,233 cells against
       26,474 for the frozen RTL, 241 fewer, with the same 8,186 registers and
       1,018 um2 less area (2,001,562 against 2,002,581 um2 as synthesis estimates it).
       The bench passed on the copy. Part of the difference can come from synthesis
       mapping the neighboring logic differently. The netlist is not the same, so
       removing them is an open item for the first area job after the release (README,
       and the run record of the clear terms).

Mutants
=======

Sign-off draws its mutants at random. The run of commit 97ae5c6 caught all 30 of the
general draw, with 2 more proved equivalent, and 18 of the 20 control mutants, against
limits of 85% and 70%. The mutants below survive because no test of the specified
behavior can show them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no test can show it
   * - ``rec_in_event`` in ``srg_apb_regs`` without reset
     - ``s_axis_tready`` is low in reset, so the register loads 0 at the first ``clk``
       edge of any reset and holds 0 when the reset ends, as its reset would.
   * - ``clr_in_range`` of level 8 stuck at 1
     - In the second half of the clear, level 8 rewrites words 0 to 255 with the all-zero
       word that they already hold. Nothing reads during the clear.
   * - first flop of the injection request synchronizer without reset (another draw)
     - ``INJ_PENDING`` clears one cycle sooner after a core reset, inside the window that
       the interface description allows.
   * - ``right_q`` of ``srg_order_bits`` without reset (revision C's draw)
     - The clear that follows every core reset zeroes the bit before any op reads it.

Revision C's bench runs on the patched RTL, whose draw differs. It caught 29 of 30 (one
more proved equivalent) and 18 of 20 control mutants in the sign-off run of commit aff7feb,
among them the one in the new counter (its step condition inverted). Its three survivors
are ``rec_in_event`` and ``clr_in_range`` above and ``right_q`` here, all in frozen logic.
With the counter in a module of its own (``make revc-bench`` at commit 070e821) the counts
and survivors are the same, and the counter's mutant, bit 2 of its increment inverted, is
caught too.

M1's bench runs on the twice-patched RTL (``make m1-bench``). It caught all 30 of its draw
(two more proved equivalent), among them the one in the new logic (the last-valid test of
an entry inverted, caught by ``apb_reset``), and 18 of 20 control mutants, whose two
survivors are ``rec_in_event`` and ``clr_in_range`` above. One weakness of the bench is
known from a hand-made copy: marks that are not reset pass every run. After a core reset
the FIFO is empty, and a stale mark leaves within the first four transfers, which all carry
index 0 or end a stream, so it shows only on ``tdata[63:60]`` while ``tvalid`` is low, where
the field has no meaning. A mutant drawn there would survive.

Bench runs
==========

The top-level testbench ``tb/srg_tb.sv`` selects a run with ``+test=NAME``. This table is
the one place that names them. Revision C's and M1's bench patches add cases to
``lengths``, ``backpressure``, ``core_reset`` and ``apb_reset`` (sections Revision C and Metal
revision M1 above), and keep the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``workload``
     - a long stream without backpressure, measured throughput and latency, activity for
       power
   * - ``lengths``
     - streams of 1, 1,022, 1,023, 1,024 and 2,500 records back to back, light
       backpressure
   * - ``order``
     - descending keys and a sawtooth, ``STATUS`` read during flush and clear
   * - ``keys``
     - equal keys, few keys, keys 0 and 0xFFFFFFFF, keys of every width
   * - ``bypass``
     - consecutive ops down one path, with the children alternating at each level in turn
   * - ``backpressure``
     - heavy random backpressure on both streams in fill, steady state, flush and clear,
       counters read during traffic
   * - ``parity``
     - injection at every SRAM level of a planted heap, two levels in one op and in one
       cycle, clears, a clear swept around the snapshot of each further error, interrupt,
       a request during the clear, count wrap
   * - ``registers``
     - register map, reset values, error responses, a read that starts during the APB
       reset and one in the first cycle after it, ``INJ_PENDING`` during a core reset
   * - ``core_reset``
     - core reset in fill, steady state, flush and clear, with requests before and during
       it
   * - ``apb_reset``
     - APB reset in each phase while the core sorts, reads during and right after it
   * - ``both_resets``
     - both resets together and overlapping either way
   * - ``reset_sweep``
     - resets at their minimum length, the core's over 14 ``clk`` cycles of a pending
       request and the APB side's over 10 ``pclk`` cycles

Timing models for the chip
==========================

The plan for the timing models of release 1.8 (every level's ss, tt and ff Liberty carrying the block's derates,
transition ranges and reset bound, correlated port by port with the level's own flat timing) was read once against
the whole design, its constraints and its budgets. T1 to T4 were serious and T5 to T7 minor, and the correlation
bars stood. The runs are in runs/timing_models.rst; tm-record made the 24 models at commit 8f39021 on release 1.7's
layouts and release-1.8 repeated it in ``make signoff``.

The baseline measured the writer's models before any fix, and it showed the plan's estimates for the inputs to be
too high: the writer's setup and hold tables already carry the derates and index both transitions. The resets, the
clock-to-output arcs and the clock tree path were as kind as feared or worse.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - T1
     - One value per setup and hold arc cannot meet both bars: an input buffer behind ``s_axis_tdata`` takes 0.16 to
       0.62 ns at ss between an ideal edge and 1.0 ns.
     - serious
     - setup and hold as tables of six points over each edge's input transition, the budget's transition and half
       and all of the stated range among them, from the flat timing
     - the harness at the budget point, zero, half and all of the range at every corner. Baseline on the writer's
       models (tm-baseline): its 7 by 7 tables are within 0.5 ps at the stream and APB inputs; the lumped
       ``scan_in`` nets are 25 ps kind at ss. tm-record: every input within 0.2 ps
     - tested, passes
   * - T2
     - No arc follows the clock pin's transition, about 30 ps at ``buf_4``'s edge and 0.3 ns at the 0.75 ns limit.
     - serious
     - every setup, hold, clock-to-output and clock tree path table is indexed by the clock pin's transition, up to
       a stated 0.75 ns at both clock pins
     - the harness with ``clk`` and ``pclk`` at ``buf_4``, zero, half and 0.75 ns. Baseline: clock tree path 115 ps
       kind at the budget point and 192 ps at the range end (revision A, ss); tm-record: within 3.5 ps
     - tested, passes
   * - T3
     - The reset bound cannot be an arc against the clock pin, and one chip figure cannot serve three corners.
     - serious
     - a recovery arc at each reset, the late path to the synchronizers plus recovery with no insertion taken off;
       clear and preset arcs to the outputs; the integration notes give one ``set_max_delay`` of the period with
       ``-ignore_clock_latency`` to each reset pin and no hold check
     - the harness's reset top with 1.5 ns of chip latency and unclocked resets at every corner. Baseline: release
       2.31 ns kind at ss in revision A; tm-record: within 1.6 ps at every level, the clear paths 0 to 3.4 ps
       pessimistic
     - tested, passes
   * - T4
     - The model's top has no reference for the port budgets.
     - serious
     - the harness gives the outside clocks the flat run's reference register arrivals at the same point, late in
       setup and early in hold checks, and fails where the flat run found none
     - tm-faults: with the arrivals left out, 2,758 misses in revision A at ss; with them, none unlisted. The flat
       run's output checks also take back the reconvergence pessimism shared with the reference register, 65 to
       212 ps, which no model can carry within the 10 ps bar; listed per level in signoff/pending
     - tested, listed
   * - T5
     - ``scan_out`` was listed as untimed in ``func``.
     - minor
     - the untimed ports are taken by name from the flat run
     - each table's list: 37 ports in revisions A and B and the grade, 33 in the others; ``scan_in`` and
       ``scan_out`` are timed on both sides
     - tested, passes
   * - T6
     - The clock tree path's target was unclear.
     - minor
     - the arc is the insertion from the clock pin, minimum early and maximum late; the integration notes say that
       the chip balances to the mean arrival, which is underated
     - the harness's clock tree path comparison, within 3.5 ps at every level and corner (tm-record)
     - tested, passes
   * - T7
     - "No port better" and a 10 ps allowance contradict each other.
     - minor
     - the plan says no port more than 10 ps better
     - none needed
     - closed
