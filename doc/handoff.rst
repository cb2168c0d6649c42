Hand-off views
==============

The routed srg block is handed to chip integration in three revisions and a 100 MHz grade, each as the views below.
``make handoff`` writes revision A's views from its final layout (``build/final``) into ``build/handoff/srg``.
``make revb-handoff`` writes revision B's from the ECO's layout (``build/revb``) into ``build/handoff/srg_revb``,
together with its constraints and the ECO's note. ``make revc-handoff`` writes revision C's from its ECO's layout
(``build/revc``) into ``build/handoff/srg_revc``, with revision B's constraints and its own ECO note.
``make grade-handoff`` writes the grade's from its final layout (``build/srg_100m/final``) into
``build/srg_100m/handoff/srg_100m``, with its own constraints. ``make compact-handoff`` writes the compact
derivative's from its final layout (``build/compact/final``) into ``build/compact/handoff/srg_compact``, with revision
B's constraints and the list of its spare cells. ``make m1-handoff`` writes metal revision M1's from its ECO's layout
(``build/compact_m1``) into ``build/compact_m1/handoff/srg_compact_m1``, with revision B's constraints, its ECO note and
the list of the spare cells that it left. ``make fl5-handoff`` writes the five flop levels derivative's from its
final layout (``build/fl5/final``) into ``build/fl5/handoff/srg_fl5``, with revision B's constraints and the list
of its spare cells. ``make lp-handoff`` writes the low-power stepping's from its final layout (``build/lp/final``)
into ``build/lp/handoff/srg_lp``, with revision B's constraints, and compares its abstract and pin order with
revision C's. Each target checks its views and copies this file beside them as ``README.rst``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``srg.gds``
     - full layout with the SRAMs merged, each pin shape drawn on the metal as well as on the pin layer
   * - ``srg.lef``
     - abstract of the block: outline, signal pins, the met5 supply straps as the pins ``VDD`` and ``VSS``, and
       obstructions over the whole die on li1 and met1 to met4
   * - ``srg_ss_100C_1v60.lib``, ``srg_tt_025C_1v80.lib``, ``srg_ff_n40C_1v95.lib``
     - timing models of the functional mode, each with one cell ``srg``
   * - ``srg.v``
     - routed netlist with the SRAMs as instances, without supply connections and without tap, fill and decap
       cells
   * - ``srg_<corner>.spef``
     - parasitics of the revision's DEF from the kit's extraction rules, maximum at ss, nominal at tt and minimum
       at ff
   * - ``srg_func.sdc``, ``srg_shift.sdc``
     - constraints of the functional and scan shift modes, as sign-off reads them (revisions A, B and C)
   * - ``srg_100m_func.sdc``, ``srg_100m_shift.sdc``
     - the grade only. Its functional mode at 10.0 ns and its shift mode; both read ``srg_common.sdc`` and then
       ``srg_revb.sdc``, and the shift mode reads revision A's ``srg_shift.sdc``, which the set also holds
   * - ``srg_common.sdc``
     - constraints that both modes share
   * - ``srg_pins.txt``
     - every signal pin with its edge, layer and centre, in order along each edge
   * - ``srg_revb.sdc``
     - revisions B and C, the grade, the compact derivative, M1, the five flop levels derivative and the low-power
       stepping. The 60 ps hold uncertainty and the 1.0 ns signal transition limit
   * - ``srg_spares.txt``
     - the compact derivative, M1 and the five flop levels derivative. Every spare cell with its group, cell
       type, lower-left corner and orientation, written from the final DEF by ``scripts/write_spare_list.tcl``;
       M1's leaves out the 35 cells that it took. The hand-off fails if it differs from the committed copy
       (doc/srg_compact_spares.txt, doc/srg_compact_m1_spares.txt, doc/srg_fl5_spares.txt)
   * - ``eco_note.txt``
     - revisions B and C and M1. The instances that the revision's ECO added, resized, moved and removed, counted
       against those of the revision that it started from (A for B, B for C, the compact derivative for M1) and
       listed with their cells. Revision C's note also lists the nets routed again, the neighbours whose wires the
       router moved, and where the index flip-flops sit in scan chain 0. M1's lists each spare cell taken with its
       group, kind, place and function, the scan chains changed and their lengths, the spares left by kind, the
       masks that differ from the derivative's and the nets routed again; the hand-off fails if it differs from
       the committed copy doc/srg_compact_m1_eco_note.txt

