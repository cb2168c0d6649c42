==============================
Nacrite-SRG integration notes
==============================

``srg`` is delivered as one hard macro in sky130hd, in two revisions. Revision A is for
the current grade and revision B, a timing ECO of the same layout, for the
extended-temperature stepping. Both have the same outline, pins, power pins and clock
tree, so the chip can take either without a change to its floorplan. The ports and their
behavior are in the interface description.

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

The north and east edges carry no signal pins. In the placed design of commit 238bb65 the
input stream's pins spread over x = 20 to 1,350 um, while the output stream's pins gather
at x = 1,410 to 1,483 um, next to the egress. The exact positions are in the pin order
file that comes with each revision, and they are the same in both.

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

Clocks
======

The insertion delay of ``clk`` from its pin to every flip-flop and to all 16 macro clock
pins is at most 3.5 ns at ss, 1.60 V, 100 C, which is where the chip's core tree is
balanced. The block's own tree targets 3.2 ns. The Liberty views carry the real figure,
and the chip should balance to it. ``pclk`` has a small tree of its own in the
south-west corner. In shift mode both clock pins take the 25 MHz shift clock.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. The cells' ``VPWR`` and ``VGND`` and the
SRAM macros' ``vccd1`` and ``vssd1`` are tied to those nets inside. The power pins are the
block's met5 horizontal straps, 1.6 um wide, which run across the whole die from the west
edge to the east edge. ``VSS`` and ``VDD`` alternate every 13.6 um, so each net repeats
every 27.2 um. The first strap (``VSS``) is centered 24.48 um above the die's bottom edge
and the last (``VSS``) at 1,710.88 um, 63 ``VSS`` and 62 ``VDD`` straps in all. The chip
places the block so that these straps fall on its own met5 straps, which then continue
straight across it. Signals and clocks use met1 to met4, and the abstract blocks those
layers over the whole outline.

Static IR drop within the block must stay under 2% per rail at ss, 1.60 V, which is 32 mV
on ``VDD`` and 32 mV on ``VSS``, with 8 mW (5.0 mA) per macro and the cells at the
activity of the sustained workload. Sign-off analyzes it at ``ss_100C_1v60``. That is this
block's share. The drop in the chip's grid up to the straps adds to it, and the chip must
keep its own part within what remains of the chip-level budget.

Deliverables
============

Each revision is delivered as the following set, from the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - full layout, macros merged
   * - abstract LEF
     - outline, pins, met5 power straps, obstructions on met1 to met4
   * - Liberty, ss and ff
     - timing models at ss, 1.60 V, 100 C and ff, 1.95 V, -40 C, with the clock insertion
   * - netlist
     - routed Verilog netlist with the macros as instances
   * - SPEF
     - parasitics of the routed layout
   * - SDC
     - functional and shift mode constraints, as used for sign-off
   * - pin order
     - the pin positions written by the layout flow
   * - ECO note (revision B)
     - counts of the instances that the ECO added, resized and moved

Both sets are to come from one ``make handoff`` run on a clean checkout. It will run
synthesis and the layout flow of revision A to its routed database, apply the revision-B
ECO to a copy of that database, extract both, write the abstract and timing views and
merge the GDS, into ``build/handoff/srg`` and ``build/handoff/srg_revb``. ``make signoff``
will run the same build and then the sign-off checks of both revisions. The committed
flow reaches global placement so far, and neither rule is in place yet.

Measured figures
================

The figures below come from the layout flow and sign-off. The committed flow reaches
global placement, so the placed figures are from commit 238bb65 and the rest are still to
be measured.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - limit
     - revision A
     - revision B
   * - die W x H (um)
     - 1.6:1
     - 2,760.92 x 1,724.48 (1.601:1)
     - same as A
   * - core W x H (um)
     -
     - 2,740.68 x 1,702.72
     - same as A
   * - utilization at floorplan, after placement
     - 45%
     - 45.1%, 45.7%
     - same as A
   * - setup worst slack at ss after placement, no clock tree (ns)
     - 0
     - +1.59
     -
   * - ``clk`` insertion, max at ss (ns)
     - 3.5
     - to be measured
     - same as A
   * - ``clk`` insertion, min at ss (ns)
     -
     - to be measured
     - same as A
   * - setup WNS at ss (ns)
     - 0
     - to be measured
     - to be measured
   * - hold WNS at ff (ns)
     - 0
     - to be measured
     - to be measured
   * - IR drop, ``VDD`` / ``VSS`` (mV)
     - 32 / 32
     - to be measured
     - to be measured
   * - total power at ss, workload (mW)
     -
     - to be measured
     - to be measured
   * - scan chain lengths, chains 0 to 5, 6 and 7
     -
     - 1,144 each, 1,142, 180
     - same as A
