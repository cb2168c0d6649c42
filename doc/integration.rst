==============================
Nacrite-SRG integration notes
==============================

``srg`` is delivered as one hard macro in sky130hd, in three revisions. Revision A is for
the current grade, revision B, a timing ECO of the same layout, for the
extended-temperature stepping, and revision C, a functional ECO of revision B that adds the
run index to ``m_axis_tdata[63:60]``, for the next stepping. The ECOs keep the outline,
pins, power pins and clock tree, so the chip can take any of them without a change to its
floorplan. The ports and their behavior are in the interface description. Five further
layouts have sections of their own: the 100 MHz grade, the compact derivative (revision
C's function in the next chip's smaller slot), its metal revision M1, the five flop levels
derivative and the low-power stepping.

All eight levels sign off at release 1.10. Release 1.9 laid every level out again for the register port's INJECT
refusal, and release 1.10 closes its three misses by the closing stages on the routed databases of revisions A, B
and C, the five flop levels derivative and the low-power stepping; the grade, the compact derivative and M1 keep
release 1.9's layouts. In the release runs every level passed its whole sign-off run at the release bars, the
project's own checks passed on each layout with its own hold uncertainty (40 ps in revision A, 60 ps in the
others), and every timing model passed its comparison with the layout's flat timing (runs/release_1.9.rst,
runs/release_1.10.rst). Figures below that name an earlier commit or run
are of that layout and were not measured again. Pins, clocks and power below apply to revisions A, B and
C; the sections of the other levels say what differs for them.

Pins
====

The die is 2,760.92 x 1,724.48 um (1.601:1), with its long edges north and south. Pins sit
where their neighbors are on the chip, the input stream's source to the south-west and its
sink to the south-east. The table gives the regions that the layout flow allows each
group, measured from the die's south-west corner, and the pin placer puts each pin inside
its region near the logic that it serves.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - edge and region (um)
     - ports
     - pins
     - layer
   * - south, x = 20 to 1,350.46
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[63:0]``, ``s_axis_tlast``
     - 67
     - met2
   * - south, x = 1,365.46 to 1,395.46
     - ``clk``, ``rst_n``
     - 2
     - met2
   * - south, x = 1,410.46 to 2,740.92
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``
     - 67
     - met2
   * - west, y = 20 to 862.24
     - APB ports, ``pclk``, ``presetn``, ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 102
     - met3

The north and east edges carry no signal pins. In the layout of commit 97ae5c6 the input
stream's pins spread over x = 20 to 1,350 um, while the output stream's pins gather at
x = 1,410 to 1,483 um, next to the egress. The exact positions are in the pin order file
of the hand-off (``srg_pins.txt``).

Drive, load and budgets
=======================

We assume that every input is driven by ``sky130_fd_sc_hd__buf_4`` at the pin and that
every output drives 20 fF. A chip net that is longer, or a weaker driver, must be buffered
close to the pin.

The port budgets count from the mean clock arrival at the block's registers. Because the
chip's core tree is balanced at every block, that is also the clock at the neighbor's
registers, and the neighbor's share is the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - ports
     - budget (ns)
     - meaning
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``, ``m_axis_tready``
     - 5.1
     - input delay, the chip's time from its register to our pin
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - 6.4
     - output delay, the chip's time from our pin to its register
   * - APB inputs
     - 9.0
     - input delay against ``pclk``
   * - APB outputs and ``irq``
     - 9.0
     - output delay against ``pclk``
   * - scan ports and ``scan_en`` in shift mode
     - 20.0
     - half of the 40 ns shift period each way

``rst_n`` and ``presetn`` are asynchronous. They may fall at any time, and each must stay
low for the minimum length that the interface description gives. ``test_mode`` is static.
How the chip times the resets and the test controls is given below under "Timing the
block at the chip".

Clocks
======

The insertion delay of ``clk`` from its pin to every flip-flop and to all 16 macro clock
pins must not exceed 3.5 ns at ss, 1.60 V, 100 C, which is where the chip's core tree is
balanced. In both revisions it is 2.516 to 3.146 ns at ss (the project's insertion check
in ``make signoff`` of release 1.0). ``pclk`` has a small tree of its own in
the south-west corner. In shift mode both clock pins take the 25 MHz shift clock. The
arrivals that the chip balances to are in the next section.

Timing the block at the chip
============================

The chip times the block with the timing models of the hand-off, one Liberty file for
each corner, or with its netlist and SPEF. Since release 1.8 every arc of a model is taken
from the block's own flat timing with its derates, and each model was compared with that
timing port by port (the hand-off notes, section "Timing models"). The chip therefore takes
the arcs as they are and adds only what follows for the ``srg`` instance.