Both mode files end with ``source constraints/srg_common.sdc``, a path from the project root, and
``srg_common.sdc`` sources ``sdc.tcl`` of the sign-off command's install (``SIGNOFF_HOME``) for
``at_mean_arrival``. Revisions B and C are timed with ``srg_revb.sdc`` read after the mode file, as their
sign-off reads them.

The three revisions have the same outline, pins, pin order and power straps, so one floorplan of the chip takes
any of them. Revisions A and B have the same clock tree, and revision C's has the same cells in the same places
with four more sinks on one leaf net. Revision B adds 4 buffers and resizes 28 buffers and inverters, 3 of which
moved, and routes the nets around them again. Revision C starts from revision B's layout and drives
``m_axis_tdata[63:60]`` with the run index. In place of the four tie cells that held those pins low it adds four
index flip-flops, their increment gates and four output buffers. It moves and resizes no cell and routes only the
changed nets again. The grade is a new layout with the same outline, power straps, macro places and pins:
each pin has revision A's edge, layer and place along the edge, and the south pins are 0.490 um long where
revision A's are 0.485 um. Its cells, clock tree and routing are its own.

The compact derivative is a new layout of revision C's function in a smaller outline (2,467.90 x 1,542.24 um) for
the next chip. It keeps revision A's pin edges, layers and order and revision A's met5 straps, pitch and offset
from the die's south-west corner, but its pins stand at other places along the south edge, and its models carry
the index arcs as revision C's do. Its 48 spare cell groups are listed in ``srg_spares.txt``. M1 is the derivative
with metal changes only: the same cells in the same places, outline, pins, straps and clock tree, and the run
index restarting with each stream.

The five flop levels derivative is a new layout of M1's function with ``FLOP_LEVELS`` 5 and ten macros, in an
outline of its own (2,984.48 x 1,865.92 um). It keeps revision A's pin edges, layers and order and revision A's
met5 straps, pitch and offset, with its pins at other places along the south edge. Its models carry the index
arcs, and its 115 spare cell groups are listed in ``srg_spares.txt``.

The low-power stepping is a new layout of revision C's function with clock gates at the macro ports and the heap's
step registers. It keeps revision A's outline, macro places, met5 straps and pins, each with its edge, layer, order
and place, so its abstract and pin order file match revision C's, which ``make lp-handoff`` checks. As in the grade,
the south pin shapes are 0.490 um long where revision C's are 0.485 um. Its models carry the index arcs as revision
C's do. Its cells, clock tree and routing are its own, and it has no spare cells.

Where each view comes from
--------------------------

