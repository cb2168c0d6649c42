Hand-off views
==============

The routed srg block is handed to chip integration in two revisions, each as the views below. ``make handoff``
writes revision A's views from its final layout into ``build/handoff/srg``. ``make revb-handoff`` writes revision
B's from the ECO's layout (``build/revb``) into ``build/handoff/srg_revb``, together with its constraints and the
ECO's note. Each target checks its views and copies this file beside them as ``README.rst``.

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
   * - ``srg_ss_100C_1v60.lib``, ``srg_ff_n40C_1v95.lib``, ``srg_tt_025C_1v80.lib``
     - timing models of the functional mode, each with one cell ``srg``
   * - ``srg.v``
     - routed netlist with the SRAMs as instances, without supply connections and without tap, fill and decap
       cells
   * - ``srg_<corner>.spef``
     - parasitics of the revision's DEF from the kit's extraction rules, maximum at ss, nominal at tt and minimum
       at ff
   * - ``srg_func.sdc``, ``srg_shift.sdc``
     - constraints of the functional and scan shift modes, as sign-off reads them
   * - ``srg_common.sdc``
     - constraints that both modes share
   * - ``srg_pins.txt``
     - every signal pin with its edge, layer and centre, in order along each edge
   * - ``srg_revb.sdc``
     - revision B only. The 60 ps hold uncertainty and the 1.0 ns signal transition limit
   * - ``eco_note.txt``
     - revision B only. The instances that the ECO added, resized and moved, counted against revision A's and
       listed with their cells

Both mode files end with ``source constraints/srg_common.sdc``, a path from the project root, and
``srg_common.sdc`` sources ``sdc.tcl`` of the sign-off command's install (``SIGNOFF_HOME``) for
``at_mean_arrival``. Revision B is timed with ``srg_revb.sdc`` read after the mode file, as its sign-off reads
them.

The two sets have the same outline, pins, pin order, power straps and clock tree, so one floorplan of the chip
takes either. Revision B adds 4 buffers and resizes 28 buffers and inverters, 3 of which moved, and routes the
nets around them again.

Timing models
-------------

Each model is written in a session that holds only its own corner, since with several corners loaded every model
gets the slow corner's clock-to-output. The session reads the revision's DEF and that corner's SPEF, propagates the
clocks through the routed tree and reads the functional constraints without the ``set_driving_cell`` line. A
driving cell on the clock port would otherwise be counted into every arc, and the chip applies its own.

A model gives setup and hold at each clocked input, the clock-to-output delay of each clocked output, the
minimum and maximum clock tree path at ``clk`` and ``pclk``, pin capacitances and limits. The delays carry none
of the block's derates, and its clock uncertainty appears only in the minimum period, so the chip applies its own.

Note the following when the chip is timed with these models:

- The SRAMs have a typical view only, which stands in at every corner, so the models' paths through the SRAMs
  are estimates at ss and ff.
- The writer leaves out path exceptions with ``-to`` or ``-through``. At the ports this affects only the resets,
  which get a plain setup check against their own clock in place of the block's bound without clock latency.
- Bits 63 to 60 of both streams are reserved, and ``pwdata[31:5]`` is never read, so these pins have no arcs.
- Only the functional mode has a model. Scan shift can be timed with the netlist, the SPEF and ``srg_shift.sdc``.
- Revision B's models are written from the functional constraints with ``srg_revb.sdc`` read last, so their pin
  transition limits are 1.0 ns or less wherever the block's own limit binds.

Checks
------

``make handoff`` and ``make revb-handoff`` fail on any view that is missing or fails one of these checks against
the revision's own layout:

- The abstract has the die's size and every pin of the DEF with the same direction and shapes, obstructions on
  met1 to met4 and none on met5.
- Every model reads in OpenSTA, has every signal pin of the layout as a port, and has the arcs of the stream
  ports against ``clk`` and of the APB ports against ``pclk``, as well as the clock tree paths.
- On one instance of the models, every clock-to-output delay is longest at ss and shortest at ff.
- The netlist links with the kit's cells and SRAMs, and each SPEF reads onto it without a warning.