Derates and uncertainty
-----------------------

The models already hold the block's on-chip variation: 5% on cells and nets, and 10% on
the SRAM macros, which have a typical view only. Every arc is late where a late value is
pessimistic and early where an early one is (the setup arc is the late data path less the
early clock path, the hold arc the late clock path less the early data path, and each
output has a late and an early clock-to-output arc). A derate that the chip put on the
instance would count the variation twice in some arcs and take it back in others, so the
chip sets none on the block's cell and its own on its own cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - setting at the instance
     - revision A
     - other levels
   * - timing derate on the ``srg`` cell
     - none (1.0)
     - none (1.0)
   * - clock uncertainty at the block's ports, setup, at least
     - 0.4 ns
     - 0.4 ns
   * - clock uncertainty at the block's ports, hold, at least
     - 0.04 ns
     - 0.06 ns

The models carry no uncertainty. The chip's own uncertainty on the paths to and from the
block's ports must be at least the block's, as in the table. When the chip times the
netlist and SPEF instead, it puts the block's derates on the block's cells (0.95 and 1.05
on cells and nets, 0.90 and 1.10 on the ``sky130_sram_*`` cells) and writes the reset
bounds below against the synchronizers' pins.

Transitions and loads
---------------------

Each model states the range over which its tables were written. A pin outside its range
is timed by extrapolation and was not compared with the block's timing, so the chip must
stay inside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pins
     - revision A
     - other levels
   * - inputs, ``max_transition``
     - 1.43 to 1.50 ns
     - 0.92 to 1.00 ns
   * - ``clk`` and ``pclk``, ``max_transition``
     - 0.75 ns
     - 0.75 ns
   * - outputs, ``max_capacitance``
     - 81 fF and up
     - 81 fF and up

Each input's limit is the block's signal limit less what its own net adds behind the pin.
The clock pins' limit is the block's clock path limit. The budget's drive cell,
``sky130_fd_sc_hd__buf_4``, gives 0.04 to 0.28 ns at the stream and APB inputs and 0.20 ns
at ``clk`` at ss, well inside the ranges, and up to 0.96 ns on the long ``scan_in`` nets.
The input pin capacitance is, for each edge, the lumped load at which that cell has the
delay that it has into the routed net. It is up to 23 fF below the whole net on the
``scan_in`` nets, so a chip that checks its own driver's load there adds up to 23 fF.

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are asserted asynchronously
and released through two-flop synchronizers inside the block; ``rst_n`` also has one in
``pclk``, for the register port's view of the core. The block bounds the path from each
reset to its synchronizers by one period of the capturing clock without clock latency, and
has no hold check from them. Each model gives this as a recovery arc of the reset against
each clock that it reaches (``rst_n`` against ``clk`` and ``pclk``, ``presetn`` against
``pclk``): the block's late path from the pin to the synchronizers plus their recovery
time, with no clock insertion taken off. The chip writes one ``set_max_delay`` of the
capturing clock's period with ``-ignore_clock_latency`` from each reset pin of the
instance to each of those clocks, and no hold check. The bound then holds whatever latency the chip's tree puts
ahead of ``clk`` and ``pclk``, and is the same at every corner.

A falling reset also clears registers that drive outputs (``m_axis_tvalid``,
``s_axis_tready``, ``pready``, ``prdata``, ``pslverr``, ``irq`` and others). The models give
these paths as clear and preset arcs from the reset pin, late and early. A timer follows
them only with its preset and clear arcs enabled (``sta_preset_clear_arcs_enabled`` in
OpenSTA). The chip's own constraint on its reset source then bounds them, and the bound
at the synchronizers does not, because it ends at the reset pin.

Test controls
-------------

``test_mode`` is static and ``scan_en`` changes only in scan shift. The functional
constraints hold both at 0 by case analysis, and the models are written with them, so the
chip holds both low in functional use and sets the same case analysis on the instance
pins. In scan shift the block's constraints set ``test_mode`` to 1, which opens every
clock gate and bypasses both reset synchronizers. They time ``scan_en`` against both
clocks and each scan port against the clock of its chain, with half of the 40 ns shift
period each way. Scan shift has no model and is timed with the netlist, the SPEF and the
shift constraints.

Clock insertion
---------------

Because the port budgets count from the mean clock arrival at the block's registers, the
chip's clock tree must balance its own sinks to that arrival at the block's ``clk`` and
``pclk`` pins. A chip flip-flop that talks to the block's ports should get its clock at
the same time as the block's registers, for example 2.620 ns after the edge at the block's
``clk`` pin at ss. The figures below are underated, so the chip's tree builder takes them
with the chip's own derate. Each model's clock tree path arcs give the insertion from the
pin to every register and macro clock pin, the minimum early and the maximum late, by the
clock pin's transition. They frame the mean and are not a target.