All four targets run the same rules on their own layout; the grade's column would read as revision A's, with
its own layout (``build/srg_100m/final``, the read race ECO's result on its routed database), its SDC copies and
its model constraints made from ``srg_100m_func.sdc`` with ``srg_common.sdc`` and ``srg_revb.sdc`` read in place. Revision A's layout is ``build/final``, which ``make final``
writes from the router's final database. Revision B's is ``build/revb``, which ``make revb`` writes from the ECO
script (``eco/revb.tcl``) on revision A's routed database. Revision C's column would read as revision B's, with
its own layout (``build/revc``, which ``make revc`` writes from ``eco/revc.tcl`` on revision B's routed database),
its model constraints in ``build/handoff/work_revc`` and its own ECO note (``build/revc/eco_note.txt``).
Parasitics, abstract, netlist, models and pin order are written from the revision's own DEF.

.. list-table::
   :header-rows: 1
   :widths: 13 31 31 25

   * - view
     - revision A, ``make handoff``
     - revision B, ``make revb-handoff``
     - read back by
   * - GDS
     - copy of ``build/final/srg.gds``, the flow's merged GDS with the pin shapes of ``flow/pin_shapes.py``
       (KLayout)
     - copy of ``build/revb/srg.gds``, the flow's GDS step on the ECO's DEF, then the same pin shapes
     - presence only. Sign-off's DRC and LVS read the file in ``build/final`` or ``build/revb``, not the copy.
   * - abstract LEF
     - ``scripts/write_abstract.tcl``, run by the router
     - the same
     - ``scripts/check_abstract.tcl`` (OpenROAD)
   * - netlist
     - ``scripts/write_abstract.tcl``, in the same session as the abstract
     - the same
     - ``scripts/check_netlist.tcl`` (OpenSTA)
   * - Liberty, ss, tt and ff
     - ``scripts/write_timing_model.tcl``, ``scripts/write_timing_arcs.tcl`` and ``scripts/fit_pin_loads.tcl``,
       run by the router in one session per corner and step with that corner's SPEF and
       ``build/handoff/work/srg_func_model.sdc``
     - the same, with ``eco/srg_revb.sdc`` appended to the model constraints in ``build/handoff/work_revb``
     - ``scripts/check_timing_models.tcl`` (OpenSTA), ``scripts/correlate_timing.tcl`` and
       ``scripts/compare_timing.tcl`` (the router's timer), and a read in synthesis and both timers
   * - SPEF, ss, tt and ff
     - copy of ``build/final/srg_<corner>.spef``, written by ``scripts/extract.tcl`` (OpenROAD)
     - copy of ``build/revb/srg_<corner>.spef``, by the same script
     - ``scripts/check_netlist.tcl`` (OpenSTA)
   * - SDC, ``func``, ``shift``, ``common``
     - copies of ``constraints/srg_func.sdc``, ``srg_shift.sdc`` and ``srg_common.sdc``
     - the same
     - presence only. The model constraints are made from ``func`` and ``common`` in ``constraints/``, not from the
       copies.
   * - SDC, ``srg_revb.sdc``
     -
     - copy of ``eco/srg_revb.sdc``
     - presence only. The model constraints take the source file.
   * - pin order
     - ``scripts/write_pin_order.tcl`` (OpenROAD)
     - the same
     - ``scripts/check_pin_order.py`` compares it with the DEF's pins, and for revision B and the grade also
       with revision A's pin order; ``scripts/check_timing_models.tcl`` takes its list of pins from it
   * - ECO note
     -
     - copy of ``build/revb/eco_note.txt``, which the ECO script writes
     - presence only
   * - ``README.rst``
     - copy of these notes
     - the same
     - presence only

Timing models
-------------

Every arc of a model comes from the flat timing of the level's routed layout, so that the chip, timing the model as
the integration notes say, sees each port as the block's own sign-off sees it. The models are made in four steps, in
the router's timer with one corner loaded in each session (with several corners loaded, every model gets the slow
corner's clock-to-output).

1. ``scripts/write_timing_model.tcl`` writes the timer's own model of the layout (the writer's model). Only its
   pins, their directions, capacitances and limits, and the clock pins' pulse width and period checks are kept.
2. ``scripts/write_timing_arcs.tcl`` (step ``slews``) times the hand-off netlist with that corner's SPEF and the
   level's functional constraints, each input driven by ``sky130_fd_sc_hd__buf_4``, and records each input's
   transition of each edge and its setup slack.
3. The same script (step ``arcs``) sets every budget to the clock's ideal edge at the pin, takes the uncertainty off
   and times the layout again at 36 points: each clock pin at six transitions by each input at six transitions,
   each output at six loads with it. The points of each edge are zero, that edge's transition behind the budget's
   drive cell, and a quarter, half, three quarters and all of the pin's stated range. It writes the arcs below
   into the writer's model.
4. ``scripts/fit_pin_loads.tcl`` sets each input's capacitance. Behind a long input net the drive cell is faster
   into the routed net than into a lumped load of the same size, so each edge's capacitance is the lumped load at
   which the model, driven by ``buf_4``, gives the flat run's setup slack.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - arc
     - content
   * - setup and hold at each clocked input
     - tables by the clock pin's and the input's transition; setup is the late data path less the early clock path
       plus the register's setup time, hold the late clock path less the early data path plus its hold time
   * - clock-to-output at each clocked output
     - two arcs, late (in the group without ``sdf_cond``) and early (``sdf_cond`` set), each by the clock pin's
       transition and the load, the output pin's own capacitance counted in the load index as the timer counts it
   * - clock tree path at ``clk`` and ``pclk``
     - the insertion from the clock pin to every register and macro clock pin, the minimum early and the maximum
       late, by the clock pin's transition
   * - recovery at ``rst_n`` and ``presetn``
     - one arc for each clock whose synchronizers the reset reaches (``rst_n``: ``clk`` and ``pclk``;
       ``presetn``: ``pclk``), the late path from the pin to those synchronizers plus their recovery time, with no
       clock insertion taken off, by both transitions
   * - clear and preset from ``rst_n`` and ``presetn``
     - the late and early path from the falling reset to each output that it clears or sets, by the reset's
       transition and the load
   * - pulse width and period at ``clk`` and ``pclk``
     - the writer's

Every arc therefore holds the block's derates: 5% on cells and nets and 10% on the SRAMs. The clock pins' stated
range is the block's clock path limit, 0.75 ns. Each input keeps the writer's limit, the block's signal limit less
what its own net adds (1.43 to 1.50 ns in revision A, 0.92 to 1.00 ns in the levels that read ``srg_revb.sdc``), and
each output the writer's load limit. Constant outputs (``m_axis_tdata[63:60]`` in revisions A and B, the grade and
the two derivatives) get their function, 0, so that readers don't warn about a pin without arcs. What the chip adds
is in the integration notes, section "Timing the block at the chip".

Correlation
~~~~~~~~~~~

``scripts/correlate_timing.tcl`` times each level at each corner twice: flat, from the hand-off netlist and SPEF with
the level's functional constraints (derates, uncertainty, ``buf_4`` on every input, 20 fF on every output), and as
one instance of its model in a top with the same constraints and no derate on the model's cell. The block's budgets
count from a reference register, and the model's top has none, so its outside clocks take that register's early and
late arrival from the flat run at the same point, and the harness fails where the flat run found no reference
register. ``scripts/compare_timing.tcl`` then compares, port by port, the setup and hold slack of each edge at every
input and output, the maximum and minimum clock-to-output of each edge at every output and the clock tree path at
both clock pins. The points are the budget point, zero, half and all of every stated range, and all inputs at the
top of their range with the clocks at zero and the other way round. A top with 1.5 ns of chip clock latency ahead of
both clock pins and the resets driven from unclocked ports compares the resets' release slack and their clear
paths to the outputs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bar, every level, corner, port and check
     - value
   * - model kinder than flat, at every point
     - at most 10 ps
   * - model more pessimistic than flat, at the budget point and in the reset top
     - at most 50 ps
   * - a port timed on one side only
     - fails

The ports untimed on both sides are listed by name in each table: bits 63 to 60 of both streams where they are
reserved or constant, ``pwdata[31:5]``, ``scan_en`` and ``test_mode``. The scan ports are timed in the functional mode
on both sides, since each chain's first and last registers run in it.

At the outputs the models miss the pessimism bar at ss and tt (and at ff in the grade and the five flop levels
derivative): their output slack at the budget point is up to 94 to 217 ps below the flat run's, by level. The flat
run's output checks count from the reference register, whose clock path shares its first stages with the launching
register's, and take the clock reconvergence pessimism of that shared path back (65 ps at ``m_axis_tdata[5]`` of
revision A at ss, 212 ps in the low-power stepping, whose reference register stands in the egress). A chip register
shares none of the block's tree, so the model's figure is the one that the chip will see. A model could match the
flat slack only with clock-to-output arcs kinder than the flat timing by the same amount, which the 10 ps bar
forbids. Each level's figures stand in ``signoff/pending`` under ``timing_model_crpr_LEVEL``, and the comparison
passes such a miss only where it names the level and the flat run's credit on that port accounts for all but
50 ps of it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have a typical view only, which stands in at every corner, so the models' paths through the SRAMs are
  estimates at ss and ff. No port path passes an SRAM.
