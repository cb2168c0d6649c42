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

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 26 20 10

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
     - ``workload`` on the routed netlist with the kit's SRAM model, placed timing of
       macro to read register
     - fixed, run pending
   * - R2
     - Descending keys. The first next-run record leaves while a smaller one enters, which
       ranks against the stale ``run`` and turns every later record into a run of one.
     - serious
     - ``run`` flips in the root step that emits, and that step ranks against it
     - ``keys`` (descending, sawtooth) against the model's TLAST positions
     - fixed, run pending
   * - R3
     - After a flush only the SRAM was cleared. The next stream met empty-high children in
       the flop levels and left in arrival order. An early clear also lost a level-9 write.
     - serious
     - clear every level, order bit and forward register, after the last flush op
     - ``sizes`` (back-to-back streams, the second longer than the heap)
     - fixed, run pending
   * - R4
     - Two ops on one path. Op n reads an order bit that op n-1 changes in the same cycle
       and takes the larger child.
     - serious
     - lookahead two cycles early with a bypass of op n-1's update
     - ``keys`` (consecutive ops down one path, alternating child order), placed timing
       of compare to address
     - fixed, run pending
   * - R5
     - An injected word read through the forward skipped the parity check and was then
       overwritten with good parity.
     - minor
     - check parity after the forward, forward register carries parity
     - ``parity`` at every SRAM level, including a read through the forward
     - fixed, run pending
   * - R6
     - Flush records went through the tagger and some became empty-low, so only every
       second flush op emitted.
     - moderate
     - flush records skip the tagger
     - ``sizes`` (flush after runs of each tag)
     - fixed, run pending
   * - R7
     - Injection request and level crossed on separate synchronizers and could inject at
       the wrong level. A core reset re-armed a stale request.
     - moderate
     - toggle handshake from a held register, core reset drops the request
     - ``parity``, ``resets``, sign-off crossing check
     - fixed, run pending
   * - R8
     - Half-cycle address path with the inverted macro clock came to 5.3 to 5.7 ns against
       5.2 ns.
     - moderate
     - full-cycle paths, order bits beside the macros they address
     - placed timing at ss, macro address pins
     - fixed, run pending
   * - R9
     - The macros' 0.04 ns slew limit on address and mask pins is below what any kit
       buffer gives at ss, on all 132 pins.
     - moderate
     - buffer at each macro input, 0.2 ns in the SDC with a stated reason, ``wmask0``
       tied
     - sign-off electrical check on the routed layout
     - fixed, run pending
   * - R10
     - Level-4 read as a 16:1 mux tree took 4.8 ns, and with the compare 11.5 ns against
       11.8 ns.
     - moderate
     - one-hot positions, read one cycle ahead into a read register
     - placed timing at ss with scan flip-flops
     - fixed, run pending
   * - R11
     - The outline came from the requirements' cell estimate, and ``FLOP_LEVELS = 5``
       would add two macros with no place.
     - minor
     - size the outline from the first netlist with scan and taps, redo the floorplan at 5
     - utilization check at the floorplan
     - fixed, run pending
   * - C1
     - Macro read data drops after the rising edge at which the read register takes it.
       A register clocked late against its macro captures unknown data, and timing cannot
       see it.
     - serious
     - read registers clocked no later than their macro's clock pin, and a project
       script checks the margin on the clocked layout at every corner and revision
     - the read-data script after the clock tree, after routing and after the ECO
     - open, script after the clock tree
   * - C2
     - Clearing the parity status could erase an error that had not been reported yet.
     - moderate
     - the error count crosses with level and address, ``ERR`` is set in ``pclk`` on a
       count change, and set wins over clear
     - ``parity`` with a W1C racing a second error
     - fixed, run pending
   * - C3
     - A core reset cancelled or replayed a pending injection depending on the toggle
       history.
     - moderate
     - after reset the core copies the synchronized request toggle for 4 cycles without
       arming
     - ``resets`` with a request pending at each toggle value
     - fixed, run pending
   * - C4
     - IR drop was to be checked at 1.80 V while every target holds at 1.60 V.
     - moderate
     - analyze at ss, 1.60 V, with 5.0 mA per macro against 32 mV per rail
     - sign-off IR check at the slow corner
     - fixed, run pending

Bench runs
==========

The runs named above are the planned runs of the top-level testbench, each selected with
``+test=NAME``. This table is the one place that names them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``workload``
     - sustained random records without backpressure, measured throughput
   * - ``stalls``
     - random backpressure on both streams
   * - ``sizes``
     - short, exact-size and long streams, back to back
   * - ``keys``
     - descending, sawtooth and equal keys, ops that share a path
   * - ``parity``
     - injection at every SRAM level, W1C against a new error, interrupt
   * - ``apb``
     - every register, error responses, accesses right after each reset
   * - ``resets``
     - each reset alone and both together in mid-traffic, pending injections
   * - ``reset_sweep``
     - resets at their minimum length in each cycle of a transfer between clocks
   * - ``latency``
     - handshake to ``m_axis_tvalid`` of the released record