The figures come from sign-off's clocks check in the sign-off run of ``srg`` in ``make
signoff`` of release 1.0 (commit b8caf1e). Sign-off's frozen check found revision B's clock
tree unchanged, and its run in the same ``make signoff`` gives the same arrivals within
1 ps. The other levels' mean arrivals are in their sections below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - mean arrival of ``clk`` at its registers
     - 2.620 ns
     - 1.479 ns
     - 1.012 ns
   * - mean arrival of ``pclk`` at its registers
     - 0.772 ns
     - 0.441 ns
     - 0.302 ns
   * - largest distance from the mean of the 395 ``clk`` registers that the functional
       ports reach
     - 0.173 ns
     - 0.109 ns
     - 0.080 ns
   * - the same for the 45 ``pclk`` port registers
     - 0.008 ns
     - 0.008 ns
     - 0.007 ns
   * - clock skew, ``clk``
     - 0.441 ns
     -
     -
   * - clock transition at the register clock pins
     -
     - 113 ps
     -

In shift mode every flip-flop is a port register, because ``scan_en`` reaches them all,
and they lie within 0.221 ns of the mean at ss.

Constraints at the chip
-----------------------

The lines below are what the chip adds for one instance of revision A. The instance path
and the clock names are placeholders. The grade writes 10.0 in place of 12.8 and its own
hold uncertainty.

.. code-block:: tcl

   set srg chip_core/u_srg
   set srg_clk [get_clocks core_clk]
   set srg_pclk [get_clocks apb_clk]

   # No derate on the block's cell, whose arcs hold its own
   set_timing_derate -cell_delay -early 1.0 [get_cells $srg]
   set_timing_derate -cell_delay -late 1.0 [get_cells $srg]

   # Uncertainty at the block's ports, at least the block's
   set_clock_uncertainty -setup 0.4 [list $srg_clk $srg_pclk]
   set_clock_uncertainty -hold 0.04 [list $srg_clk $srg_pclk]

   # Mission mode
   set_case_analysis 0 [get_pins $srg/test_mode]
   set_case_analysis 0 [get_pins $srg/scan_en]

   # Reset release into the synchronizers, one period without clock latency (for rst_n the clk period, the
   # shorter, also bounds its pclk synchronizer)
   set_max_delay 12.8 -ignore_clock_latency -to [get_pins $srg/rst_n]
   set_max_delay 20.0 -ignore_clock_latency -to [get_pins $srg/presetn]
   set_false_path -hold -to [get_pins [list $srg/rst_n $srg/presetn]]

   # Clear paths through the block
   set sta_preset_clear_arcs_enabled 1

A clock group or false path that the chip sets between the reset's source and ``clk`` or
``pclk`` must not cover the reset bounds.

SRAM views
----------

The SRAM macros have a typical view only, which stands in at every corner. SRAM paths at
ss and ff, the macros' power and the IR figures are therefore estimates.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. The cells' ``VPWR`` and ``VGND`` and the
SRAM macros' ``vccd1`` and ``vssd1`` are tied to those nets inside. The power pins are the
block's met5 horizontal straps, 1.6 um wide, which run across the whole die from the west
edge to the east edge. ``VSS`` and ``VDD`` alternate every 13.6 um, so each net repeats
every 27.2 um. The first strap (``VSS``) is centered 24.48 um above the die's bottom edge
and the last (``VSS``) at 1,710.88 um, 63 ``VSS`` and 62 ``VDD`` straps in all. The chip
places the block so that these straps fall on its own met5 straps, which then continue
straight across it. Signals and clocks use met1 to met4, and the abstract blocks li1 and
met1 to met4 over the whole outline.

Static IR drop within the block must stay under 2% per rail at ss, 1.60 V, which is 32 mV
on ``VDD`` and 32 mV on ``VSS``, with 8 mW (5.0 mA) per macro and the cells at the
activity of the sustained workload. Sign-off analyzes it at ``ss_100C_1v60`` with each
rail fed over the whole length of its met5 straps (the pins ``VDD`` and ``VSS`` of the
abstract), as it is when the chip's straps continue across the block. In the sign-off runs
of both revisions in ``make signoff`` of release 1.0 the block dropped 1.24 mV on ``VDD``
(0.08% of 1.60 V) and 1.11 mV on ``VSS``. That leaves most of the 32 mV unused. An earlier layout, fed only at the two ends
of every strap and with a default activity, dropped 8.5 mV (run a1fix, after global
route). All these figures are estimates, because the macros' current rests on the 8 mW per
macro rather than on a power model.