- ``test_mode`` and ``scan_en`` are held at 0 by the functional constraints, so the models describe mission mode
  only. Scan shift has no model and is timed with the netlist, the SPEF and ``srg_shift.sdc``.
- Paths inside the block are not in the models; the block's own sign-off covers them.
- Bits 63 to 60 of ``s_axis_tdata`` are reserved and ``pwdata[31:5]`` is never read, so these pins have no arcs.
  ``m_axis_tdata[63:60]`` have no arcs either in revisions A and B, the grade and the two derivatives, where they
  are constant. In revision C and the low-power stepping they carry the run index and have clock-to-output arcs from
  ``clk`` like the other ``m_axis`` bits.
- Revision B's, revision C's, the derivatives' and the low-power stepping's models are made with ``srg_revb.sdc``
  read last, the grade's with its own functional constraints at 10.0 ns and ``srg_revb.sdc`` read in place.

Checks
------

``make handoff``, ``make revb-handoff``, ``make revc-handoff``, ``make grade-handoff`` and ``make lp-handoff`` fail
on any view that is missing or empty, and on any check below that fails or prints a numbered warning (for example a
SPEF net that the netlist lacks). Every check compares with the revision's own DEF and views.

- ``check_abstract.tcl``: the abstract has the die's size, every pin of the DEF (supplies included) with the same
  type, direction and shapes and no other pin, an obstruction on each of met1 to met4 and none on met5, and at
  least one met5 strap of ``VDD`` and of ``VSS`` across the whole width.