The 32 mV is this block's share of the chip's budget. The chip's own analysis must add the
drop of its grid up to the block's straps to the block's, and keep the sum within the
chip-level budget.

Deliverables
============

``make handoff`` writes revision A's views from the final layout into
``build/handoff/srg``, and ``make revb-handoff`` writes revision B's from the ECO's layout
into ``build/handoff/srg_revb``. Each checks its views against its own layout. The hand-off
notes go with each set as ``README.rst`` and give the files, the target and script that
writes each, what the timing models leave out and the check that reads each view back.
In short, a set holds the GDS with the SRAMs merged, the abstract LEF,
timing models at ss, tt and ff, the routed netlist, SPEF at the three corners, the
constraints of both modes and the pin order. Revision B's set also holds its constraints
(``srg_revb.sdc``) and the ECO's note (``eco_note.txt``), which counts the instances that
the ECO added, resized and moved. Every hand-off target also times each model against its
layout's flat timing at the three corners and fails on a port where the model is kinder.

``make signoff`` builds everything from a clean checkout, runs the whole sign-off, the
project's own checks and the scan shift and four-state simulations, and writes revision A's
hand-off. It then builds revision B and runs ``make revb-signoff``, which does the same for
revision B with its sign-off configuration, ``make revb-checks`` and ``make revb-handoff``,
then the grade's ``make grade-signoff`` and revision C's ``make revc-signoff``.

Revision B
==========

Revision B is built by ``make revb``, an ECO script on revision A's routed database that
repairs signal transitions for the 1.0 ns limit, to 10% under it. Revision A's layout
already meets hold with 60 ps. The ECO adds 2 buffers, resizes 14 cells one or two drive
strengths up and moves 5 of them, and removes none, against limits of 950 instances added
and 633 moved, 3% and 2% of revision A's 31,671 instances other than fill and tap cells.
It routes 31 nets again. Sign-off finds no change to the logic, outline, pins, pin order or
clock tree, and none to the placement besides the five moved cells.

The chip times revision B with ``srg_revb.sdc`` read after the mode's own constraints.
That file sets the hold uncertainty to 60 ps and the signal transition limit to 1.0 ns.
Sign-off reads the two files in that order in every revision B mode, so its slack and
electrical checks apply 60 ps and 1.0 ns, and revision B's limits file, which is revision
A's locked one with those two values, holds its check of the constraints to them too.

Revision C
==========

Revision C is built by ``make revc``, a functional ECO on revision B's routed database for
the controller's next stepping. Its flash writer stripes consecutive runs across the flash
channels and takes each record's run index from ``m_axis_tdata[63:60]``, which revisions A
and B and the grade hold at 0. The interface description defines the field (section "Run
index (revision C)"). For the chip, revision C differs from revision B as follows.
Everything else holds as for revision B: ports, pins and pin order, outline, power straps,
clock definitions, port budgets, reset bounds and the minimum reset lengths. The index
flip-flops are reset by ``rst_n`` through the same synchronizer as the rest of the core,
and the bounds of section "Resets" cover them.

- Run index: the field counts the ``m_axis`` transfers with ``m_axis_tlast`` since the
  core left reset, modulo 16. Only ``rst_n`` restarts the count. The end of a stream, the
  flush and clear that follow it and an APB reset leave it running. A chip that resets
  its flash writer alone must therefore take the next index from the stream and not
  expect 0. ``RUNS`` counts the same transfers later and through snapshots, and is no
  reference for the field.
- Timing arcs: ``m_axis_tdata[63:60]`` now come from the four index flip-flops through
  output buffers, and the chip times them as ordinary outputs with the ``m_axis`` output
  budget of section "Drive, load and budgets". In revisions A and B these pins were
  constant and their models had no arcs. Revision C's models give them clock-to-output
  arcs from ``clk`` like the other ``m_axis`` bits. A chip constraint that held these pins
  constant or left them untimed (a case analysis or a false path, for example) must be
  removed. ``m_axis_tready`` now also reaches the index flip-flops, within its existing
  input budget.
- Clocks: the clock tree keeps every cell and place of revision B. The index flip-flops
  are four more sinks on the leaf net that clocks the ``m_axis_tvalid`` head register, so
  no clock cell was added, resized or moved. The arrivals in section "Clock insertion"
  were measured on revisions A and B.
- Scan: the index flip-flops join chain 0 between ``u_egress.entry_record[0][4]`` and
  ``u_egress.entry_record[0][36]``. Chain 0 now holds 1,148 flip-flops (1,144 before) and
  the other chains are unchanged. A scan load of revision C takes 1,148 shift cycles, and
  its test patterns must be generated from its own netlist.
- Layout: the ECO added 16 cells (the four index
  flip-flops as scan flip-flops, eight gates of the increment and four output buffers),
  removed the four tie cells that held ``m_axis_tdata[63:60]`` low, resized and moved
  none, and routed 23 nets again. All 20 are base-layer cells. The block's base layers
  hold no spare cells, so revision C needs base-layer masks as well as metal ones, and no
  later revision can be made as a metal-only change either.
- Views: ``make revc-handoff`` writes them into ``build/handoff/srg_revc``, checked as
  revision B's, with the pin order also compared with revision A's. The set holds
  ``srg_revb.sdc``, because revision C is timed with revision B's hold uncertainty and
  transition limit, and revision C's own ECO note.

``make signoff`` ends with ``make revc-signoff``. It checks the limits, runs the sign-off
of ``srg_revc`` (revision B's limits, at most 325 instances added and 162 moved), the
project's own checks with 60 ps hold uncertainty, the scan shift through every chain,
the equivalence of revision C's netlist with the patched RTL, and ``make revc-handoff``.
Revision C's reference netlist for sign-off's equivalence check is the patched RTL's
synthesis, with the run index counter built as a module of its own, so that the rest keeps
revision A's logic as the layout does (runs/revc_equivalence.rst). In release 1.2 the
counter was part of the flat design, and the check left two registers and two macro inputs
of levels 7 and 8 undecided.

100 MHz grade
=============

The grade ``srg_100m`` runs ``clk`` at 10.0 ns (100 MHz, 50 M records/s). For the chip it
differs from revision A as follows; everything else, the rest of these notes included,
holds as for revision A.

- Constraints: ``srg_100m_func.sdc`` and ``srg_100m_shift.sdc``, which read
  ``srg_common.sdc`` and then ``srg_revb.sdc`` (60 ps hold uncertainty, 1.0 ns signal
  transition limit). The neighbours' stream budgets scale with the period: 4.0 ns input
  delay on ``s_axis_*`` and 5.0 ns output delay on ``m_axis_*``, counted from the mean
  ``clk`` arrival as in revision A. APB, ``pclk`` and the 40 ns scan shift are unchanged.
- Resets: as in section Resets, with the grade's period, ``set_max_delay 10.0`` to
  ``rst_n`` and ``set_max_delay 20.0`` to ``presetn``, both without clock latency.
- Clock insertion: the chip's tree still balances to 3.5 ns at the ``clk`` pin; the
  grade's own insertion is given below. Its mean arrival, from which the port budgets
  count, is its own, about 2.515 ns at ss (midway between the reference register's early
  and late arrival in the correlation harness's flat run of release 1.8).
- Power: each macro draws 10.24 mW at 100 MHz (8 mW at 78.125 MHz scaled), 6.4 mA at
  1.60 V, and the IR figure below rests on that.
- Layout: same outline, power straps, macro places, pin edges, pin order and pin places as
  revision A, so the chip's floorplan takes the grade as it takes revision A. The south
  pin shapes are 0.490 um long where revision A's are 0.485 um. Cells, clock tree and
  routing are the grade's own, made by ``make grade-final``, which ends with a read race ECO
  on the routed database.
- Views: ``make grade-handoff`` writes them into ``build/srg_100m/handoff/srg_100m``,
  checked as revision A's, with the pin order also compared with revision A's.

Compact derivative
==================

The compact derivative ``srg_compact`` is revision C's function in a new layout for the next chip, whose slot for
the engine is 2,468 x 1,542.5 um. Ports, run index, clock definitions, port budgets, minimum reset lengths and
test controls are revision C's, and so are its constraints (``srg_func.sdc`` and ``srg_shift.sdc``,
each followed by ``srg_revb.sdc``). For the chip it differs from revision C as follows.

- Outline: the die is 2,467.90 x 1,542.24 um (1.600:1), 3,806,094 um2, with its long edges north and south. It
  fits the slot with 0.10 um to spare across and 0.26 um up.
- Pins: the same ports on the same edges and layers in revision A's order, at other places. The chip's nets
  reach them as follows, measured from the die's south-west corner.

  .. list-table::
     :header-rows: 1
     :widths: 34 46 20

     * - edge and span (um)
       - ports
       - layer
     * - south, x = 650.21 to 1,203.59
       - ``s_axis_*``, 67 pins
       - met2
     * - south, x = 1,219.23 and 1,220.15
       - ``rst_n``, ``clk``, within 15 um of the middle (1,233.95)
       - met2
     * - south, x = 1,264.31 to 1,336.07
       - ``m_axis_*``, 67 pins
       - met2
     * - west, y = 22.10 to 861.22
       - APB ports, ``pclk``, ``presetn``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
         ``scan_out[7:0]``, 102 pins, at revision A's places
       - met3

  The stream pins lie between the side columns of macros, so the chip's stream nets meet the block's south edge
  between x = 640 and 1,714 um. The exact places are in the pin order file of the hand-off.
- Power straps: revision A's met5 straps, 1.6 um wide, VSS and VDD in turn every 13.6 um from 24.48 um above the
  die's bottom edge, across the whole die: 56 ``VSS`` and 55 ``VDD`` straps. The chip's met5 straps continue
  across the block at the same pitch and offset from the block's south-west corner, as for revision A. Static IR
  drop is 0.078% (1.25 mV) on ``VDD`` at ss with 8 mW per macro, an estimate as for revision A.
- Clock: the insertion delay of ``clk`` to every flip-flop and macro clock pin, the 96 spare flip-flops included,
  is 2.606 to 3.196 ns at ss, under the chip's 3.5 ns. The mean ``clk`` arrival that the chip balances to is
  2.660 ns at ss (sign-off's clocks check of the record run).
- Resets: as in section Resets, ``set_max_delay 12.8`` to ``rst_n`` and ``set_max_delay 20.0`` to ``presetn``.
- Spare cells: 48 groups of 16 cells (two ``sdfrtp_1``, the netlist's twelve most used gates and buffers, two
  tie cells) stand fixed over the core and the macro channels for later metal changes. Their inputs are tied and
  their outputs open, and each spare flip-flop is clocked from its nearest ``clk`` leaf buffer and left off the
  scan chains. Their list with each cell's type and place is doc/srg_compact_spares.txt and ``srg_spares.txt`` of
  the hand-off. They change nothing at the block's pins.
- Views: ``make compact-handoff`` writes them into ``build/compact/handoff/srg_compact``, checked as revision
  C's, with the index arcs required, the pin order compared with revision A's and the spare list compared with
  the committed one.

Metal revision M1
=================

Metal revision M1 (``srg_compact_m1``) is the compact derivative with the run index restarting at 0 with each
stream (interface description, section Run index). It is a metal-only change of the derivative, for the chip whose
base layers are taped out with the derivative. For the chip it is the derivative in the same slot:

- Outline, pins and their places, pin order, met5 straps with their pitch and offset, clock tree, insertion delay,
  reset bounds and constraints are the derivative's, unchanged.
- ``m_axis_tdata[63:60]`` carries the run index of the record's own stream: 0 for every stream's first record,
  stepping at each TLAST transfer within the stream and wrapping from 15 to 0. ``RUNS`` still counts across
  streams.
- Masks: only mcon, met1, via, met2, via2, met3, via3 and met4 differ from the derivative's GDS. Every base layer up
  to li1, met5 and via4 show no difference in the layer-by-layer XOR of the two files, so the derivative's base
  masks and its met5 and via4 masks serve M1 as they are (doc/srg_compact_m1_eco_note.txt lists the layers).
- Spare cells: M1 takes 35 of the 768 spares (groups 03, 04 and 11). ``srg_spares.txt`` of M1's hand-off and
  doc/srg_compact_m1_spares.txt list the 733 that are left, for a later metal change.
- Views: ``make m1-handoff`` writes them into ``build/compact_m1/handoff/srg_compact_m1``, checked as the
  derivative's, with the ECO note and the spare list compared with the committed ones.

Five flop levels derivative
===========================

The five flop levels derivative ``srg_fl5`` is M1's function with ``FLOP_LEVELS`` 5: level 5 is held in a fifth pair
of 256x32 macros, so the block has ten macros, and its 32 nodes are under parity with levels 6 to 9. Ports, the
run index (restarting with each stream, as in M1), clock definitions, port budgets, minimum reset lengths, test
controls and constraints (``srg_func.sdc`` and ``srg_shift.sdc``, each followed by ``srg_revb.sdc``) are M1's. For
the chip it differs as follows.

- Parity injection: ``INJECT`` accepts levels 5 to 9 and refuses 0 to 4 and 10 to 15 with ``pslverr``. ``LEVEL``
  reports 5 to 9 and ``ADDRESS`` the word within the level (0 to 31 at level 5; the interface description, section
  INJECT).
- Scan: seven ``clk`` chains of 855 to 859 flip-flops and the ``pclk`` chain of 184, on the same ports; a scan
  test shifts 859 cycles a pattern instead of 1,144.
- Outline: the die is 2,984.48 x 1,865.92 um (1.600:1), 5,568,801 um2, with its long edges north and south.
- Pins: the same ports on the same edges and layers in revision A's order. Measured from the die's south-west
  corner:

  .. list-table::
     :header-rows: 1
     :widths: 34 46 20

     * - edge and span (um)
       - ports
       - layer
     * - south, x = 132.25 to 1,461.65
       - ``s_axis_*``, 67 pins
       - met2
     * - south, x = 1,477.29 and 1,478.21
       - ``rst_n``, ``clk``, within 15 um of the middle (1,492.24)
       - met2
     * - south, x = 1,522.37 to 1,594.13
       - ``m_axis_*``, 67 pins
       - met2
     * - west, y = 22.10 to 861.22
       - APB ports, ``pclk``, ``presetn``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
         ``scan_out[7:0]``, 102 pins, at revision A's places
       - met3

- Power straps: revision A's met5 straps, VSS and VDD in turn every 13.6 um from 24.48 um above the die's bottom
  edge, across the whole die, on which every macro's rings end. Static IR drop is 0.077% (1.24 mV) on ``VSS`` at ss
  with 8 mW per macro, an estimate as for revision A.
- Clock: the insertion delay of ``clk`` to every flip-flop and macro clock pin, the 230 spare flip-flops included,
  is 2.525 to 3.414 ns at ss, under the chip's 3.5 ns, and the mean arrival is 2.794 ns (sign-off's clocks check of
  run fl5-record).
- Resets: as in section Resets, ``set_max_delay 12.8`` to ``rst_n`` and ``set_max_delay 20.0`` to ``presetn``.
- Spare cells: 115 groups of the compact derivative's 16 cells stand fixed over the core and the macro channels,
  no standard cell more than 227 um from the nearest group. Each spare flip-flop is clocked from its nearest ``clk``
  leaf buffer and left off the scan chains. The list is doc/srg_fl5_spares.txt and ``srg_spares.txt`` of the
  hand-off.
- Views: ``make fl5-handoff`` writes them into ``build/fl5/handoff/srg_fl5``, checked as the compact derivative's.

Low-power stepping
==================

The low-power stepping ``srg_lp`` is revision C's function in a new layout with clock gates at the macro ports and
the heap's step registers, for the controller's low-power stepping on the current chip. It is a drop-in for the slot
of revisions A to C, with the same footprint, pins and function and less power. Ports, the run index (counted since
the core left reset, as in revision C), clock definitions, port budgets, minimum reset lengths, test controls and
constraints (``srg_func.sdc`` and ``srg_shift.sdc``, each followed by ``srg_revb.sdc``) are revision C's, and so are
the uncertainty and ranges of section Timing the block at the chip. For the chip it differs from revision C as
follows.

- Footprint: the abstract has revision A's size, 2,760.92 x 1,724.48 um, and the same pins on the same edges and
  layers, in the same order and at the same places, with the same met5 straps as its supply pins. The south pin
  shapes are 0.490 um long where revision C's are 0.485 um, as in the 100 MHz grade. ``make lp-footprint`` compares
  the abstract and the pin order file with revision C's hand-off (``scripts/compare_footprint.py``) and fails on
  any difference of size, pin, direction, use, layer, edge, place along the edge or order. The chip's floorplan
  takes the stepping as it takes revision C.
- Timing: the clock gates add no timing exception, so the chip adds nothing for them to what section Timing the
  block at the chip gives. The models carry the run index arcs as revision C's do.
- Clock: the insertion delay of ``clk`` to every flip-flop and macro clock pin, the gates included, is 2.558 to
  3.414 ns at ss, under the chip's 3.5 ns, and the mean arrival is 2.766 ns (sign-off's clocks check of run
  lp-record). The chip balances its tree to that mean.
- Resets: as in section Resets, ``set_max_delay 12.8`` to ``rst_n`` and ``set_max_delay 20.0`` to ``presetn``.
- Test: ``test_mode`` opens every gate, so scan shift and capture clock every register and macro port at every edge,
  and the scan test runs on the same ports as revision C's. The chains are stitched by the stepping's own layout:
  seven ``clk`` chains of 1,140 to 1,145 flip-flops and the ``pclk`` chain of 184, so a scan load takes 1,145 shift
  cycles where revision C's takes 1,148. Its patterns are generated from its own netlist.
- Power: 113.75 mW at the workload's activity at ss, 1.60 V, 100 C in the functional mode, against revision C's
  129.94 mW and the stepping's limit of 120 mW, with 8 mW per macro as for revision A and an estimate for the same
  reasons. Static IR drop is 0.068% (1.09 mV) on ``VDD`` at ss. The gates change no supply pin or strap.
- Views: ``make lp-handoff`` writes them into ``build/lp/handoff/srg_lp``, checked as revision C's, with the index
  arcs required and the pin order compared with revision A's, and then runs ``make lp-footprint``.

Measured figures
================

The compact derivative's figures are in its section above, in the specification's section Compact derivative and
in the README's fifth table, and M1's in the specification's section Metal revision M1 and the README's sixth
table.

The table gives the figures of the layouts of releases 1.0 to 1.8, which releases 1.9 and 1.10 replace; the README's
tables give release 1.10's (run release-1.10, and run release-1.9 for the levels whose layouts release 1.10 keeps),
and its chain lengths are release 1.9's, which release 1.10 does not change.
Revisions A and B's figures come from the whole sign-off runs and the project's checks in
``make signoff`` of release 1.0 (commit b8caf1e), which releases 1.1 and 1.2 repeated,
except the signal transitions, which come from revision B's ECO script's own timing.
Revision C's come from its sign-off run and checks in ``make signoff`` of release 1.2
(commit 5a95877). All are at ss, 1.60 V, 100 C unless the figure says otherwise. Hold and
the read data race are checked with each revision's own uncertainty, 40 ps in A and 60 ps
in B and C.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - figure
     - limit
     - revision A
     - revision B
     - revision C
     - measured by
   * - die W x H (um)
     - 1.6:1
     - 2,760.92 x 1,724.48 (1.601:1)
     - unchanged
     - unchanged
     - layout flow
   * - core W x H (um)
     -
     - 2,740.68 x 1,702.72
     - unchanged
     - unchanged
     - layout flow
   * - utilization at floorplan, routed
     - 45% at start
     - 45.1%, 46.1%
     - routed 46.1%
     - routed 46.1%
     - floorplan check, sign-off
   * - cells, synthesized and placed (no tap or fill)
     -
     - 26,466, 32,484
     - 26,466, 32,488
     - 26,404 (patched RTL), 32,500
     - sign-off size, placement
   * - ECO instances added, moved
     - 3%, 2% (B); 1%, 0.5% (C)
     -
     - 4, 3 (0.01%, 0.01%)
     - 16, 0 (0.05%, 0%); 4 removed
     - sign-off goals
   * - ``clk`` setup worst slack (ns)
     - 0
     - +2.425, TNS 0
     - +2.427, TNS 0
     - +2.427, TNS 0
     - sign-off slack
   * - scan shift setup worst slack (ns)
     - 0
     - +13.58
     - +13.03
     - +13.03
     - sign-off slack
   * - hold worst slack at ss, tt, ff (ns)
     - 0
     - +0.435, +0.192, +0.105
     - +0.415, +0.172, +0.085
     - +0.415, +0.172, +0.085
     - sign-off slack
   * - signal transition, worst pin at ss, tt, ff (ns)
     - 1.5 (A), 1.0 (B, C)
     - 1.068, 0.633, 0.441
     - 0.925, 0.583, 0.432
     - none over 1.0
     - ECO script, sign-off electrical
   * - ``clk`` insertion delay (ns)
     - 3.5
     - 2.516 to 3.146
     - 2.516 to 3.146
     - 2.516 to 3.146
     - ``scripts/check_insertion.tcl``
   * - clock transition, every tree pin (ns)
     - 0.75
     - 0.417
     - 0.417
     - 0.417
     - ``scripts/check_clock_slew.tcl``
   * - SRAM input transition (ns)
     - 0.2
     - 0.162
     - 0.162
     - 0.162
     - ``scripts/check_sram_slew.tcl``
   * - SRAM read data race margin (ns)
     - above 0
     - +0.063 at ff
     - +0.044 at ff
     - +0.044 at ff
     - ``scripts/check_read_race.tcl``
   * - hold buffers, share of cell area
     - 8%
     - 0.565%
     - 0.564%
     - 0.564%
     - ``scripts/check_hold_buffers.tcl``
   * - static IR drop, ``VDD`` / ``VSS`` (mV)
     - 32 / 32
     - 1.24 / 1.11
     - 1.24 / 1.11
     - 1.24 / 1.11
     - sign-off ir
   * - total power, workload run (mW)
     -
     - 129.9, estimate
     - 129.9, estimate
     - 129.9, estimate
     - sign-off power
   * - scan chain lengths, chains 0 to 5, 6 and 7
     -
     - 1,144 each, 1,142, 184
     - unchanged
     - chain 0 1,148, others unchanged
     - layout flow
   * - DRC markers, LVS, router violations
     - clean
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - sign-off drc, lvs, routing

The ECO script times the transitions of revision A's layout before it changes anything, and
revision B's at its end. Sign-off's electrical check finds no pin of revision B over 1.0 ns
at any corner.