- ``check_timing_models.tcl``: all three models read, each has the cell ``srg`` and every pin of the pin order
  as a port, and the arcs of the stream ports against ``clk``, of the APB ports and ``irq`` against ``pclk`` and
  the clock tree paths at both clocks are present. Each reset has a recovery arc against each clock whose
  synchronizers it reaches (``rst_n`` against ``clk`` and ``pclk``, ``presetn`` against ``pclk``), no setup
  arc and a clear arc to at least one output, and both clock pins state 0.75 ns as their maximum transition. The
  test and scan pins and the reserved bits are checked as ports only. In revision C (``RUN_INDEX=1``, which ``make revc-handoff`` and ``make lp-handoff`` set) it
  also requires the clock-to-output arcs of ``m_axis_tdata[63:60]``, and it fails on revision B's models checked
  that way. On one instance of the models, every clock-to-output delay is longest at ss and shortest at ff.
- Correlation (``build/handoff/work/model_correlation_CORNER.txt`` and its ``.log``): the harness of section
  Correlation at each corner, whose table gives the worst optimism and pessimism of each kind of check with its
  port, the ports untimed on both sides and the listed misses. The same target then runs it where it must fail: on
  the writer's own models, the models of release 1.7, at every corner (over 5,000 misses each in revision A), on a
  copy of the ss model without the setup arc of ``s_axis_tdata[0]`` (a port timed flat only) and with the reference
  register's arrivals left off the outside clocks (2,758 misses in revision A at ss).
- Reading: each model is read in synthesis, with the kit's cells of its corner, in the router's timer and in
  OpenSTA, and no warning may be printed. Revision A's writer models fail it in the router's timer, which warns about the
  constant pins without arcs.
- ``check_pin_order.py``: every signal pin of the DEF is in the pin order file on the same edge, at the same index
  along it, on the same layer and with its centre within 1 nm, and no other pin is; a line that it cannot read
  fails. For revisions B and C, the grade and the low-power stepping the file must also list the same pins on the
  same edges in the same order as revision A's. It was seen failing on two lines swapped, a changed layer, a deleted
  pin, an unreadable line, an empty file and a DEF with one pin moved, and on the grade's first layout, whose pin
  placer had reordered both edges.
- ``check_netlist.tcl``: the netlist links with the kit's cells at the three corners and the SRAMs, each SPEF
  reads onto it, and no driver is partly without parasitics. Drivers with no parasitics at all (nets without a
  wire) are counted and not failed.
- ``compare_footprint.py`` (``make lp-footprint``, the low-power stepping only): the abstract has revision C's size
  and the same pins with the same direction and use, the supplies with the same shapes and each signal pin on the
  same layer, edge and span along the edge, and the pin order file lists the same pins on the same edges in the
  same order at the same places along the edge as revision C's. How deep a signal pin reaches into the die may
  differ, and the largest difference is reported (0.005 um on the 136 south pins). Antenna figures may differ.
