===========================
Nacrite-SRG specification
===========================

Nacrite-SRG turns a stream of key and row-ID records into sorted runs by replacement
selection. It holds 1,023 records in a pipelined binary min-heap of ten levels (0 to 9).
Levels 0 to 5 are held in flip-flops and levels 6 to 9 in eight sky130 SRAM macros. Each
accepted record replaces the minimum that leaves the root and sifts down one level per
core cycle. A new record is issued every second cycle, so the engine sustains one record
every two cycles of the 78.125 MHz core clock, 39.06 M records/s. The block is flat, in
sky130hd, and goes to chip integration as one hard macro named ``srg``.

What is seen at the ports and registers, and every rule that a testbench checks there, is
given in the interface description. Pins, budgets and hand-off views for the chip are in
the integration notes. This document explains how the block works and derives its sizes.

Records and ordering
====================

A node is 62 bits wide. The input record maps onto it as follows. On output the key and
row ID go back to the same stream bits, and ``tdata[63:60]`` is driven 0 (revision C puts
the run index there, see section Revision C).

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - node bits
     - field
     - stream bits
     - meaning
   * - ``[61]``
     - ``valid``
     - none
     - 1 for a record, 0 for an empty node
   * - ``[60]``
     - ``tag``
     - none
     - run tag of a record, or which empty node this is
   * - ``[59:28]``
     - ``key``
     - ``tdata[31:0]``
     - sort key, unsigned
   * - ``[27:0]``
     - ``row_id``
     - ``tdata[59:32]``
     - carried along, never compared

Nodes compare on a two-bit class and then on the key. The class depends on the ``run``
register, which holds the tag of the last record out.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - class
     - node
     - meaning
   * - 0
     - ``valid = 0``, ``tag = 0``
     - empty-low, sorts before every record (all 62 bits zero)
   * - 1
     - ``valid = 1``, ``tag == run``
     - record of the current run
   * - 2
     - ``valid = 1``, ``tag != run``
     - record of the next run
   * - 3
     - ``valid = 0``, ``tag = 1``
     - empty-high, sorts after every record (key and row ID zero)

``less(a, b, run)`` is the 34-bit unsigned comparison of ``{class(a, run), a.key}``
against ``{class(b, run), b.key}``. Because the row ID is never compared, two records of
equal class and key may leave in either order.

Replacement selection
=====================

Tagging
-------

Every op replaces the root. The incoming record is tagged in the cycle before its slot,
while the root is stable. It takes the tag of the root that it replaces, inverted when its
key is below that root's key, so a record that can no longer join the current run is
marked for the next one. While the root is empty-low (during fill) the record takes the
``run`` register instead. Flush records skip the tagger and enter as empty-high.

Run flip
--------

Only two tags are ever in the heap. ``run`` takes the tag of the leaving root in the
level-0 step that emits it, and that step already ranks against the new value
(``run_eff``). This matters when the first record of a new run leaves while a record
below its key enters. The incoming record carries the old run's tag, which is now the
next run, so it must rank as class 2 in that same step. Every other record in the heap or
in flight at that moment is of the new run, so the flip never reorders two stored records
or an order bit. The levels below the root compare with the registered ``run``.

Fill, flush and clear
---------------------

After the clear, all 1,023 nodes are empty-low. Each op removes the root, so during fill
the leaving root is empty-low and is dropped, and after 1,023 inputs the heap holds only
records. From the 1,024th input on, every op emits one record. A stream shorter than the
heap works the same way and emits nothing until the flush.

The input record with TLAST ends the stream. The sequencer then issues 1,023 flush ops,
each an empty-high record, which push every stored record out in order. When the last
flush op has left level 9, the heap is cleared back to empty-low and the next stream
starts with a fill. The clear also zeroes every order bit and invalidates the forward
registers, so no state of one stream reaches the next.

A record leaves with TLAST when the new root (the next record out) is empty-high or of the
other tag. The new root is known in the same step, so the root marks TLAST as it emits.

Example
-------

The example uses a heap of three records (levels 0 and 1) to keep it short. The engine
behaves the same way at 1,023. Keys arrive as 5, 3, 8, 1, 9, 2 and 7, and 7 carries
TLAST. Tag 0 is the first run.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 16 42

   * - op
     - leaving root
     - incoming
     - out
     - note
   * - 1 to 3
     - empty-low
     - 5, 3, 8
     - none
     - fill, each takes ``run`` = 0
   * - 4
     - 3 (tag 0)
     - 1
     - 3
     - 1 < 3, so 1 is tagged 1 (next run)
   * - 5
     - 5
     - 9
     - 5
     - 9 stays in run 0
   * - 6
     - 8
     - 2
     - 8
     - tagged 1
   * - 7
     - 9
     - 7 (TLAST)
     - 9, TLAST
     - 7 < 9, so 7 is tagged 1. The new root 1 has tag 1, so 9 ends the run
   * - 8
     - 1 (tag 1)
     - flush
     - 1
     - ``run`` flips to 1 in this step
   * - 9
     - 2
     - flush
     - 2
     -
   * - 10
     - 7
     - flush
     - 7, TLAST
     - new root is empty-high

The output is the run 3, 5, 8, 9 followed by the run 1, 2, 7. The first run is longer
than the heap, which is what replacement selection gives. On random keys runs average
about twice the heap size.

The heap pipeline
=================

Ops and slots
-------------

A ``phase`` bit is 0 in the first cycle after core reset and toggles every cycle. Cycles
with ``phase = 1`` are slots. Each slot carries at most one op (an input record or a flush
record), or a bubble. Op n issued in slot t does its level-L step in cycle t + L, so op n+1
follows two cycles behind it at every level. Module L derives its step cycles, those of
the parity of t + L, from ``phase`` and its own level number (``phase ^ L[0]``). The
registers that take the op from the level above load in the other cycles.

The step
--------

A level-L step at position i works on three records: the sifting record R and the
sibling s of position i, both registered at the end of the step above, and the smaller
child c of position i. The order bit of the children's pair picks c, and ``other`` is the
child not picked. Three comparisons run in parallel.

* ``stop = !less(c, R)``. R wins ties and stays.
* ``w = stop ? R : c`` is written at position i.
* The order bit of i's pair becomes ``pos[0] ? less(w, s) : !less(w, s)``. We compute
  ``less(R, s)`` and ``less(c, s)`` in parallel and select, so the bit costs no extra
  comparison depth.

The bit names w as the smaller child only when w is strictly less than s. When the two
tie, the bit points at s, the child that the step did not write. This is a rule, not a
free choice. It decides where equal records and empty nodes settle during fill, and
with that the addresses that parity errors report, which the testbench's planted heaps
rely on.

An active step writes w, updates the order bit and passes ``{R, other}`` down with
``act = act & !stop``. An inactive step writes nothing and passes ``act = 0``. ``opv``
marks an issued op and stays set all the way down, so reads and parity checks happen for
every issued op, active or not. The leaf step at level 9 has empty-high children tied at
its inputs, so it always stops, writes R and updates its pair's bit. The root step at
level 0 has no order bit and no sibling, emits the leaving root when it is valid, and
ranks against ``run_eff`` as described above.

``ORD[L][p] = 1`` means that node 2p+1 of level L is smaller than node 2p. There are 511
order bits (levels 1 to 9), all cleared to 0. A step's new bit goes first into a holding
register and reaches the array at the end of the next cycle, which keeps the late compare
result off the array's write decode. The lookahead that needs the new bit in the step's
own cycle takes it through the bypass below, and the next lookup of that pair comes two
cycles later, when the array already holds it.

Lookahead of the position
-------------------------

Because the path follows the order bits, op n's position at level L is known two cycles
before its level-L step. Module L computes it in cycle t + L - 2 as
``pos_n(L) = {pos_n(L-1), ORD[L][pos_n(L-1)]}``. In that same cycle op n-1 does its level-L
step and may change that very bit, so the lookahead takes op n-1's new bit instead when op
n-1 is active at level L and its pair index (``pos_{n-1}(L) >> 1``) equals
``pos_n(L-1)``. Without this bypass, two ops that share a path pick the larger child and
break heap order. The result is ``pos_d`` (combinational) and ``pos_q`` (registered, held
for two cycles). Positions are binary at every module boundary.

Reads one cycle ahead, and the one forward
------------------------------------------

Module L reads both children of ``pos_n(L-1)`` (level-L nodes 2p and 2p+1) in cycle
t + L - 2 into its read register, so op n's level-(L-1) step in cycle t + L - 1 starts
from flip-flops and has the whole cycle. That read misses exactly one write, the winner
of op n-1's level-L step at the end of that same cycle. Whether it does is known in that
cycle, so the level decides the forward then. When op n-1's step is active and its pair
(``pos_{n-1}(L) >> 1``) equals ``pos_n(L-1)``, the level sets a left or right hit flag
(``hit_l_q``, ``hit_r_q``) as it loads the winner register. In cycle t + L - 1 the forward
mux replaces the flagged child with the winner register, and no position compare stands
between the read register and the step. The flags are cleared by reset and by the clear.
This is the only data forward in the design, and flip-flop and SRAM levels use the same
structure.

Schedule
--------

The table shows ops n, n+1 and n+2 (slots t, t+2 and t+4) across the first five levels.
"look" is the position lookahead, "read" the child read into the read register, "fwd" the
forward and parity check that feed the step one level up, and "step" the level step.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 18 22 14

   * - cycle
     - level 0
     - level 1
     - level 2
     - level 3
     - level 4
   * - t-1
     - tag n
     - look, read n
     -
     -
     -
   * - t
     - step n
     - fwd n
     - look, read n
     -
     -
   * - t+1
     - tag n+1
     - step n, look and read n+1
     - fwd n
     - look, read n
     -
   * - t+2
     - step n+1
     - fwd n+1
     - step n, look and read n+1
     - fwd n
     - look, read n
   * - t+3
     - tag n+2
     - step n+1, look and read n+2
     - fwd n+1
     - step n, look and read n+1
     - fwd n
   * - t+4
     - step n+2
     - fwd n+2
     - step n+1, look and read n+2
     - fwd n+1
     - step n, look and read n+1

The pattern continues to level 9, where op n's step is in cycle t + 9. An SRAM level needs
its read address one cycle before the read, so module L-1's ``pos_d`` for op n drives
level L's macro addresses in cycle t + L - 3.

SRAM levels
===========

Macros and ports
----------------

Each of levels 6 to 9 is a pair of 1RW+1R macros at the same address, both clocked by
``clk`` on both ports. Macro A (``u_mem_a``) holds ``node[61:31]`` in bits 30 to 0, and
macro B (``u_mem_b``) holds ``node[30:0]``. Bit 31 of each word is even parity over the
other 31 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - level
     - nodes
     - macros
     - words used
   * - 6
     - 64
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 0 to 63
   * - 7
     - 128
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 0 to 127
   * - 8
     - 256
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 0 to 255
   * - 9
     - 512
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0 to 511

In the level's read cycles both ports read, port 0 the left child and port 1 the right,
whether or not an op is in flight. In its step cycles port 1 is deselected, and port 0
writes when the step is active and is deselected (``csb0 = 1``) when it is not. During the
clear port 0 writes every address below the level's size and port 1 is deselected.
``wmask0`` is tied to 1111.

``FLOP_LEVELS`` moves only level 5. Levels 1 to 4 are always flip-flops and levels 6 to 9
always SRAM, so it must be 5 or 6. At 5, level 5 becomes a fifth SRAM level with two more
256x32 macros, using words 0 to 31.

Read and write edges
--------------------

The macros register their pins at the rising edge, give read data after the following
falling edge, and write at that falling edge. A level's reads are latched at rising edges
of one parity and its writes at the other, so the two never meet on a port. The table
shows level L for op n.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 32 26

   * - cycle
     - port 0 pins
     - port 1 pins
     - macro, at the edge that starts the cycle
     - read register
   * - t+L-3
     - read 2p (op n)
     - read 2p+1 (op n)
     - latches op n-2's write, writes it at the falling edge
     - op n-1's children
   * - t+L-2
     - write of op n-1
     - idle
     - latches op n's reads, data after the falling edge
     - captures op n's children at the end
   * - t+L-1
     - read (op n+1)
     - read (op n+1)
     - latches op n-1's write, writes it at the falling edge
     - op n's children, forward of op n-1's winner, parity check
   * - t+L
     - write of op n
     - idle
     - latches op n+1's reads
     - captures op n+1's children at the end

The write pins carry ``pos_q`` as address and w with its parity bits as data. In the
other cycles port 0 carries the left-child read address from module L-1's ``pos_d``.

Read data window
----------------

Read data is valid from the falling edge plus the macro's access time (0.34 to 0.48 ns in
the typical view, 0.58 ns as we budget it at ss) until the next rising edge. The read
register captures it at that rising edge, which leaves about 3.9 ns of slack against its
budget and no designed hold margin at all. The macro's simulation model drives its outputs
unknown one time unit after the rising edge, and its Liberty has no arc for the data drop,
so static timing sees only the setup side. We close the hold side with a rule of our own.

For every read register bit, at each corner and for both revisions::

    t_drop + d_min  >  s + ocv + t_hold + u_hold

* ``t_drop`` is the earliest time after the macro's rising clock edge at which its read
  data may change. It is zero, because the kit's Liberty has only falling-edge arcs to
  ``dout``. The check takes the smallest rising-edge arc instead where a model has one.
* ``d_min`` is the minimum delay from the macro's data pin to the register's D pin.
* ``s`` is the capture skew, the clock arrival at the read register minus the arrival at
  the macro clock pin of that port (``clk0`` for port 0 data, ``clk1`` for port 1),
  positive when the register is late.
* ``ocv`` is the 5% derate on both clock paths after their common point and on the data
  path.
* ``t_hold`` is the register's hold time and ``u_hold`` the hold uncertainty (40 ps, 60 ps
  in revision B).

The read registers must be clocked no later than their macro's clock pin (``s <= 0``), and
no more than 0.2 ns earlier, so that the setup side keeps its margin. Their place does not
give this. Placement puts them with their level's step logic on the inner side of the
pair, not at the macro edge, and in the layout of commit 97ae5c6 some of them sit more than
1 mm (Manhattan) from their port's data pins. The clock tree holds the race instead. Each
port's read registers hang below a clock buffer of their own, and the macro clock pin
behind another, and the flow chooses the two cells so that the registers see the edge
first (see Clock tree below).

``scripts/check_read_race.tcl`` checks the condition and the skew window for every read
register bit at ss, tt and ff on the routed layout with its extracted parasitics, and fails
on any bit that misses either. ``make checks`` runs it on revision A's layout with 40 ps of
hold uncertainty, and ``make revb-checks`` on revision B's with 60 ps. It passes on both,
and the worst bit is the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A, commit 97ae5c6
     - revision B, commit 77eba69
   * - worst margin, 40 ps
     - +0.063 ns at ff, bit 4 of level 7's macro B, port 0
     - not run
   * - worst margin, 60 ps
     - +0.043 ns at ff (``u_hold`` enters the margin directly)
     - +0.044 ns at ff
   * - read registers against their macro clock pin, 16 ports, three corners
     - -0.176 to -0.011 ns
     - -0.174 to -0.011 ns
   * - read register bits checked
     - 512
     - 512

Parity and injection
--------------------

Parity is checked on every read that belongs to an issued op, on both children and both
halves, after the forward mux. The winner register carries the parity bits exactly as
written, so an injected error is seen even when the next op reads the word through the
forward. Each level reports at most one error per cycle, with the address of the first bad
child (left first). The report (``par_err``, ``par_addr``) is registered, so it appears
one cycle after the check, and the register block registers it once more before it
counts. What the registers show is in the interface description.

An injection arms one SRAM level. Its next op write (never a clear write) inverts macro
A's parity bit, and the level then drops the arm.

SRAM input pins
---------------

The macros' Liberty sets a 0.04 ns transition limit on the address and mask pins, which no
kit cell meets at ss. The flow's copy of that Liberty holds those pins to 0.2 ns instead,
and every macro input but the clocks must stay under 0.2 ns at ss. The sign-off
configuration lists the address and mask pins with that reason.

The macro wrappers put a ``buf_2`` on every macro input but the clocks and the tied
``wmask0``, 412 in all. These stand for the function (one driver for each pin), not for the
layout. The layout flow removes them with the rest of synthesis's buffers, 38 at the
floorplan and the other 374 at global placement, so none of them reaches the routed
layout. After the clock tree the hook ``flow/cts.tcl`` gives each driven input a buffer of
its own beside the pin. It keeps a buffer that repair left when that buffer drives only
this pin from within 40 um, and otherwise inserts a ``buf_2`` 4 um outside the macro edge.
Both kinds are marked dont_touch. In the layout of
commit 97ae5c6 the 8 macros have 444 inputs besides the clocks:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - input pins, commit 97ae5c6
     - count
   * - with a ``buf_2`` inserted by the clock tree hook
     - 357
   * - with a buffer from repair, kept
     - 35
   * - tied to a constant (``wmask0``, ``addr1[0]``, unused address bits of levels 6 and 7)
     - 52

``scripts/check_sram_slew.tcl`` measures all 444 at ss on the routed layout, and the worst
is 0.162 ns (``addr1[5]`` of level 8's macro A) against 0.2 ns.

We also tried to keep the wrappers' own buffers, marked dont_touch before the floorplan.
Repair could then neither move nor resize them, the placer left many far from their pins,
and the worst input rose to 0.334 ns (``runs/pin_buffers_dont_touch.rst``). That change
was dropped.

Flip-flop levels
================

Levels 0 to 5 hold 63 nodes, 3,906 flip-flops. Each node is written at the end of its own
level's step. Positions inside a flop level also have one-hot copies, so a child read is
one AND-OR level instead of a mux tree. Level 4's read over level 5 (16 pairs of 62 bits)
is the widest. Each node register has its own ``srg_clock_gate`` (a wrapper on
``sky130_fd_sc_hd__sdlclkp_1``), enabled by its write decode or by the clear, and opened
by ``test_mode``. The clock tree hook swaps every gate for ``sdlclkp_4``, which drives the
62 flip-flops of its node without more buffers. The read registers, forward and step logic
are the same as in the SRAM levels, and a flop level reports no parity. The root register
of level 0 has a plain enable instead of a clock gate. It is reset, and the clear loads it
with empty-low.

Sequencer
=========

``srg_sequencer`` has four states.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - state
     - what the slots carry
     - leaves when
   * - CLEAR
     - nothing. Every SRAM word is written empty-low with good parity through port 0 at
       ``clr_addr`` 0 to 511 (a level writes only addresses below its size), every flop
       node is loaded with empty-low, every order bit with 0, pending order-bit updates
       and forward hit flags are dropped and the root is empty-low
     - 512 cycles have passed
   * - RUN
     - the head record of the ingress buffer, when present and credit allows
     - the record with TLAST is issued
   * - FLUSH
     - 1,023 empty-high ops, one per slot, each under credit
     - the last flush op is issued
   * - DRAIN
     - nothing
     - 10 cycles have passed, from the last flush slot s to s + 9, the cycle of that op's
       level-9 step

Core reset enters CLEAR in the first cycle after the reset, so ``clr`` is 1 for exactly 512
cycles. After a flush CLEAR starts at s + 10. ``s_axis_tready`` rises at the end of the
first RUN cycle. A new stream is taken only in RUN, so the first handshake of the next
stream comes at least 2,571 cycles after the TLAST handshake. That is the take cycle of
the TLAST record, 2,046 cycles of flush (1,023 ops, one every two cycles), 10 of drain,
512 of clear, the first RUN cycle and the handshake cycle.

The heap itself never stalls. The credit counter guards the egress FIFO instead. It
starts at 4 (the FIFO depth), drops by one for every issued op, and gains one at each slot
whose op emitted nothing and at each ``m_axis`` handshake. An op is issued only with credit
above zero, so every op in flight has a FIFO entry waiting for its emission.
``m_axis_tready`` held low therefore stops input at ``s_axis_tready`` and nowhere else.

Ingress, egress and latency
===========================

``srg_ingress`` holds a two-entry skid buffer behind ``s_axis``, whose ``s_axis_tready``
comes from a flip-flop. In the cycle before a slot (``phase = 0``) the sequencer's take or
flush command loads the issue register, with the head record tagged against the root or
with empty-high. ``srg_egress`` is a four-entry FIFO of records with their TLAST bit, and
its head drives ``m_axis`` from flip-flops.

The interface description allows at most five cycles from an ``s_axis`` handshake to
``m_axis_tvalid`` of the record that it releases, without backpressure. We count it as
follows, from the handshake edge E.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - event
   * - E
     - record enters the skid buffer
   * - E + 1 or E + 2
     - end of the take cycle (the first cycle with ``phase = 0`` after E), which loads the
       issue register
   * - E + 3
     - end of the take cycle when a record ahead of it takes the first one. That can only
       happen when E ends a slot cycle, because a record already waiting in a take cycle
       is taken in it, and the buffer accepts no third record
   * - take + 1
     - end of the slot. The root step writes the leaving root and its TLAST into the FIFO,
       and the FIFO head register raises ``m_axis_tvalid`` from this edge

The worst case is E + 4, which keeps one cycle in hand against the limit of five. The
record that leaves is the root that the new record replaces, so the rule applies once the
heap is full, from the 1,024th record of a stream on. Credit never runs out without
backpressure, because each op holds its credit for about three cycles and there are four.

Clocks, resets and test
=======================

``clk`` (12.8 ns) clocks the whole heap, the macros, the sequencer, the streams and the
core half of ``srg_apb_regs``. ``pclk`` (20 ns) clocks the APB registers. The two are
asynchronous. There are no negative-edge flip-flops.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
``srg_reset_sync`` (two flip-flops) in their own domains, ``u_rst_sync_core`` and
``u_rst_sync_apb``. ``rst_n`` has a second synchronizer in ``pclk``,
``u_rst_sync_core_pclk``, whose reset clears the two flip-flops that bring the core's start
state to the APB side (section Crossings). The effect of each reset alone, the minimum lengths and their reasons
are part of the interface description. The SRAM contents are not reset. The clear that
follows every core reset writes them.

Full scan uses eight chains. The RTL carries the ports (``test_mode``, ``scan_en``,
``scan_in[7:0]``, ``scan_out[7:0]``) with ``scan_out`` tied low. The flow swaps every
flip-flop for its scan twin after the floorplan and stitches the chains by location after
global placement (``flow/scan_stitch.tcl``). The ``clk`` flip-flops are cut into seven
bands of equal count from south to north, chains 0 to 6, each threaded through 40 um
columns from west to east. Chain 7 holds the ``pclk`` flip-flops. No chain ends on the
first stage of a synchronizer, whose output would then reach a port. ``scan_en`` reaches
the flip-flops through a tree of its own, at most 16 loads on a net. Each scan input
gets a buffer beside its pin, since the RTL reads none and sign-off wants one at every
port. The layout of release 1.9 has 1,144 flip-flops on each of chains 0 to 5, 1,142 on
chain 6 and 184 on chain 7.

With ``test_mode = 1`` every clock gate is open and the three reset synchronizers are bypassed,
so the reset pins reach the flip-flops directly. In shift mode both clock ports carry the
40 ns shift clock and ``scan_en`` is a timed input.

Crossings
=========

No multi-bit value crosses between the clocks unqualified. Every crossing is a toggle
handshake or a two-flop synchronizer (``srg_sync``), and the SDC bounds each crossing path
by one period of the destination clock, so the data settles before the toggle that
qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - what
     - direction
     - how
   * - counters, parity count, level and address, state, ``fresh``
     - clk to pclk
     - holding register with a request toggle, acknowledged by a toggle back
   * - injection level, and the enable flag beside it
     - pclk to clk
     - held register with a request toggle, acknowledged by a toggle back
   * - the core's start state (bit 2 of ``start_count``)
     - clk to pclk
     - ``srg_sync`` (``u_apb_regs.u_core_ready_sync``), cleared by ``rst_n`` through
       ``u_rst_sync_core_pclk``
   * - ``rst_n``, ``presetn`` release
     - into own domain
     - ``srg_reset_sync``; ``rst_n`` also into ``pclk``

Snapshot
--------

The core loads its holding register whenever the synchronized acknowledge equals its
request toggle, and then toggles the request. The holding register and the request toggle
change only through that load. For 4 cycles after a core reset the core loads nothing.
The request toggle resets to 0 with ``rst_n``, and the holding register has no reset and
does not load while the core is in reset. The pclk side loads its shadow when the
synchronized request differs from its acknowledge toggle, and sets the acknowledge equal
to the request in the same edge. ``fresh`` marks the first snapshot after a core reset.

The event pulses (records in and out, run ends) and the levels' parity reports are
registered once more in the core before they count. One round trip of the handshake takes
at most 4 ``pclk`` plus 4 ``clk`` cycles, so a counted event reaches the shadow within two
round trips. The interface description gives the resulting bounds.

The parity sticky bit ``ERR`` is set one ``pclk`` edge after a load whose error count
differs from the previous shadow's, except on the first load after ``presetn`` and on a
snapshot with ``fresh = 1``. Only pclk registers feed that compare, so the held word
reaches nothing but the shadow. This is why clearing the status cannot erase an unreported
error. The count itself crosses, not an error pulse, and a clear in the edge that sets the
bit loses to it. No op reads a macro during the 512-cycle clear, so no error can arise
between a core reset and its fresh snapshot.

A core reset asserted just at the ``clk`` edge where the core loads the holding register,
while the request toggle is 1, can leave part of the word loaded. The reset also returns
the toggle to 0, which the pclk side takes as a new request, so it may load that mixed
word. The toggle scheme cannot exclude this and simulation cannot show it. The interface
description states it as a limitation.

Injection request
-----------------

An accepted APB request loads the level into the held register, sets the pclk flag
``inject_enable`` and toggles the pclk request. The core detects the synchronized toggle
change, sets its acknowledge toggle equal and registers the level and the flag in the
same edge. One cycle later it arms that level when the flag is 1. When a new arm lands in
the cycle in which the level's op write takes the previous one, the level stays armed for
its next write. Only ``presetn`` clears ``inject_enable``, and it also resets the pclk
toggle, so a toggle change caused by ``presetn`` alone is acknowledged without an
injection. For four cycles after a core reset
the core copies the synchronized request toggle into its acknowledge without arming, so a
request pending at the reset is acknowledged and dropped whatever the toggle values were.
Core reset also clears every arm.

The pclk side accepts a request only while it sees the core started: bit 2 of the core's
start counter, which stops at 4 and so equals ``started``, crosses through
``u_core_ready_sync``, whose two flip-flops ``rst_n`` clears at once through
``u_rst_sync_core_pclk``. That synchronizer releases them at the second ``pclk`` edge after
``rst_n`` rises, and the core starts at the sixth ``clk`` edge. From the fall of ``rst_n``
until two ``pclk`` edges after the later of that release and the core's start, an
``INJECT`` request gets ``pslverr = 1``, so the flush of the first cycles can't meet a new
request, and every request that gets OKAY is armed unless a later core reset cancels it.
``make inject-window`` sweeps a write across the release of the reset at three clock
ratios and checks both (tb/srg_inject_window_tb.sv).

Sizes and margins
=================

Macro area
----------

From the kit's LEF views, the 256x32 macro is 479.78 x 397.5 um and the 512x32 macro
683.1 x 416.54 um. The eight macros take

    6 x 479.78 x 397.5 + 2 x 683.1 x 416.54 = 1,144,275 + 569,077 = 1,713,352 um2,

about 1.71 mm2. At ``FLOP_LEVELS = 5`` two more 256x32 macros bring this to 2.09 mm2.

Outline
-------

The outline is a rectangle of 1.6:1 with its long edges north and south. Standard cells
(scan flip-flops and tap cells included) and macros fill 45% of the core. Before synthesis
we counted about 8,200 flip-flops, which as ``sdfxtp_1`` (26.3 um2) take 0.22 mm2, and
20,000 to 25,000 other cells at about 6 um2, so about 0.35 mm2 of cells. The core area was
then (0.35 + 1.71) / 0.45 = 4.59 mm2, or 2,709 x 1,693 um.

``flow/size_outline.tcl`` replaced the estimate with the first full netlist, which has
26,593 cells and 8,157 flip-flops, 0.340 mm2 with every flip-flop counted at its scan
twin's area. Taps take 1.64% of the rows outside the macros, about 0.049 mm2, and the
script's header gives the formula. Its result, fixed in ``flow/outline.mk``, is a core of
2,740.68 x 1,702.72 um inside a die of 2,760.92 x 1,724.48 um (1.601:1). The die adds
10.12 um on the east and west and 10.88 um on the north and south. The placed design of
commit 238bb65 fills 45.1% of the core at the floorplan and 45.7% after placement, and the
routed layout of commit 97ae5c6 fills 46.1%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - cells (mm2)
     - macros (mm2)
     - core W x H (um)
   * - estimate, ``FLOP_LEVELS = 6``
     - 0.35
     - 1.71
     - 2,709 x 1,693
   * - estimate, ``FLOP_LEVELS = 5``
     - 0.30
     - 2.09
     - 2,918 x 1,824
   * - first full netlist, with scan flip-flops and taps
     - 0.34 + 0.05 taps
     - 1.71
     - 2,740.68 x 1,702.72

Synthesis, run with 3.4 ns of extra ``clk`` setup margin, gave 26,474 cells and 8,186
registers at ``FLOP_LEVELS = 6``, and 23,190 cells and 6,181 registers at 5. We keep
``FLOP_LEVELS`` at 6. It needs no fifth macro pair, and it comes nearer the planned 36,000
cells once scan, the clock tree and repair are added. The frozen RTL of commit 97ae5c6
synthesized to 26,466 cells and 8,186 registers. The RTL of release 1.9, with the INJECT
refusal of commit 1c268bc, synthesizes to 26,019 cells and 8,190 registers, and its routed
layout holds 31,663 cells besides taps and fill.

Timing budgets
--------------

All figures are at ss, 1.60 V, 100 C with 5% OCV, 10% on the typical-only SRAM views,
0.4 ns setup uncertainty, 0.9 ns clock-to-output and 0.48 ns setup for scan flip-flops. A
budget is the period less the setup uncertainty and a capture margin. At a flip-flop the
margin is 1.0 ns (0.48 ns setup and 0.52 ns for skew and OCV on the clock paths). At a
macro address pin it is 0.5 ns (0.11 ns setup with the derate and 0.39 ns for skew),
smaller because the launching order bits and lookahead sit beside the macros that they
address. The estimates come from the ss Liberty's cell delays. Those that involve the
macros rest on the typical-only SRAM model and are estimates in any case.

Synthesis times ``clk`` with 3.4 ns of extra setup margin, because with the bare period it
builds the 34-bit compares as ripple chains that placement cannot hold. The placed design
of commit 238bb65 then meets every path of the flow constraints at ss with a worst slack
of +1.59 ns, before the clock tree is built. The routed layout of commit 97ae5c6, timed by
sign-off with extracted parasitics, meets setup at ss with +2.425 ns. Its worst path runs
from a level-5 node register to an address pin of level 6's macro B. Hold is met with
+0.435, +0.192 and +0.105 ns at ss, tt and ff.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - budget (ns)
     - estimate (ns)
   * - read register, forward mux, child select, three compares, winner mux, to a node
       flip-flop or the macro write pins
     - 12.8 - 0.4 - 1.0 = 11.4
     - 0.9 + 0.8 + 0.8 + 3.5 + 1.3 + 0.8 + 1.0 wire = 9.1
   * - compare, next order bit, lookahead bypass, port-0 address select, pin buffer, to
       the next level's macro address
     - 12.8 - 0.4 - 0.5 = 11.9
     - 0.9 + 0.8 + 0.8 + 3.5 + 0.5 + 0.8 + 0.8 + 1.2 wire + 0.3 = 9.6
   * - level-5 one-hot read (16 pairs) into the read register
     - 11.4
     - 0.9 + 1.3 + 2.0 = 4.2
   * - macro read data (falling edge + 0.58) into the read register
     - 11.4
     - 6.98 + 0.5 wire = 7.5
   * - ``s_axis`` input to the skid buffer
     - 12.8 - 5.1 - 0.9 = 6.8
     - 1.5
   * - output register to ``m_axis``
     - 12.8 - 6.4 - 0.4 = 6.0
     - 1.8
   * - APB input to a pclk register
     - 20 - 9 - 0.9 = 10.1
     - not estimated
   * - pclk register to an APB output or ``irq``
     - 20 - 9 - 0.4 = 10.6
     - not estimated

The compare-to-address path is the tightest, which is why each level's order bits and
lookahead sit beside the macros that they address rather than in a central block. Hold
is checked at ss and ff with 40 ps uncertainty (60 ps in revision B).

Timing exceptions
-----------------

The constraints hold seven path exceptions, all in ``constraints/srg_common.sdc`` and so
read in both modes, and ``scan_en`` is timed in shift mode only. Sign-off counts 10
exceptions over the two modes and 19,236 excepted endpoints in the layouts of release 1.9.
That count adds up the endpoints that each exception reaches in each mode, so an endpoint
under a bound and under the matching hold cut counts twice. The table gives the figures of
sign-off's exception audit in the whole run of commit 57d2592, which counted 19,200; the 36
more of release 1.9 come from the four ``pclk`` registers that bring the core reset and the
core's start state into ``pclk`` (section Crossings), and were not split by exception.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 48

   * - exception
     - func
     - shift
     - why, and what the endpoints keep
   * - ``set_max_delay`` of one ``clk`` period without clock latency from ``rst_n`` and
       ``presetn`` to ``clk``
     - 2
     - 976
     - Reset assertion is asynchronous. In functional mode the paths end at the two
       flip-flops of ``u_rst_sync_core``, and the synchronized reset is timed normally
       for recovery and removal at every flip-flop. In shift mode ``test_mode`` bypasses
       the synchronizers and the tester holds both resets inactive, so the bound reaches
       every ``clk`` flip-flop with an asynchronous reset.
   * - the same to ``pclk``
     - 2
     - 176
     - As above, with ``u_rst_sync_apb`` and the ``pclk`` flip-flops.
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - 4
     - 1,152
     - Removal is not timed at the ports, since the release goes through the
       synchronizers in functional use. The endpoints keep the bounds above.
   * - ``set_max_delay`` of one ``pclk`` period without clock latency from ``clk`` to
       ``pclk``
     - 122
     - 302
     - Every crossing path ends at a two-flop synchronizer or at a holding register that
       a synchronized toggle enables (section Crossings), and sign-off's crossing check
       proves that structure. In shift mode the bound also covers ``scan_en``'s ``clk``
       budget at the 180 ``pclk`` flip-flops (184 since release 1.9), each of which keeps a normal setup and hold
       check against its own ``pclk`` budget.
   * - the same from ``pclk`` to ``clk``, one ``clk`` period
     - 7
     - 8,013
     - As above. In shift mode 8,006 of the endpoints are the scan enable pins of the
       ``clk`` flip-flops, reached from ``scan_en``'s ``pclk`` budget. Each keeps a
       normal setup and hold check against its own ``clk`` budget.
   * - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - 122
     - 302
     - A bounded crossing has no hold relation. The endpoints keep the bound above.
   * - the same from ``pclk`` to ``clk``
     - 7
     - 8,013
     - As above.

In the run of commit 57d2592, without the double count the exceptions reach 133 endpoints in
functional mode and 9,467 in shift mode. 18,934 of the 19,200 lie in shift mode, and 16,372 of those come from
``scan_en``'s budget against the other clock. The flow constraints time ``scan_en`` with a
false path from each clock's budget to the other clock's flip-flops instead. The same two
false paths in the shift constraints failed sign-off: its constraint check wants every
path between the clocks bounded, and it found the cut paths to the 8,186 scan enable pins
unbounded. So the shift mode keeps the crossing bound on those paths, which is looser than
the own-clock check that each pin also has.

No path from a ``clk`` register to a ``clk`` register, and none from ``pclk`` to
``pclk``, lies under an exception in functional mode. ``scripts/check_same_clock_paths.tcl``
(in ``make checks``) shows it with the timer. It finds the worst setup and hold path to
every register data pin from registers of the same clock, once with the functional
constraints and once with their false paths and delay bounds removed. Both runs give the
same 17,368 ``clk`` and 529 ``pclk`` endpoints with the same slacks, and none of the paths
is a max or min delay path. A trial SDC with one false path inside ``clk`` and one max
delay inside ``pclk`` made it fail.

Clock tree
----------

The chip's core tree is balanced to 3.5 ns at every block, so the insertion delay from the
``clk`` pin to every flip-flop and to all 16 macro clock pins (``clk0`` and ``clk1`` of
eight macros) must not exceed 3.5 ns at ss. A longer tree would come out of both
neighbors' stream budgets. From the clock pin at the south center, the farthest macro
clock pins are those of level 7 in the north-west. ``clk1`` of ``L7a`` sits on the macro's
top edge, about 850 um across and 1,630 um up, 2.5 mm in a straight Manhattan line and
about 3.0 mm along the channels around the macro. Every clock net keeps its transition
under 0.75 ns, and the read registers must meet the read data rule above.

The tree is built in four steps and routed on met3 and met4.

#. Read branches (``flow/read_clock.tcl``). The 32 read registers of each of the 16
   macro ports are moved onto a clock buffer of their own, placed at their center
   (``clk_read_6a0`` for port 0 of level 6's macro A).
#. Trunk (``flow/clock_trunk.tcl``). A root at the ``clk`` pin drives a hub, and from the
   hub an H-tree of two levels branches west and east, then south and north, to four taps.
   Each tap sits at the center of the sinks in its quarter of the core, and each branch
   point midway between its two children, so both arms of a branch have the same wire and
   the same stages. The stages are ``clkinv_16``, which takes about half the delay of a
   ``clkbuf_16`` at ss, and the root is an inverter or a buffer so that the number of
   inversions is even. A hub more than 1 mm above the core's south edge would get spine
   stages on the way up. In the layout of commit 97ae5c6 the hub sits about 700 um up, so
   the trunk has eight stages (root, hub, two branch points and four taps) over 3,744
   sinks. The trunk and the read buffers are dont_touch, and the clock gates become
   ``sdlclkp_4``.
#. Leaves. The tree builder grows the leaves below each tap and each read buffer and
   balances all of them against each other, with the trunk held as it is and at most
   0.22 ns of transition at a sink.
#. Macro clock pins (``flow/cts.tcl``). Each macro clock pin gets a buffer of its own 8 um
   outside the macro. For each port the hook tries each of 13 clock buffer and delay
   cells at the pin against each of 6 at the read buffer, and keeps the pair that puts the
   port's registers 0.01 to 0.14 ns ahead of the pin at every corner, nearest the middle of
   that window. The window sits inside the rule's 0 to 0.2 ns because the routed and
   extracted layout puts the pins 0.02 to 0.07 ns later against their registers at ss than
   the global routes do. After global routing (``flow/after_global_route.tcl``) the pairs
   are chosen again on the global routes, and hold is repaired.
#. Closing stage on the routed database (``eco/srg_100m_race.tcl``, the 100 MHz grade's,
   section 100 MHz grade), in two rounds. The first times the routed layout on its
   extracted parasitics and chooses the pair of a port again where its registers lie within
   20 ps of either end of the window. The second extracts the first round's layout as the
   project's checks do and takes only ports outside the window of 0 to 0.2 ns, since the
   first round's estimate of a branch that it changes can be 60 ps off once the branch is
   routed: in the layout of release 1.10 the first round left level 8's macro B port 0 with
   its registers 0.227 ns ahead at ss, and the second resized that port's two buffers, which
   put every port 0.023 to 0.175 ns ahead.

The ``pclk`` tree is local to the APB block in the south-west corner. The routed layout of
commit 97ae5c6 measures as follows.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - figure
     - limit
     - commit 97ae5c6
     - measured by
   * - ``clk`` insertion delay at ss, every flip-flop and macro clock pin
     - 3.5 ns
     - 2.516 to 3.146 ns
     - ``scripts/check_insertion.tcl``
   * - mean ``clk`` arrival, from which the port budgets count, ss, tt and ff
     -
     - 2.62, 1.48, 1.01 ns
     - sign-off clocks
   * - ``clk`` skew at ss
     -
     - 0.44 ns
     - sign-off clocks
   * - clock transition at every tree pin, both modes, ss, tt and ff
     - 0.75 ns
     - 0.417, 0.254, 0.183 ns
     - ``scripts/check_clock_slew.tcl``
   * - read registers against their macro clock pin, every corner
     - -0.2 to 0 ns
     - -0.176 to -0.011 ns
     - ``scripts/check_read_race.tcl``

The latest sink is a macro clock pin (``clk1`` of level 7's macro B), which sits behind its
own buffer on purpose, and the earliest is a level-2 read register.

Power grid and IR drop
----------------------

The grid (``flow/pdn.tcl``) has met1 rails along the rows, met4 vertical stripes and met5
horizontal straps, the stripes and straps 1.6 um wide. The met4 stripes alternate ``VSS``
and ``VDD`` every 27.2 um, the first 27.2 um inside the core's west edge. The met5 straps
continue the chip's own. ``VSS`` and ``VDD`` alternate every 13.6 um, so each net repeats
every 27.2 um, and the first strap (``VSS``) is centered 24.48 um above the die's bottom
edge. They run across the whole die from the west edge to the east edge and are the
block's supply pins. The macros keep their met4 ring bars upright in every orientation
that the floorplan uses, and the met5 straps land on them, so the macros' ``vccd1`` and
``vssd1`` are on ``VDD`` and ``VSS`` with the cells' ``VPWR`` and ``VGND``. Signals and
clocks stay on met1 to met4.

Every target holds at ss, 1.60 V, 100 C, so IR drop is analyzed there (``ss_100C_1v60`` is
the power corner of the sign-off configuration). The limit is 2% per rail,
0.02 x 1.60 V = 32 mV on ``VDD`` and 32 mV on ``VSS``. Each macro draws 8 mW at full
activity, 8 mW / 1.60 V = 5.0 mA, so the eight macros add 40 mA (50 mA at
``FLOP_LEVELS = 5``). The cell current comes from the workload run's activity. The 32 mV
is this block's share, and the chip's own drop adds to it.

Sign-off's ir check on the routed layout of commit 97ae5c6, with the workload run's
activity and each rail fed over the whole length of its met5 straps (the block's supply
pins), gives 1.24 mV (0.08%) on ``VDD`` and 1.11 mV (0.07%) on ``VSS``. An earlier look on
the globally routed layout of run a1fix, with a default activity and the straps fed only
at their two ends, gave 8.2 mV on ``VDD`` and 8.5 mV on ``VSS``. Both figures are estimates,
because the macros' current rests on the 8 mW per macro rather than on a power model.

Floorplan
=========

The macros follow the data flow. The chain runs 6, 7, 8, 9 along a U: level 6 on the west
side, 7 and 8 along the north edge, 9 on the east side. Each level's step logic, read
registers, order bits and lookahead sit on the inner side of its pair, between it and the
next level. Levels 0 to 5 and their order bits fill the middle. The root, tagger and
egress are at the south center between the two streams, and the APB block is in the
south-west corner below level 6, where the west-edge pins reach it past no macro.

::

   north +-------------------------------------------------------+
         |  [L7a]   [L7b]   [L8a]   [L8b]                        |
         |                                                       |
         | [L6a]     level 6 to 8 logic on the inner side  [L9a] |
   west  | [L6b]     levels 0 to 5, order bits             [L9b] |
   APB   |                                                       |
   scan  | APB regs          ingress   root   egress             |
   irq   +------ s_axis (west half) -- clk -- m_axis (east half) -+
                                      south

Every macro edge carries pins, so each macro keeps a channel of at least 60 um on all
four sides, with rows and taps in it, and the two macros of each side column are at least
100 um apart. ``flow/macro_place.tcl`` places them. Each macro is oriented so that port 0
(write and left child) faces the logic that writes it. The north row looks south into the
core, and each column pair looks into the channel between its two macros, at whose inner
mouth that level's step sits. Every orientation keeps the met4 supply bars upright.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - macro a
     - macro b
   * - 6
     - MY, west column, upper
     - R180, west column, lower
   * - 7
     - MY, north row, first from the west
     - R0, north row, second
   * - 8
     - MY, north row, third
     - R0, north row, fourth
   * - 9
     - R0, east column, upper
     - MX, east column, lower

With the core of 2,740.68 x 1,702.72 um the placement fits as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - run
     - sum (um)
     - space (um)
   * - north row, four 256x32 macros
     - 5 x 60 + 4 x 479.78 = 2,219
     - 2,741
   * - west column, north row over L6a and L6b
     - 3 x 60 + 100 + 3 x 397.5 = 1,473
     - 1,703
   * - east column, north row over L9a and L9b
     - 3 x 60 + 100 + 397.5 + 2 x 416.54 = 1,511
     - 1,703
   * - across the middle, L6 and L9
     - 4 x 60 + 479.78 + 683.1 = 1,403
     - 2,741

This leaves about 1.3 mm between the side columns for levels 0 to 5, and below the side
columns about 275 um under level 6 and 240 um under level 9 for the APB block and the
stream logic. The APB registers and their reset synchronizer are held in a region under
the lower level-6 macro. At ``FLOP_LEVELS = 5`` the floorplan would be redone with level
5's pair at the start of the U.

The streams' pins sit on the south edge on met2, the input in the west half and the output
in the east half, with ``clk`` and ``rst_n`` within 15 um of the middle. APB, ``pclk``,
``presetn``, ``irq`` and the scan ports sit on met3 on the south half of the west edge.
``flow/io.tcl`` gave those regions to the first layouts, and the pin placer put each pin
inside its region near the logic that it serves: the input stream spreads across the west
half, about 20 um apart, while the output stream gathers at x = 1,410 to 1,483 um, next to
the egress. ``make pin-places`` wrote those places into ``flow/srg_100m_pins.tcl``, which
fixes every pin of every later layout of revision A, of revisions B and C and of the grade
and the stepping, so a new run keeps the block's footprint; no layout reads
``flow/io.tcl`` since the layouts of release 1.9. The 102 west-edge pins are about 8 um
apart, and there are 238 in all. The integration notes list them.

Revision B
==========

Revision B tightens the hold uncertainty to 60 ps and the signal transition limit to
1.0 ns, for the extended-temperature stepping. It is an ECO script on revision A's routed
database. RTL, macros, pins, flip-flop placement and the clock tree stay frozen. The ECO
may insert buffers and resize or move cells, adding at most 3% of instances and moving at
most 2%, and hold buffers stay under 8% of cell area. It must meet every setup target of
revision A, hold at both corners with the new margin, and the new transition limit. Its
sign-off configuration ``srg_revb`` carries revision A's limits, a frozen table and its
own targets. We keep cell density near the register clusters under about 65% in revision
A, so that the ECO's buffers find room. The read-data rule above is checked again on the
revision-B layout, because hold buffers change ``d_min``.

On release 1.0's layout of revision A (commit 77eba69), timed with revision B's
constraints, hold already met 60 ps at every corner, and the new transition limit did not
hold: at ss 29 pins on 8 signal nets were over 1.0 ns, the worst at 1.068 ns, all on long
single-driver wires of the timing repair. The ECO (``eco/revb.tcl``, run by ``make revb``)
therefore repairs transitions and only reports hold. It reads revision A's final database
with its parasitics and removes the fill. It then repairs every net to 10% under the limit
at all three corners, so that a net just under 1.0 ns stays under once it is routed and
extracted again. The new and resized cells are placed with every other cell locked, the
wires of each net whose pins changed are routed again, and the rows are filled. The ECO
writes a note that counts its changes against the instances of revision A's layout other
than fill and tap cells, 31,671 in the layout of release 1.9. On that layout the repair
found 15 transitions over 0.9 ns, and hold with 60 ps was +0.044 ns at its worst.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 44

   * - change
     - instances
     - share
     - limit
     - cells
   * - added
     - 2
     - 0.01%
     - 3% (950)
     - repair buffers ``load_slew7476`` and ``load_slew7477``
   * - resized
     - 14
     - 0.04%
     -
     - inverters and buffers, one or two drive strengths up
   * - moved
     - 5
     - 0.02%
     - 2% (633)
     - ``rebuffer874``, ``rebuffer914``, ``rebuffer916``, ``rebuffer918`` and
       ``rebuffer3269``, all five resized
   * - removed
     - 0
     -
     -
     -

Each moved cell grew and shifted by one row or by one or two sites to find room. These
five are the only exceptions to the frozen placement. The ECO routed 31 nets again. No
hold buffer was added.

The limits bound the ECO at 950 instances added and 633 moved, 3% and 2% of revision A's
31,671, rounded down; sign-off's goals judge the final layout against them, and
``make revb-signoff`` holds the counts in the ECO's note to the same shares
(``scripts/check_eco_share.py``).

100 MHz grade
=============

The controller's faster part runs its core at 100 MHz and needs 50 M records/s. The grade
``srg_100m`` is the frozen RTL synthesized and laid out anew for a 10.0 ns ``clk``, beside
revisions A and B, which stay as released. It keeps revision A's outline, pins, pin order,
macro places, layers, scan chains, clock gating and ``pclk``, and takes revision B's 60 ps
hold uncertainty and 1.0 ns signal transition limit, since it is built new for the current
stepping. Its limits are ``signoff/srg_100m.limits.toml``, its configuration
``signoff/srg_100m.toml`` and its design description ``design_100m.json``, with which the
bench runs at 10.0 ns. ``make grade-TARGET`` runs any target for the grade in its own build
folder (``build/srg_100m``).

The schedule gives one record every two cycles, so 10.0 ns gives 50.0 M records/s. The
workload run measures 50.0 M records/s and a latency of 4 cycles at 10.0 ns.

Constraints
-----------

``constraints/srg_100m_func.sdc`` is revision A's functional mode with ``clk`` at 10.0 ns,
4.0 ns of input delay on ``s_axis_*`` and 5.0 ns of output delay on ``m_axis_*`` (5.1 and
6.4 ns of 12.8 scaled with the period), APB at 9 ns each way, the shared
``srg_common.sdc``, and revision B's ``eco/srg_revb.sdc`` last. The shift mode
(``srg_100m_shift.sdc``) is revision A's at 40 ns with the same last file.
``srg_100m_flow.sdc`` is the flow's, with the test controls free as in revision A. Port
budgets count from the mean clock arrival, as in revision A, so the tree's insertion is not
charged to them.

Timing budgets at 10.0 ns
-------------------------

The margins are revision A's (section Timing budgets). Every ``clk`` path has 2.8 ns less
than at 12.8 ns. The two right-hand columns give the worst slack of each path class,
timed with the grade's functional constraints on extracted parasitics at ss by
``scripts/report_path_classes.tcl``: release 1.0's routed layout (``make gap``, commit
c8976ad), and the grade's final layout (``make grade-path-classes``, commit 2467dda).
The plan's estimate for the first row, 9.1 ns against 8.6, did not hold: release 1.0's
layout kept +0.319 ns on it at 10.0 ns, and only four address pins failed.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - path
     - budget (ns)
     - release 1.0 at 10.0 ns
     - grade, routed
   * - read register, forward mux, child select, three compares, winner mux, to a node
       flip-flop or the macro write pins
     - 10.0 - 0.4 - 1.0 = 8.6
     - +0.319 (node), +0.294 (write pins)
     - +1.084, +1.492
   * - compare, next order bit, lookahead bypass, port-0 address select, pin buffer, to
       the next level's macro address
     - 10.0 - 0.4 - 0.5 = 9.1
     - -0.374 (4 endpoints fail)
     - +1.229
   * - macro read data (falling edge + 0.58) into the read register
     - 8.6
     - +1.519
     - +1.830
   * - ``s_axis`` input to the skid buffer; output register to ``m_axis``
     - 10.0 - 4.0 - 0.9 = 5.1; 10.0 - 5.0 - 0.4 = 4.6
     - +1.193 (ports)
     - +1.334 (ports)
   * - other ``clk`` registers (ingress, egress, sequencer, APB counters)
     - 8.6
     - +0.097
     - +1.160
   * - APB input to a ``pclk`` register; ``pclk`` register to an APB output or ``irq``
     - 20 - 9 - 0.9 = 10.1; 20 - 9 - 0.4 = 10.6
     - not timed at 10.0 ns
     - +4.717 (setup at ss, sign-off's ``pclk`` path group)

Synthesis builds ``clk`` for 8.6 ns, 1.4 ns of setup uncertainty in place of revision A's
3.4 ns at 12.8 ns. Release 1.0's worst path took 0.6 ns more routed than synthesis
estimated, and 0.4 ns more is kept for paths that a new placement lengthens
(runs/grade_100m.rst). The netlist has 26,473 cells by synthesis's count (26,465 by sign-off's size
check) and the same 8,186 registers.

Layout
------

The grade's flow (``flow/srg_100m.mk``) is revision A's with these differences, each found
on a run of the grade (runs/grade_100m.rst):

- Every pin is fixed at revision A's layer and place from ``flow/srg_100m_pins.tcl``, which
  ``make pin-places`` generates from revision A's final DEF. The pin placer would otherwise
  order the pins by wire length.
- Each level's SRAM read registers are held, for global placement only, in a band 100 um
  deep on the core side of their macros, beyond the 60 um pin channel. Without it the
  placer split one port's registers into two groups 500 um apart, whose clock branch broke
  the insertion and transition limits.
- The read clock cell pairs (section Clock tree) are held to 0.7 ns of transition on both
  buffers' nets and 0.23 ns on the read buffer's, which may drive its 32 registers
  directly, and their skew window is -0.10 to 0 ns on the flow's estimates, which put the
  pins up to 0.1 ns later than the extracted layout at ss.
- Each scan input gets a buffer at its port after stitching.
- ``eco/srg_100m_race.tcl`` runs on the routed database with the extracted parasitics of
  all three corners. For each port whose read registers come within 20 ps of leaving 0 to
  0.2 ns ahead of the macro clock pin, or whose buffers break their transition bounds, it
  chooses the pair of cells again inside -0.17 to -0.03 ns, with the late arrival at the
  pin and the registers under 3.45 ns, and with a delay cell ahead of the read buffer where
  no pair reaches the window. It then places and routes the changed cells. Its note lists
  what it changed; in the final layout it resized 17 clock buffers on ten ports.

Regions that held each heap level's logic beside its macros were tried first, as the plan
proposed, and made placed timing worse (WNS -1.51 ns): the compare logic lay strung along
the regions' edges. Without them the placer already puts levels 8 and 9 beside their
macros.

The grade's final layout of commit 2467dda measures as follows with the project's own
checks (``make grade-checks``, 60 ps of hold uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - figure
     - limit
     - grade
   * - ``clk`` insertion delay at ss, every flip-flop and macro clock pin
     - 3.5 ns
     - 2.277 to 3.137 ns
   * - clock transition at every tree pin, both modes, ss, tt and ff
     - 0.75 ns
     - 0.440, 0.263, 0.187 ns
   * - SRAM input transition at ss
     - 0.2 ns
     - 0.131 ns
   * - read registers against their macro clock pin, every corner
     - -0.2 to 0 ns
     - -0.182 to -0.022 ns
   * - read data race margin with 60 ps, every corner
     - above 0
     - +0.039 ns at ff
   * - hold buffers, share of cell area
     - 8%
     - 1.175% (1,166 buffers)

Clock skew was not used to close any path (review finding G2): the read registers stay
within 0.2 ns ahead of their macro pins, so a later macro clock would drag its registers
and the compare paths that start from them.

Timing exceptions of the grade
------------------------------

The grade reads the same seven exceptions of ``srg_common.sdc`` as revision A, with the
bounds at its own periods. It adds none.

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - exception
     - grade
     - why (section Timing exceptions)
   * - ``set_max_delay`` without clock latency from ``rst_n`` and ``presetn`` to ``clk``
     - 10.0 ns
     - asynchronous assertion, release through the synchronizers
   * - the same to ``pclk``
     - 20.0 ns
     - as above
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - no hold
     - removal is timed behind the synchronizers
   * - ``set_max_delay`` without clock latency from ``clk`` to ``pclk``
     - 20.0 ns
     - every crossing ends at a synchronizer or a qualified holding register
   * - the same from ``pclk`` to ``clk``
     - 10.0 ns
     - as above; in shift mode it also bounds ``scan_en``'s ``pclk`` budget at the
       ``clk`` flip-flops
   * - ``set_false_path -hold`` from ``clk`` to ``pclk``, and from ``pclk`` to ``clk``
     - no hold
     - a bounded crossing has no hold relation

In shift mode every bound stays at the 40 ns shift period, as in revision A. Sign-off's audit of the
grade's whole run (commit 2467dda) counts the same 10 exceptions over the two modes and the
same excepted endpoints as revision A's (19,200 then, 19,236 in release 1.9), since the registers, chains and ports are
the same, and finds every exception with its reason and matching paths. The endpoint
counts of each exception in the table of section Timing exceptions were not compared one
by one for the grade; only the totals were. ``scripts/check_same_clock_paths.tcl`` (in
``make grade-checks``) finds the same 17,368 ``clk`` and 529 ``pclk`` register endpoints
with and without the exceptions, so no register path inside one clock is excepted.

Power and IR drop of the grade
------------------------------

Each macro draws 10.24 mW at 100 MHz (8 mW at 78.125 MHz, scaled), 6.4 mA at 1.60 V, so
the eight add 51 mA. Sign-off's ir check of the grade's final layout (commit 2467dda),
fed over the met5 straps as for revision A, gives 1.58 mV (0.099%) on ``VDD`` and
1.42 mV (0.089%) on ``VSS`` against 32 mV. The workload run's total power is 166.1 mW, an
estimate for the reasons given in section Power grid and IR drop.

Revision C
==========

Revision C adds the run index to ``m_axis_tdata[63:60]`` for the next stepping of the
controller, whose flash writer stripes consecutive runs across its channels. The interface
description defines the field (section Run index). It is a functional ECO on revision B's
routed database. Revisions A and B and the 100 MHz grade keep 0 in the field and stay as
released.

The counter
-----------

Four flip-flops in ``srg_egress`` hold the index, reset with the rest of the core. They
step at the ``clk`` edge of each ``m_axis`` transfer with TLAST, decoded from the FIFO head
registers that drive ``m_axis_tvalid`` and ``m_axis_tlast`` and from ``m_axis_tready``, and
drive ``m_axis_tdata[63:60]`` without logic in between, since every ``m_axis`` output comes
from a flip-flop. The step must not come from the FIFO load one stage earlier. A TLAST
record loaded into the head while the record ahead of it is sent would then step the
index a record too early, so the last record of every run would carry the next run's
index. ``RUNS`` can't serve either. It counts from a registered event one cycle late, so a
record sent in the cycle after a TLAST transfer would carry the old index. The record path,
the heap and the APB block are untouched.

The flip-flops and their increment form a module of their own, ``srg_run_index``
(``u_egress.u_run_index``), and synthesis builds it apart from the rest of the design. Any
change of the logic that synthesis builds as one flat design draws all of it anew, and a
new draw of the heap's parity trees left sign-off's equivalence of the layout with four
undecided points. Built apart, the counter leaves the rest of the patched RTL's netlist as
revision A's synthesis drew it, which is the logic that the ECO keeps in the layout
(runs/revc_equivalence.rst).

The RTL, model and bench changes are patches in ``eco/`` (``srg_revc_rtl.patch``,
``srg_revc_model.patch`` and ``srg_revc_tb.patch``), which ``make revc-sources`` applies
to copies of the frozen files. The frozen files stay as released, so make still rebuilds
revisions A and B and the grade from them.

The ECO
-------

``eco/revc.tcl`` edits revision B's routed database. It finds by query the FIFO head
registers behind the ``m_axis_tvalid`` and ``m_axis_tlast`` pins, the clock net that drives
them, the input net of ``m_axis_tready``, the constant drivers of ``tdata[63:60]`` and the
scan chains. It then

- places the four index flip-flops as scan flip-flops beside the ``m_axis`` output
  registers, near the pins, with the increment gates beside them,
- joins their clock pins to the leaf net of the clock tree that drives the head
  registers, so no clock cell is added, resized or moved,
- joins them to the scan chain whose path passes nearest, between two of its registers,
- removes the constant drivers of ``tdata[63:60]`` and drives those ports from the new
  flip-flops through output buffers like the other ``tdata`` bits,
- routes again only the nets that it changed, and repairs only those.

The ECO finds the head registers ``u_egress.entry_valid[0]`` and ``u_egress.entry_last[0]``
behind the output buffers of ``m_axis_tvalid`` and ``m_axis_tlast``, about 120 to 160 um
from the south edge, and the index pins about 70 um east of them. It starts its cells
halfway between the valid register and the pins and lets the detailed placer find free
sites with every other cell locked. In the layout of release 1.9 the hop of chain 0 from
``u_egress.entry_record[0][20]`` to ``u_egress.entry_record[0][40]`` passes nearest, no
longer with the index registers in it, so chain 0 grows from 1,144 to 1,148 flip-flops.
The run takes a few seconds, and the router leaves no violation.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 44

   * - change
     - instances
     - share
     - limit
     - cells
   * - added
     - 16
     - 0.05%
     - 1% (316)
     - 4 index registers (``sdfrtp_1``), the step and carry gates (``and3_1``, ``and2_1``,
       ``and3_1``, ``and4_1``), 4 ``xor2_1`` and 4 output buffers (``buf_1``)
   * - resized
     - 0
     -
     -
     -
   * - moved
     - 0
     - 0%
     - 0.5% (158)
     -
   * - removed
     - 4
     - 0.01%
     -
     - the tie cells ``_35684__1`` to ``_35687__4`` of ``tdata[63:60]``

All 20 are base-layer instances. The ECO routed 23 nets again: the nets of the new cells,
the clock leaf net, the core reset and scan enable nets that gained pins, and the four
port nets. None came back with its old wires, and the detailed router moved the wires of
two neighbours whose pins are unchanged, so 25 nets differ from revision B's wiring, the
figure that sign-off counts. The ECO note gives both. The ECO checks the new paths on
estimated wires and repairs nothing, since none is short of its budget, its transition or
its hold margin, so no hold buffer was needed.

Sign-off's configuration ``srg_revc`` holds revision B's limits, and ``make limits`` checks
that they equal revision B's but for the ECO's own bounds, at most 1% of revision B's
31,673 instances added (316) and 0.5% moved (158), rounded down; ``make revc-signoff``
also holds the ECO note's counts to those shares. The frozen table compares macros,
pins, pin order, outline, the met5 straps of the grid, the clock tree and the place of
every cell with revision B's routed layout. The four new clock sinks and the removed
constant drivers are its only exceptions. The base layers hold no spare cells, so no
revision can take a metal-only change, and the ECO note counts the base-layer instances
that this change needed.

Budgets of the new paths
------------------------

The new paths are timed at 12.8 ns with the figures of section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - budget (ns)
     - estimate (ns)
   * - index register to ``m_axis_tdata[63:60]``
     - 12.8 - 6.4 - 0.4 = 6.0
     - under 1.0, the register beside its pins
   * - ``m_axis_tready`` to the index register
     - 12.8 - 5.1 - 0.4 - 0.48 = 6.8
     - under 2, the input buffer, one AND and the increment
   * - FIFO head registers to the index register
     - 12.8 - 0.4 - 0.48 = 11.9
     - under 2
   * - scan hops into and out of the index registers, hold at ff with 60 ps
     - 0
     - short hops may need a hold buffer

The ``m_axis_tready`` row charges the 0.48 ns setup of a scan flip-flop, as the ``s_axis``
row does.


Compact derivative
==================

The compact derivative ``srg_compact`` is a new layout of revision C's function for the next chip, whose slot
for the engine is 2,468 x 1,542.5 um (1.6:1, long edges north and south), 80% of revision A's outline. It takes
the patched RTL of revision C (run index in ``m_axis_tdata[63:60]``), revision B's 60 ps of hold uncertainty and
1.0 ns transition limit, and every other target of revision A. Its limits are revision C's with the slot as a
bound on die area and without the ECO goals (``make limits`` holds them so). It is the base for later changes,
so its synthesis keeps modules and its layout carries spare cells. The runs that decided it are in
runs/compact.rst.

Kept modules
------------

Synthesis (``make compact-synth``) builds the root, levels 1 to 5, the four SRAM levels, the ingress, the egress
with its run index counter, the sequencer and the APB block as modules of their own, with the names and ports of
the text and nothing passing their borders. A later change is resynthesized in its own module and the reference
netlist keeps the rest as laid out. By default synthesis would push constants into a kept module and build each
one against border times estimated from its neighbours, so an edit could still redraw them. The border times are
therefore written once and committed beside the synthesis script, and every later synthesis of the derivative
reads them. Made-up names follow what each gate computes, so an edit renames nothing outside its module. The
layout takes the flat netlist, whose names are revision A's, and a netlist by module serves to compare two runs
(``scripts/compare_modules.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - unit
     - cells (registers)
     - unit
     - cells (registers)
   * - root
     - 553 (63)
     - level 6
     - 1,997 (347)
   * - level 1
     - 1,443 (418)
     - level 7
     - 2,159 (381)
   * - level 2
     - 1,822 (547)
     - level 8
     - 2,708 (447)
   * - level 3
     - 2,250 (805)
     - level 9
     - 3,615 (577)
   * - level 4
     - 3,183 (1,319)
     - ingress
     - 526 (191)
   * - level 5
     - 5,228 (2,345)
     - egress with counter
     - 903 (252)
   * - sequencer
     - 89 (17)
     - APB block
     - 1,248 (478)

The top adds 20 cells (the reset synchronizers). The netlist has 27,744 cells and 8,191 registers against 26,380
and 8,190 for revision C's flat synthesis, 5.2% more cells and 4.5% more area. Level 9 keeps ``opv_q``, whose
output no level reads, and gates behind tied inputs stay at the borders (level 9 has no children). The synthesis
estimate misses the 9.4 ns target by 0.79 ns (revision C: 0.92 ns) on the same APB counter, from a timing of the
whole netlist with long wires and no repair. The planned size of 27,000 cells (ceiling 54,000) stands.

Outline and utilization
-----------------------

The die takes the most whole sites and rows inside the slot: 5,365 sites of 0.46 um and 567 rows of 2.72 um,
2,467.90 x 1,542.24 um (1.600:1), 3,806,094 um2 against the bound of 3,806,890 um2 and revision A's
4,761,131 um2 (79.9%). The core keeps revision A's margins (10.12 um east and west, 10.88 um north and south) and
is 2,447.66 x 1,520.48 um, 3,721,618 um2.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - content of the core
     - area (um2)
     - share of the core
   * - macros
     - 1,713,352
     - 46.0%
   * - taps
     - 33,406
     - 0.9%
   * - netlist cells with scan flip-flops, at the floorplan
     - 350,495
     - 9.4%
   * - utilization at the floorplan
     -
     - 56.4%
   * - spare cells
     - 6,726
     - 0.2%
   * - routed cells with the spares (tree, repair, hold buffers)
     - 410,775
     - 11.0%
   * - utilization of the routed layout
     -
     - 58.0%

The plan's 57.5% took revision C's routed cells (387,428 um2). The kept modules cost the other 23,347 um2, half a
point. The placed-design check holds the utilization at the floorplan to 56.4% within a point, and the densest
27.2 um square with flip-flops to 75% of cells: revision A routed with 68% there and the derivative places 67%,
and a square much fuller than that leaves no room for a later hold or spare fix beside the flops.

Macros and channels
-------------------

The macros keep revision A's U, orientations and channel rules (60 um on every macro edge, 100 um inside each side
column), with the level-6 column 150 um off the west edge. ``flow/macro_place.tcl`` places them, with top edges
0.8 um above a multiple of 6.9 um.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - places (um, lower-left)
     - space left
   * - north row, L7a L7b L8a L8b at y 1,073.0
     - x 70.38, 610.42, 1,377.70, 1,917.74
     - 60.3 um to each side edge, 287.5 um between L7b and L8a
   * - west column, L6a over L6b at x 160.54
     - y 610.70 and 107.00
     - 64.8 um under the north row, 106.2 um between, 96.1 um above the core edge
   * - east column, L9a over L9b at x 1,714.42
     - y 591.66 and 74.16
     - 64.8 um under the north row, 101.0 um between, 63.3 um above the core edge, 60.3 um to the east edge
   * - centre
     - between the columns' 60 um channels
     - 954.1 um wide, 1,002.1 um from the core's south edge to the north row's channel (942 um above a 60 um
       south channel)

The APB block has no region of its own. Held in the west channel, its 1,036 nets to the core and the pin buffers
needed more tracks across the level-6 column than there are, and global routing failed. Left free, the placer
puts most of it in the channel opposite its pins and the rest in the centre, and the layout routes with less wire
and power than with the column at revision A's 60 um (runs/compact.rst).

Pins and grid
-------------

The pins keep revision A's edges, layers and order. ``flow/srg_compact_pins.tcl`` fixes each of them; ``make
compact-pin-places`` generates it from revision A's pin places. South edge pins move with the middle of the die by
318 met2 tracks (146.28 um). The input stream's pins are then held east of 650.21 um, beside the level-6 column,
in revision A's order and at least 0.92 um apart.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - edge, layer
     - span (um)
   * - ``s_axis_*``
     - south, met2
     - 650.21 to 1,203.59
   * - ``rst_n``, ``clk``
     - south, met2
     - 1,219.23 and 1,220.15, within 15 um of the middle (1,233.95)
   * - ``m_axis_*``
     - south, met2
     - 1,264.31 to 1,336.07, west of the level-9 column (1,714.42)
   * - APB, ``pclk``, ``presetn``, ``irq``, ``test_mode`` and scan
     - west, met3
     - revision A's places, 22.10 to 861.22, opposite the APB block

The grid is revision A's (``flow/pdn.tcl``): met4 stripes 1.6 um wide every 54.4 um from 37.32 um east of the
die's west edge, and met5 straps 1.6 um wide every 13.6 um from 24.48 um above its south edge, VSS and VDD in
turn, which reach both side edges and are the supply pins (55 VDD, 56 VSS). The chip's straps continue them.
Every macro's ring bars meet the straps.

Spare cells
-----------

48 groups stand on a grid of eight by six over the core, each at the free place nearest its grid point, also in
the macro channels. A group holds two ``sdfrtp_1`` (the core's reset flip-flop with scan), the twelve gates and
buffers that the netlist uses most, and two ``conb_1``, 16 cells over two rows: 768 cells, 2.2% of the placed
cells. The groups are placed and fixed before global placement (``flow/srg_compact_place.tcl``), and their cells
and tie nets are dont_touch, so repair, resizing and fill leave them.

- Logic inputs are tied through the group's tie cells, no more than 21 loads a tie, and outputs are open. Each tie
  cell keeps a free site on both sides between cells of its group, since legalization never moves a fixed cell
  and the kit's npc.2 rule forbids ``conb_1`` beside some gates.
- Each flip-flop takes D, SCD and SCE low and RESET_B high. Its clock comes from ``clk`` at placement, and after
  the tree from its nearest ``clk`` leaf buffer (``flow/srg_compact_cts.tcl``), so it is a clocked register like
  any other and adds 96 sinks to the tree; since release 1.9 a leaf of the first or second drive that reaches one
  beyond 100 um takes the fourth drive, as in the five flop levels derivative, which keeps the register clock pins
  under 150 ps at tt. A flip-flop with a tied clock would be an unclocked register.
- The stitch step and the chain checks leave every ``spare_*`` flip-flop off the scan chains.

``scripts/check_spares.tcl`` (``make compact-spares`` on the placement, ``compact-spares-final`` on the final
layout) counts the groups and checks each one as above. The hand-off list of the spares, with each cell's type and
place, is doc/srg_compact_spares.txt, written from the final layout by ``make compact-spare-list``.
Sign-off's structure check names no spare cell, so no allowance lists them.

Clock tree and closure
----------------------

The tree is revision A's: a trunk from the south-centre clock pin to four taps, the tree builder below, and the
SRAM read branches set 0 to 0.2 ns ahead of their macro clock pins. The farthest macro clock pin is level 8's
macro A at 3.196 ns at ss, the nearest sink a spare flip-flop at 2.606 ns.

A closing ECO runs on the routed database with the extracted parasitics of all three corners
(``eco/srg_compact_closure.tcl``). It chooses the clock cells of each read port near either end of its window again,
as the 100 MHz grade's read race stage does, and gives every gate with an input on a tie cell and four or more
loads at least the second drive strength of its kind. Our router's timer takes such a gate's output as a constant
and leaves its net out of repair, where sign-off's timer still works out its transition (two ``a22oi_1`` of level
9 drove 1.28 ns in the first layout). It then repairs transitions on the extracted wires and places and routes
what changed with every other cell locked.

Budgets
-------

Setup slack at ss by path class on the final layout (``make compact-path-classes``), against revision A's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - path at 12.8 ns
     - budget (ns)
     - revision A routed
     - derivative routed
   * - compare to next level's macro address
     - 11.9
     - +2.425 ns worst of all
     - +3.033 ns
   * - read register to node flip-flop or macro write pins
     - 11.4
     - within the worst
     - +3.122 / +3.227 ns
   * - stream and APB ports, the index register included
     - 6.8 in, 6.0 out
     - within the worst
     - +2.848 ns
   * - macro clock pins, farthest
     - 3.5 insertion
     - 3.146 ns
     - 3.196 ns


Metal revision M1
=================

The next chip's base layers are taped out with the compact derivative. Its flash writer numbers the runs of each
stream from that stream's first run, so metal revision M1 (``srg_compact_m1``) restarts the run index with each
stream (interface description, section Run index). Everything else behaves as in revision C. The change is made on
the derivative's routed database with its spare cells and metal only: every cell keeps its type and place, and
the base layers up to li1, the met5 straps and via4 stay as released. Only mcon, met1 to met4 and the vias between
them change. Revisions A to C, the grade and the derivative stay as released.

Stream ends
-----------

The egress learns of a stream's end from the sequencer's ``clr``, which is high for the 512 cycles of CLEAR. CLEAR
starts at s + 10, after the last flush op's level-9 step (s is the last flush slot), so every record of the ended
stream is in the egress FIFO or gone by then, and the next stream's first record is pushed no earlier than about
s + 2,572 (op 1,024 of its fill). Neither ``clr`` alone nor an empty FIFO marks the boundary. Credit counts only free
entries, so with ``m_axis_tready`` low from s + 1 the next stream's fill ops return their credit and its first
record B0 is pushed behind the old stream's last record R at about s + 2,572. If ``tready`` stays low until
s + 3,001, R leaves then with B0 right behind it. An index restarted at the first empty-FIFO cycle after ``clr``
would give B0 the old stream's next index and restart a few records later, in the middle of B0's run, and one
restarted by ``clr`` alone would give R's own index to the rest of the old stream.

The egress therefore marks the FIFO entry that holds a stream's last record (``stream_end``, one bit for each
entry, reset with the core):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - next state
   * - ``stream_end[i]``
     - the mark of the entry that moves into entry i with this cycle's pop, or of entry i without a pop; and set
       while ``clr`` is high if entry i is the last valid entry (entry i valid and entry i + 1 empty), before the
       pop's shift
   * - run index
     - 0 at the transfer of a marked record, and 0 while ``clr`` is high with the FIFO empty after this cycle's pop;
       else as in revision C

No push happens while ``clr`` is high, so the last valid entry then always holds the ended stream's last record,
and marks only ever sit on valid entries. A restart and a step fall in the same cycle when a marked record (always
a TLAST record) leaves, and the restart wins, so the next record carries 0 whether it leaves in the next cycle or
thousands of cycles later. The restart while ``clr`` is high with the FIFO empty covers a last record that left
before it could be marked.

The plan marked every entry that is valid while ``clr`` is high and restarted at the pop of the last marked one.
That fails when two stream ends wait in the FIFO at once. A stream of one or two records ends while the previous
stream's last record still waits (``m_axis_tready`` low for more than about 4,600 cycles); its CLEAR then marks
both streams' records, and the short stream's first record takes the old stream's next index. Marking only each
stream's last record keeps every boundary, and costs the same four flip-flops. The bench holds such cases
(``lengths``), and a copy with the plan's rule fails exactly those.

The RTL change is a patch in ``eco/`` (``srg_m1_rtl.patch``) applied after revision C's, with the model's and the
bench's (``srg_m1_model.patch``, ``srg_m1_tb.patch``). It touches the egress, its counter module and the top's
connection of ``clr``. ``make m1-sources`` applies them to copies.

Reference netlist
-----------------

M1's netlist for sign-off's equivalence comes from the derivative's synthesis with kept modules on the twice-patched
RTL. Synthesis keeps one set of border times for each module, so the egress with its new ``clr`` port can't take a
second set beside the derivative's in the same file. The file was therefore written again
(``tools/srg_compact_m1_borders.txt``, by ``make m1-borders``) from a run that reads the derivative's file, in which
every other module keeps the derivative's times and the egress and its counter get new ones. The derivative keeps
its own file. ``scripts/compare_borders.py`` fails if any module but those two differs between the files, and
``scripts/compare_modules.py`` (``make m1-compare``) finds every module but the top, the egress and the counter
byte-identical to the derivative's netlist. The netlist has 27,777 cells (8,195 registers), 33 more than the
derivative's.

Cell map
--------

The spares nearest the change are groups 04 (above the egress, about 120 um from the index registers and 100 um
from the FIFO's valid registers), 03 (about 300 um west) and 11 (253 um above group 03). Each group holds one gate of
each kind, and the spare gates are the kit's weakest drives. From the ss Liberty with routed wire, ``a221oi_1`` and
``o21ai_0`` reach about 100 um within 1.0 ns, ``nor2_1`` and the other complex gates 150 to 200 um, ``nand2_1``,
``a22o_1``, ``inv_1`` and a flip-flop's Q about 300 um, and ``buf_2`` and ``inv_2`` more than 500 um. The map follows
from that:

- Group 04 masks the next state of the four index registers with the restart, each bit behind a gate that reaches
  them (``a22o_1``, ``buf_2``, ``inv_2`` and ``inv_1``). The counter's own gates can't drive group 04, so bits 1 and
  3 are decoded there again from its stronger nets. Bit 3 goes through an XOR whose second input carries the
  counter's carry, or on a restart the index bit itself, so that the restart clears it. Group 04 also forms the
  restart from the buffered copy of ``pop``, the mark of entry 0, ``clr`` and the head's valid after the pop.
- Group 03 holds the marks of entries 0 and 1, group 11 those of entries 2 and 3. Each valid register drives one
  receiving gate at group 03's near edge: ``valid[0]``, ``valid[1]`` and ``valid[2]`` reach it within 1.0 ns only
  so. Group 03 passes ``valid[2]`` and ``valid[3]`` on to group 11, and group 11 passes its ``clr`` complement and the
  entry-2 hold term back.
- Group 11 is taken before 05 and 12, because the marks of entries 2 and 3 exchange five nets with group 03, and
  group 11 lies 253 um above it where 05 and 12 lie about 580 and 550 um away.
- The far loads of ``pop`` hang on its buffered copy that drives the FIFO's record shift, not on ``pop`` itself,
  which lies on the path from ``m_axis_tready`` to the counter.

The map takes 35 spares, 4 flip-flops and 31 gates, listed with their functions in the ECO note
(doc/srg_compact_m1_eco_note.txt).

The ECO
-------

``eco/srg_compact_m1.tcl`` (``make m1``) runs on the derivative's final database with its extracted parasitics and
writes its results under build/compact_m1. It

- finds by query the FIFO's valid registers, ``pop`` and its buffered copy, the branch of the ``clr`` tree that
  passes nearest the egress, the index registers and the gates of the counter,
- takes the spares by name, clears their dont_touch, moves every used input off its tie cell and connects the
  outputs, and removes the tie nets left without loads unless a tie cell would lose its last connection,
- connects each mark's reset pin to the nearest branch of the core reset, keeps its clock pin on its ``clk`` leaf
  and joins it into the scan chain that passes nearest, between two of its registers, with the scan enable of that
  chain (two marks into chain 0 and two into chain 2, each now 1,147 long),
- estimates every changed net's transition on placement wires at ss before routing and stops above 0.9 ns,
- routes only the changed nets again, incrementally, with no repair, so no cell or diode is added.

It writes the list of spares that it takes with each changed chain's length (spares_taken.txt). The scan shift
simulation, the chain check and the spare check read that list: taken spares are ordinary cells there, and the
untaken ones are checked as before. The hand-off spare list drops the taken cells
(doc/srg_compact_m1_spares.txt). The ECO note is generated from the stage's record, the derivative's spare list
and a layer-by-layer XOR of the two GDS files (``scripts/compare_masks.py``), which fails if any base layer, met5 or
via4 differs. ``make m1-image`` draws the area of the change (doc/images/m1_eco.png).

Budgets of the new paths
------------------------

``make m1-paths`` times the new paths on M1's extracted layout with revision B's limits. The figures are from the
layout of commit 056032d.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - path at 12.8 ns
     - budget (ns)
     - path at ss (ns)
     - slack
   * - ``clr`` to the marks
     - 11.9
     - 6.32
     - +4.824 setup, +1.335 hold at ff
   * - marks to the index registers
     - 11.9
     - 2.63
     - +7.562, +0.675 hold
   * - FIFO valid registers to the index registers
     - 11.9
     - 4.81
     - +5.438, +0.890 hold
   * - marks to the marks, FIFO valid registers to the marks
     - 11.9
     - 1.46, 3.02
     - +9.306, +7.223; +0.314, +0.594 hold
   * - ``m_axis_tready`` to the marks
     - 6.8
     - 3.00
     - +3.395, +0.395 hold
   * - ``m_axis_tready`` to the index registers
     - 6.8
     - 4.79
     - +1.469, +0.582 hold
   * - scan hops into and out of the marks, hold at ff with 60 ps
     - 0
     -
     - +0.220 and +0.264
   * - every changed net, transition at ss
     - 1.0
     - 0.812 estimated
     - worst routed 0.996 (``valid[0]`` at group 03)

The register paths count from the launching register's clock pin and the port paths from the port, against the
budgets of section Revision C. The transitions of ``valid[0]`` and ``valid[1]`` at group 03 (0.996 and 0.995 ns) are
the change's thinnest margins, since those registers' Q also drives their own FIFO logic.


Five flop levels derivative
===========================

The derivative ``srg_fl5`` is the configuration ``FLOP_LEVELS`` = 5 laid out anew: level 5's 32 nodes leave their
flip-flops for a fifth macro pair of 256x32 macros, so the heap is held in ten macros, with capacity, throughput
and latency unchanged. The controller's next part has a shorter scan test budget and wants more of the heap under
parity. About 2,000 flip-flops leave, the seven ``clk`` chains shorten from 1,144 to 859, and parity covers 992 of
the 1,023 nodes instead of 960. It takes metal revision M1's function (the run index in ``m_axis_tdata[63:60]``,
restarting with each stream), revision B's 60 ps of hold uncertainty and 1.0 ns transition limit, and every other
target of revision A, the 45% outline rule included. Its limits are the compact derivative's with a cell ceiling of
46,400 and a die area of at most 5,700,000 um2 (``make limits`` holds them so). Revisions A to C, the grade, the
compact derivative and M1 stay as released. The runs that decided it are in runs/fl5.rst.

Function
--------

The RTL and bench are M1's patched copies with two more patches from ``eco/``: ``srg_fl5_rtl.patch`` sets the top's
default ``FLOP_LEVELS`` to 5, since the bench can't override parameters, and ``srg_fl5_tb.patch`` makes level 5 an
SRAM level for the bench too. ``INJECT`` then accepts levels 5 to 9 and refuses 0 to 4 and 10 to 15. The parity run
injects at every level from 5 to 9 and checks ``LEVEL`` 5 with ``ADDRESS`` 22, level 5's node on the planted path.
In that case the next op reads the level-5 pair in the cycle of the write, so the bad word reaches the check through
level 4's forward and not through the macro, and a second case reads it from the macro long after the write. The
model needs no change. This bench was the first simulation of the ``FLOP_LEVELS`` 5 branches of the RTL, and it
found no fault in them. A copy whose level-5 injection enable is tied off fails it, where M1's bench passes it.

The RTL was frozen when this bench passed (commit 99ecec9), and the border times and the outline below come from
the synthesis of the frozen copy.

The derivative is timed with revision A's constraints of each mode followed by revision B's file, as the compact
derivative and M1 are. None of them names a level-5 flip-flop or instance, and the sign-off configuration's
SRAM pin list (``*.u_macro/addr0*`` and the like) takes in level 5's macros as they are, so nothing needed adapting.

Synthesis
---------

Synthesis keeps the compact derivative's units as modules with fixed ports (``tools/synth_fl5.tcl``), with level
5 now an SRAM level module, against border times of its own that were written once from the frozen RTL and are
committed beside the script. A run that reads them gives the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - plan (revision A's flat run at 5)
     - derivative
     - compact derivative
   * - standard cells
     - 23,190
     - 24,385 (+5.2%)
     - 27,744
   * - registers
     - 6,181
     - 6,190
     - 8,191
   * - level 5's module, cells (registers)
     -
     - 1,815 (329)
     - 5,228 (2,345)

Synthesis counts 24,395 cells with the ten macros. The kept modules add 5.2% of cells, as in the compact
derivative, so the planned size is corrected to about 24,400 cells. The ceiling of 46,400 stands. The outline
below counts 24,385 cells, of which 6,190 flip-flops, at their scan twins' area.

Outline
-------

``make fl5-outline`` runs the project's outline script (``flow/size_outline.tcl``) on the frozen netlist. Standard
cells with their scan flip-flops (309,305 um2 with the spare groups), taps (1.64% of the free rows) and the ten
macros (8 x 190,713 + 2 x 284,538 = 2,094,777 um2) fill 45% of the core. The 115 spare groups of the layout (140.13
um2 each, 16,115 um2) are counted with the cells. With revision A's margins the core is 2,964.24 x 1,844.16 um
(5,466,533 um2) and the die 2,984.48 x 1,865.92 um (1.600:1 to the nearest site and row), 5,568,801 um2 against the
ceiling of 5,700,000 um2. The placed-design check measures 44.6% at the floorplan, against 45% within a point,
and the routed layout fills 45.8% (sign-off's placement figures, run fl5-record).

Floorplan
---------

The macro LEF blocks met1 to met4 over nearly the whole macro, so no wire crosses a column of macros, and every wire
between the centre and the west side passes through the gap between L5a and L5b, the channel above the west
columns, or under level 5. Level 5's step sits in that gap and level 6's step in the channel between the columns.
``flow/srg_fl5_macros.tcl`` finds the ten macros by name and places them, with top edges 0.8 um above a multiple of
6.9 um.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - places (um, lower-left), orientation
     - space left
   * - north row, L7a L7b L8a L8b at y 1,397.30
     - x 70.38, 610.42, 1,894.28, 2,434.32; MY, R0, MY, R0
     - 60.3 um to each side edge
   * - level 6, outer west column
     - x 70.38, y 893.60 and 389.90; MY, R180
     - 106.2 um between the pair, 379.0 um under it
   * - level 5, inner west column
     - x 700.58, y 893.60 and 245.00; MY, R180
     - 251.1 um between the pair, 234.1 um under it
   * - level 9, east column
     - x 2,231.00, y 915.96 and 398.46; R0, MX
     - 101.0 um between the pair, 60.3 um to the east edge
   * - channels
     - 150.4 um between the west columns, 106.2 um above them
     - centre 1,050.6 um between level 5's and level 9's channels

Port 0 of each west macro has its address pins on the east face and its data toward the pair's own gap, so level
6's port 0 faces its step in the channel and level 5's faces its gap and the centre, where level 4's lookahead
addresses the left child and level 5's step writes it. Level 4's port-1 address runs to level 5's far face, and
level 5's step to level 6's port-1 pins on the west face.

We sized the three channels from the wires that must pass them. The nets between the centre and the west side are
level 4's record, sibling and position to level 5, level 5's forward and read data back, the link from level 6 to
level 7 and level 7's writes, about 330 to 550 nets. Horizontal wires take met3 (0.68 um pitch) and vertical ones
met2 (0.46 um), each to at most 75% of its tracks after the rows, read registers and pin buffers in the channel,
with met1 left to the cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - channel
     - width
     - met3 or met2 tracks at 75%
     - routed nets across it
   * - level 5's gap (level 5's step)
     - 250 um
     - 275 met3
     - 288 (100 on met3, 188 on met1)
   * - above the west columns
     - 100 um
     - 110 met3
     - 196 (73 on met3, 125 on met1)
   * - under level 5
     - 234 um
     - 258 met3
     - 24
   * - between the columns (level 6's step), across
     - 150 um
     - 244 met2
     - 84 (52 on met2, 34 on met4)

The routed nets were counted on the final layout of commit 9469781, which the release run repeats, where wires
cross the middle of level 5's column, and across the middle of level 6's pair gap for the step channel
(``make fl5-channels``). The router used met1 for many long horizontal runs, so met3 carries 27% and 47% of its
tracks in the gap and above the columns. The 100 um above the columns is the fullest
channel, and a narrower gap would push more wires into it.

Pins and grid
-------------

The pins keep revision A's edges, layers and order. ``make fl5-pin-places`` moves the south edge pins with the
middle of the die by 243 met2 tracks (111.78 um) and keeps revision A's west edge places, opposite the APB block in
the south-west corner (``flow/srg_fl5_pins.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - edge, layer
     - span (um)
   * - ``s_axis_*``
     - south, met2
     - 132.25 to 1,461.65, west of the middle
   * - ``rst_n``, ``clk``
     - south, met2
     - 1,477.29 and 1,478.21, within 15 um of the middle (1,492.24)
   * - ``m_axis_*``
     - south, met2
     - 1,522.37 to 1,594.13, east of the middle
   * - APB, ``pclk``, ``presetn``, ``irq``, ``test_mode`` and scan
     - west, met3
     - revision A's places, 22.10 to 861.22

The grid is revision A's (``flow/pdn.tcl``), with its met4 stripes and met5 straps at their pitch and offset from
the die's south-west corner, and every macro's ring bars on the straps.

Read registers and clock
------------------------

Each port's read registers hang below one clock buffer of their own and must lie together. In the first layout
the placer split level 7's port-1 registers of macro B above and below the north row, and that branch reached
3.78 ns of insertion and 1.16 ns of clock transition at ss. The derivative therefore takes the 100 MHz grade's read
register bands for global placement (``flow/srg_100m_read_regions.tcl``): below the north row, east of level 6's
column in the step channel, east of level 5's column and west of level 9's, 100 um deep beyond each 60 um pin
channel. They come out again after global placement, and each scan input then gets a buffer at its port.

The tree is revision A's trunk from the south-centre clock pin to four taps, with the tree builder below and the
SRAM read branches 0 to 0.2 ns ahead of their macro clock pins. Each tap sits at the centre of its quarter's
sinks, so the two western taps stand at (1,185, 454) and (1,250, 1,205) um, at the east edge of level 5's column,
and reach the west columns and the north row with five to seven levels of the tree builder's buffers (level 7's
macro A through ``clk_tap_01`` in 3.414 ns, level 6's macro B through ``clk_tap_00`` in 3.066 ns). The farthest sink, the port-1 clock pin of level 7's
macro A, is reached in 3.414 ns at ss, against the plan's 3.3 to 3.4 ns to L7a and the 3.5 ns limit. The spare
flip-flops stay off the clock net while the tree is built (below). The closing ECO is the compact derivative's
(``eco/srg_compact_closure.tcl``); in the layout of commit 9469781 it chose the cells of seven read ports again.

Spare cells
-----------

Spare groups of the compact derivative's kinds (two ``sdfrtp_1``, its twelve gates and buffers and two ``conb_1``,
16 cells) stand on a grid of 15 by 9 points, 197.6 x 204.9 um apart, each at the free place nearest its point
(``flow/srg_fl5_place.tcl``). A point more than 60 um inside a macro gets no group, and a point nearer the macro's
edge takes the channel beside it. Skipping every point on a macro gave 75 groups, but the cells in the 60 um
channels above the north row, which hold the pin buffers of the macros' far edges, were then 604 um from the
nearest group. The 115 groups (1,840 cells, 16,115 um2) leave no standard cell more than 227 um from the centre of
its nearest group on the placement, and ``make fl5-spares`` fails above 250 um. The plan's 80 groups assumed the
rows to be one area, where much of them are channels one group wide.

The spare flip-flops can't be sinks of the tree builder as in the compact derivative. Many groups stand in channels
far from every other sink, and the builder then balanced the whole tree to them and held every sink about 0.6 ns
later (3.682 ns at level 8's macro A). They therefore stay off the clock net while the trunk and the tree builder
run (``flow/srg_fl5_trunk.tcl``). After the tree, the 133 spare flip-flops more than 150 um from every leaf hang on
one ``clkbuf_8`` below their nearest trunk tap, and the tree builder builds those four nets on their own
(``flow/srg_fl5_cts.tcl``). Every spare flip-flop then takes its nearest leaf of either tree, at most 230 um away,
and a leaf of the first or second drive that reaches one beyond 100 um takes the fourth drive, since a ``buf_1``
leaf gave two spare flip-flops 200 um away 403 ps of clock transition at tt, against sign-off's 150 ps. Leaves
that take spare flip-flops nearer than that keep the drive chosen for their own sinks, and in the layout of
release 1.9 eleven of them, with spare flip-flops 70 to 100 um away, gave 101 register clock pins up to 226 ps at
tt. The closing stage therefore steps up every leaf that drives a spare flip-flop, within its kind, until no pin
on its net reads over 0.2 ns at any corner on the extracted wires (``SPARE_LEAF_MAX_SLEW``, about 130 ps at tt);
in the layout of release 1.10 it stepped up 20 of the 103 such leaves, and the worst register clock pin is
130.9 ps at tt. The spare
check, the hand-off list (doc/srg_fl5_spares.txt) and the chain checks treat the spares as in the compact
derivative. The same hook gives ``buf_2`` to the five ``buf_1`` that repair left as SRAM pin buffers, which gave up
to 0.335 ns against the 0.2 ns of section Timing budgets.

Budgets
-------

Setup slack at ss of the plan's rows. The address paths are checked on the placement (``make fl5-paths``), and
every path class on the final layout of commit 9469781 (``make fl5-path-classes``), which the sign-off record
repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - path at 12.8 ns
     - budget (ns)
     - plan
     - derivative
   * - level-4 step to level 5's macro address
     - 11.9
     - port 0 about 0.4 mm, port 1 about 1.1 mm
     - +2.813 ns (5a port 0) to +3.787 ns at placement; +2.539 ns for every address path routed
   * - level-5 step to level 6's macro address
     - 11.9
     - as revision A's worst path, +2.425 ns
     - +2.269 ns (6a port 1) to +2.702 ns at placement
   * - level-5 macro read data to its read registers
     - 11.4
     - registers at the pair
     - +2.954 ns, the worst read data path of every level, routed
   * - farthest macro clock pin
     - 3.5 insertion
     - 3.3 to 3.4 ns to L7a
     - 3.414 ns, level 7's macro A port 1
   * - ``m_axis_tready`` to the marks and index registers
     - 6.8
     - M1's function in RTL
     - +2.497 ns, the worst port path, routed

Against M1 and revision A
-------------------------

No power target is set. Power is sign-off's at ss with the workload run's activity and 8 mW per macro, so the
macros' share is an estimate, as for every level.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision A
     - M1
     - derivative
   * - registers (synthesized)
     - 8,186
     - 8,195 (the four marks on spare flip-flops)
     - 6,190
   * - scan chain length on ``clk``
     - 1,144
     - 1,144 to 1,147
     - 855 to 859
   * - macros
     - 8
     - 8
     - 10
   * - standard-cell area, placed (um2)
     - 387,165
     - 410,775
     - 353,583
   * - die area (um2)
     - 4,761,150
     - 3,806,094
     - 5,568,801
   * - power at the workload's activity (mW)
     - 129.9
     - 131.1
     - 154.3 (113.0 of it in the macros)
   * - wire length (m)
     - 2.29
     - 2.21
     - 2.41

The derivative drops 2,001 registers and 34,000 um2 of cells against M1, but its die is 46% larger for the two
macros and the 45% rule, and it draws 23 mW more. The SRAM Liberty charges each port's clock energy at every
edge whether or not the macro is selected, so the fifth pair's clock energy outweighs the flip-flops that leave.
The figures of the derivative come from the sign-off record (run fl5-record), those of revision A and M1 from the
release 1.5 run.


Low-power stepping
==================

The low-power stepping ``srg_lp`` is a new layout of revision C's function (the run index in ``m_axis_tdata[63:60]``)
for a stepping of the controller that keeps the current chip's top level and asks the block for less power at the
same throughput. It keeps revision A's outline (2,760.92 x 1,724.48 um), pins, macro places and orientations and
power grid, so the chip takes it in the slot of revisions A to C. It meets revision B's bars (60 ps hold
uncertainty, 1.0 ns signal transition) and every other target of revision A, and its power at the workload's
activity, at ss 1.60 V 100 C in ``func``, must not exceed 120 mW, where revision C draws 129.94 mW in the release 1.6
run. Its limits are the compact derivative's with a cell ceiling of 52,800, revision A's die area of at most
4,761,152 um2, and the power goal with its mode and corner (``make limits`` holds them so). Revisions A to C, the
grade and the derivatives stay as released.

The saving comes from clock edges at which nothing loads. A macro port draws its clock energy at every edge whether or not
it is selected, and most of the heap's step registers load once in two cycles through an enable. The stepping gates
both. Its figures come from the sign-off record of the stepping (run lp-record) unless a row names another run.

Function
--------

The RTL is revision C's patched copy with one more patch, ``eco/srg_lp_rtl.patch``, which ``make lp-sources``
applies to copies. It adds 43 clock gates to the 62 node gates that levels 1 to 5 already have, 105 in all. Each is
an ``srg_clock_gate`` (``sdlclkp``) with ``test_mode`` on its test enable.

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 48

   * - gate
     - count
     - enable
     - clocks
   * - ``u_gate0`` in each SRAM wrapper
     - 8
     - ``~csb0``
     - the macro's ``clk0``
   * - ``u_gate1`` in each SRAM wrapper
     - 8
     - ``~csb1``
     - the macro's ``clk1``
   * - ``u_op_gate``, levels 1 to 9
     - 9
     - ``~step``
     - the op from above (``act_q``, ``opv_q``, ``rec_q``, ``sib_q``), and ``read_sel_q`` in the flop levels
   * - ``u_step_gate``, levels 1 to 9
     - 9
     - ``step``
     - ``pos_r`` and the winner (``win_q``, or ``win_a_q`` and ``win_b_q``), and ``pos_hot``, ``read_l_q`` and
       ``read_r_q`` in the flop levels
   * - ``u_hit_gate``, levels 1 to 9
     - 9
     - ``step | clr``
     - the forward hits ``hit_l_q`` and ``hit_r_q``
   * - node gates of levels 1 to 5, as in revision C
     - 62
     - the node's write
     - one node register each

A phase gate's enable is the whole load condition of its registers, in place of revision C's enable on every
flip-flop. Its clock therefore has an edge in exactly the cycles in which revision C's registers load and none in the
cycles in which they hold, so every register takes the same value in every cycle. The hit registers also load
during the clear, where they are set to 0, so a gate enabled by the step alone would hold them where revision C
clears them (review finding L5). They get a third gate per level, which makes 27 phase gates where the plan gave two
a step, 18.

A macro port whose chip select is high does nothing at a clock edge, so the edge that its gate removes changes
nothing in the macro. The gate's enable is the inverse of the chip select at the wrapper's input, the same signal
that reaches the macro's ``csb`` pin through its pin buffer for that edge. The macro's model also drives its read
data unknown after every edge, selected or not. The read registers never take the data of a deselected edge, so a
held value in its place changes nothing at them. ``test_mode`` opens every gate, so scan shift and capture clock
every register and macro port at every edge, as in revision C. The SRAM levels' read registers (512 bits, 32 at each
of the 16 ports) stay on the free clock with revision C's enables (section Clock tree at the port gates).

The bench is revision C's locked bench with revision C's locked patch, which sign-off runs unchanged. The RTL was
frozen when it passed on the patched copies, 16 of 16 items (commit 519e57c). A port gate that opens in a cycle where
its port is deselected changes no output, so the bench can't see it. We therefore bind a checker of our own into the
design (``tb/srg_lp_gating.sv``, a SystemVerilog ``bind``). At every ``clk`` edge with ``test_mode`` low it compares
each of the 43 new gated clocks with its load condition, or a port's clock with the chip select at the macro pin, and
counts a fault for an edge without a load and for a load without an edge. Sign-off's design check fails a bench that
reaches into the design, and its mutant runs simulate a flat netlist in which the bound checker has no target, so
``make lp-gating`` runs the checker with the bench in the simulator, all 12 runs. Each run passes with all 43 clocks
bound and no fault. In the workload run (27,134 cycles) the clocks run as follows.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - gated clock
     - edges in the workload run
     - share of the cycles
   * - port 0 of each macro, level 6
     - 25,796
     - 95.1%
   * - port 0 of each macro, level 7
     - 25,484
     - 93.9%
   * - port 0 of each macro, level 8
     - 24,752
     - 91.2%
   * - port 0 of each macro, level 9
     - 22,928
     - 84.5%
   * - port 1 of each macro, levels 6 to 9
     - 13,046
     - 48.1%
   * - each op and step gate, levels 1 to 9
     - 13,558 or 13,576
     - 50.0%
   * - each hit gate, levels 1 to 9
     - 14,088
     - 51.9%
   * - all 16 ports
     - 302,288 of 434,144
     - 69.6%
   * - all 27 phase gates
     - 370,998 of 732,618
     - 50.6%

Two copies made by hand show the checker at work. With the enable of level 7 macro B's ``u_gate1`` tied high the
bench passes all 12 runs and the checker fails all 12 (``GATING FAULT port level7 b clk1 clocked without a load``).
With level 7's step gate enable tied high both fail.

Sign-off's bench covers 100% of the lines and 99.5% of the branches of the patched copies and catches 28 of 30
mutants of its general draw and 18 of 20 control mutants, in ``make lp-bench`` and again in run lp-record, which
draws the same. The design review discusses the four survivors (section Low-power stepping), two of which touch the
port gates. The four-state simulation passes. Sign-off's equiv check proves the layout's netlist equal to the
synthesized one at every point, the clocks of all 8,190 registers included, and its rtl check proves the synthesized
netlist equal to the RTL but for 3 of 8,199 registers and 2 of 460 macro inputs, which rest on 64 random runs of
20,000 cycles.

Power by group
--------------

Before the RTL took its gates, we measured where revision C's 129.94 mW goes (``make lp-breakdown``,
runs/lp_breakdown.rst). Sign-off adds 8 mW to each macro, 64 mW that no design change moves. Of the rest, the 16
macro port clocks draw 26.61 mW, the clock tree 10.19 mW and the 2,223 step registers 6.81 mW. The planned gates were
estimated from those groups.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - plan (mW)
     - estimate from revision C's groups (mW)
   * - a gate at each ``clk1``
     - 6.7 to 6.9
     - 6.91, ``csb1`` high in 51.9% of cycles
   * - a gate at each ``clk0``
     - about 1.25
     - 1.26, ``csb0`` high in 4.9, 6.1, 8.8 and 15.5% of cycles at levels 6 to 9
   * - phase gates over the step registers
     - about 4.4
     - 4.90, up to 6.87 with the enable logic and the nets that carry ``step`` to it
   * - total, against the 9.94 mW needed
     - about 12
     - 13.07
   * - SRAM read registers left on the free clock
     - about 0.9 given up
     - 1.18 given up

The step registers are ``sdfxtp`` and ``sdfrtp`` with the enable built as logic in front (mostly ``a22o_1``), not
``sedfxtp`` as the plan took them, and there are 2,223 of them, not about 2,500. On these estimates the planned gates
reach the goal with about 3 mW to spare, so the RTL takes them and no further gate. The order bits (566 registers,
1.71 mW) would be the next group to gate.

Synthesis
---------

Revision A's flat synthesis script runs on the patched copies (``make lp-synth``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - plan
     - stepping
     - revision C
   * - standard cells, synthesized
     - about 26,400, as revision C
     - 23,461
     - 26,380
   * - registers
     -
     - 8,190
     - 8,190
   * - clock gates
     - 96
     - 105
     - 62
   * - placed cells with scan, tree and repair
     -
     - 30,585
     - 32,500

Synthesis counts 23,469 cells with the eight macros. The registers are revision C's. The gates take the enable logic
off the step registers, 2,919 cells fewer than revision C, so the planned size is corrected to about 23,500
synthesized cells. The locked ceiling of 52,800 stands.

Floorplan, pins and grid
------------------------

The stepping runs revision A's flow settings with hooks of its own (``flow/srg_lp.mk``). The outline is revision A's
(``flow/outline.mk``), and ``flow/macro_place.tcl`` places the eight macros at revision A's places and
orientations. Every pin is fixed at revision A's layer and place by ``flow/srg_100m_pins.tcl``, which ``make
pin-places`` generates from revision A's final DEF, as for the 100 MHz grade. The grid is revision A's
(``flow/pdn.tcl``), with its met4 stripes and met5 straps at their pitch and offset. ``make lp-footprint`` compares
the stepping's abstract and pin order file with revision C's hand-off (``scripts/compare_footprint.py``). The size,
the 240 pins with their direction and use, the supplies' shapes and each signal pin's layer, edge and span along the
edge are revision C's, and so is the pin order. The 136 south pins reach 0.005 um deeper into the die, 0.490 um
against 0.485 um, as in the 100 MHz grade, whose pin places the stepping takes.

The floorplan holds 44.7% of the core in cells and macros by the placed-design check, where the plan gave about
44.5%, and CI holds it within a point of 44.5%. The routed layout fills 45.8%, against revision C's 46.1%, since
the gated registers need no enable logic in front.

Clock tree at the port gates
----------------------------

The tree is revision A's, a trunk from the south-centre clock pin to four taps with the tree builder below, and the
macro pins and read branches are set as in revision C. Two hooks place the new gates around it.

Before the tree (``flow/srg_lp_trunk.tcl``), each phase gate moves to the centre of the registers that it clocks, so
that the tree builder grows an even branch below it. Each port gate moves beside its macro clock pin, 8 um outside
the macro, where revision C's pin cell stands. Revision A's trunk follows, and the tree builder balances each port
gate's clock pin with the port's read registers.

After the tree (``flow/srg_lp_cts.tcl``), each port gate gets revision C's pin cell ahead of it (``clk_macro_7b1``
for port 1 of level 7's macro B), 16 um out from the pin, and the gate, the cell and the net between them are
dont_touch. Revision A's hook then runs revision C's search over the pair of pin cell and read buffer
(``flow/read_skew.tcl``) and keeps the pair that puts the port's read registers ahead of its macro pin inside a
window at every corner. The gate's delay hardly depends on its drive at one pin (0.39 to 0.40 ns at ss for
``sdlclkp_1``, ``_2`` and ``_4``), so it can't be sized to hold the race, and the pin cell ahead of it does that as
in revision C (review finding L2). The pin cell and the gate are both counted in the insertion to the macro pin. The
gate adds about 0.4 ns at ss to the pin side, more than revision C's read buffers could follow, so the read buffer
may also take two longer delay cells (``clkdlybuf4s25_2`` and ``clkdlybuf4s50_2``). As in the 100 MHz grade, the
pairs are held to 0.7 ns of transition on both cells' nets, 0.23 ns on the read buffer's and 3.4 ns of insertion.
The window is -0.12 to -0.02 ns on the flow's estimates, since extraction put the registers of some ports up to
0.07 ns further ahead of their pin at ss than the global routes did in the first layouts.

The gate sits on the pin side only, and its delay at ff is about a third of that at ss. On the worst ports the
registers therefore lead their pin by about 0.14 ns more at ss than at ff, which leaves about 60 ps of room in the
0.2 ns window, against 200 ps in revision C.

The read registers stay on the free clock behind their read buffers, with revision C's enables. A step gate ahead of
them would add 0.6 to 0.9 ns at ss and, through the race rule, move their macro pins past 3.5 ns at level 7 (review
finding L1). That gives up about 1.2 mW.

The project's read race check (``scripts/check_read_race.tcl``) stays structural. It checks every read register
against its macro's clock pin at every edge, as in revision C, with the gate in the pin's clock path. Port 1 is gated
off at the edge where its read registers capture, which in silicon removes that race, but the check takes no credit
for a gated edge. The gates add no timing exception. Each enable is timed to its gate like any register input, and
sign-off counts 10 exceptions, as for revision C.

A closing stage on the routed database (``eco/srg_100m_race.tcl``, the 100 MHz grade's read race stage) times the
layout on its extracted parasitics at all three corners and chooses the cells of a port again where its read
registers lie near either end of the window of 0 to 0.2 ns ahead of the pin. Its estimate of a branch that it
changes can be 65 ps off once the branch is routed again, so for the stepping it leaves alone every port that
extraction finds inside the window at ss and takes a port again only beyond 0.195 ns ahead of its pin or within
0.04 ns of it (runs/lp.rst, runs lp-4 and lp-6; 0.02 ns until release 1.9, whose first layout left level 7's macro
B port 0 at 28 ps ahead with data paths of 0.06 ns, 4 ps short of the race margin at ff). A read branch made later takes hold margin from the scan paths
into its registers, so the stage then repairs hold to 0.04 ns on the extracted wires before the changed cells find
their sites.

Where the data path from a macro's ``dout`` to its read register is short, no choice of clock cells keeps the race
margin at every corner: the check needs the path's early delay at ff over the register's skew against the pin
plus about 0.12 ns, and the skew may come to 0. In the layout of release 1.9 two registers of level 8's macro A
port 0 had 0.063 and 0.065 ns and failed by 12 ps. The timer sees the read data launched at the falling edge, so
no hold repair lengthens these paths. The stage therefore puts a delay cell at the D pin of every read register
whose path from a ``dout`` pin is under 0.15 ns at ff (``ECO_READ_DATA_MIN``; the early delay over the
constraints' 0.95 derate, as the check counts it), the first of ``buf_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1``
and ``dlygate4sd3_1`` that lifts it over that floor, and stops if setup at ss keeps less than 1 ns there. In the
layout of release 1.10, 31 registers take one (28 of level 7's macro B port 0 and three of level 8's macro A port
0), with at least 3.99 ns of setup left, and the race margin at ff is +0.097 ns.

The stepping is timed in each mode with revision A's constraints followed by revision B's file, as revision C is
(``signoff/srg_lp.toml``). Those files name ports and clocks only, never a register, pin or cell, so none needed
adapting for the gated registers.

Power recovery
--------------

Repair sized cells up on paths that now have slack to spare, since the enable logic in front of the step registers
is gone. After global routing (``flow/srg_lp_global_route.tcl``) the router's power recovery sizes them down again
while the setup slack at ss on the global routes stays above 1.4 ns, which leaves room over the plan's floor of
1.0 ns for extraction and the closing stage. It gains little. The first layout drew 113.95 mW (run lp-1), and with
power recovery and the closing stage 113.61 mW (run lp-2). On the final flow, recovery gains 0.05 mW for 0.27 ns of
setup slack (113.80 mW and +2.258 ns in a scratch run without it, runs/lp.rst), because it sizes down cells on paths
that seldom toggle. It stays, since it costs no target. The layout of run lp-record draws 113.75 mW with +1.987 ns
of setup slack at ss.

Budgets
-------

The table sets the plan's budget rows against the stepping's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - path or figure
     - budget
     - plan
     - stepping
   * - chip select to a macro port gate's enable
     - 12.8 ns less the gate's setup and its clock lead on the pin
     - as ``csb`` in revision A, a few hundred ps more
     - at least +1.987 ns of slack at ss, the worst of every path
   * - ``phase`` to a step's phase gates
     - 12.8 ns
     - a fan-out of 18 gates instead of about 2,500 enables
     - 27 gates, at least +1.987 ns of slack at ss
   * - insertion to the latest macro pin behind its gate
     - 3.5 ns
     - about 3.25 ns
     - 3.414 ns, level 8 macro B's ``clk1``
   * - read race at ff, macro pin behind its gate, read registers ungated
     - above 0
     - revision C +0.044 ns, no worse
     - +0.015 ns, at a level-7 read register of macro B's port 0
   * - hold buffers
     - under 8% of cell area
     - revision C 0.564%
     - 0.993% (914 buffers)
   * - setup slack at ss after power recovery
     - at least 1.0 ns
     -
     - +1.987 ns
   * - power at the workload's activity, ss 1.60 V 100 C, ``func``
     - 120 mW
     - about 118 mW, about 12 mW under revision C
     - 113.75 mW

Against revision C
------------------

Power is sign-off's at ss with the workload run's activity and 8 mW per macro. The SRAM Liberty is typical only, so
the macros' share is an estimate, as for every level. The port clocks and the step registers are split out as in
runs/lp_breakdown.rst. Revision C's figures come from the release 1.6 run and its breakdown, the stepping's from run
lp-record and ``make lp-power-groups``, which runs ``scripts/report_power_groups.py`` on its sign-off folder. The
clock, sequential and combinational rows are sign-off's own groups, each with its cells' leakage, and the leakage row
gives that of all cells and macros together.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - revision C
     - stepping
   * - power at the workload's activity (mW)
     - 129.94
     - 113.75
   * - macro adder, fixed
     - 64.00
     - 64.00
   * - macro port clocks, ``clk0`` and ``clk1``
     - 26.61
     - 18.44
   * - clock tree, the gates included
     - 10.19
     - 8.03
   * - sequential
     - 14.17
     - 11.32
   * - the 2,223 step registers, internal and switching
     - 6.81
     - 3.99
   * - combinational
     - 14.63
     - 11.67
   * - leakage
     - 0.33
     - 0.32
   * - standard-cell area, routed (um2)
     - 387,428
     - 373,550
   * - registers, synthesized
     - 8,190
     - 8,190
   * - clock gates
     - 62
     - 105
   * - step registers with their enable as logic in front
     - 2,223
     - none
   * - SRAM read registers with their enables
     - 512
     - 512
   * - ``clk`` insertion delay at ss
     - 2.516 to 3.146 ns
     - 2.558 to 3.414 ns
   * - read data race margin at ff
     - +0.044 ns
     - +0.015 ns
   * - read registers against their macro clock pin, every corner
     - -0.174 to -0.011 ns
     - -0.185 to -0.018 ns
   * - setup slack at ss, ``clk`` and scan shift
     - +2.427, +13.028 ns
     - +1.987, +13.395 ns
   * - hold slack at ss, tt and ff, 60 ps
     - +0.415, +0.172, +0.085 ns
     - +0.535, +0.239, +0.130 ns
   * - hold buffers, share of cell area
     - 0.564% (564 buffers)
     - 0.993% (914 buffers)
   * - wire length (m)
     - 2.29
     - 2.20

The stepping draws 16.19 mW less than revision C and 6.25 mW under the goal. The port gates take 8.17 mW off the
macro clocks, as the breakdown estimated (6.91 and 1.26 mW). The cells draw another 8.0 mW less, more than the 4.90
to 6.87 mW estimated for the phase gates. The registers draw 2.85 mW less, almost all of it in the step registers,
the clock tree 2.16 mW and the combinational cells 2.96 mW, since the enable logic and the nets that carried ``step``
to it are gone. The new gates themselves draw 0.19 mW.

Two figures come out worse than the plan expected, and both pass. The read race margin is +0.015 ns at ff at
``u_level7.read_l_b_q[26]``, where the data path from the macro takes only 0.060 ns, against +0.044 ns at a register
of the same port in revision C. It is the stepping's thinnest margin. That port's registers lead their pin by
0.02 ns at ff and by 0.16 ns at ss, so a larger lead at ff would put them outside the window at ss (section Clock
tree at the port gates). The insertion reaches 3.414 ns at level 8 macro B's ``clk1``, 0.16 ns later than the plan's
estimate and 0.086 ns under the limit.

These two paragraphs and the tables above give the layout of run lp-record (release 1.7). In the layouts of
releases 1.9 and 1.10 the read race stage widens its trigger and, since release 1.10, puts a delay cell on every
read data path under 0.15 ns at ff (section Clock tree at the port gates), and the margin is +0.097 ns at ff in
release 1.10; the README gives that release's figures.

Timing models for the chip
==========================

The chip times every instance of the block by the Liberty models of its hand-off, so a model that is kinder than
the block's own timing moves a failure out of the block into the chip, where nothing looks for it. From release 1.8
each model's arcs come from the level's flat timing with its own constraints and derates, and every model is
compared with that timing port by port before it is handed off. How the models are made and compared is in the
hand-off notes, section "Timing models", and what the chip adds is in the integration notes, section "Timing the
block at the chip".

Content
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - model
   * - derates
     - the block's, inside every arc: 5% on cells and nets, 10% on the SRAMs, late or early as each arc needs; the
       chip sets no derate on the block's cell
   * - input setup and hold
     - tables over the clock pin's and the input's transition, six points each, the budget's transition of each edge
       among them
   * - clock pin transition
     - indexes every setup, hold, clock-to-output and clock tree path table, up to a stated 0.75 ns at ``clk`` and
       ``pclk``, the block's clock path limit
   * - clock-to-output
     - a late and an early arc by the clock pin's transition and the load
   * - clock tree path
     - the insertion from the clock pin, minimum early and maximum late; the chip balances to the mean arrival
   * - resets
     - a recovery arc, the late path to the synchronizers plus recovery with no insertion taken off, and clear and
       preset arcs to the outputs
   * - uncertainty
     - none in the arcs; the chip's own, at least the block's, at the ports

Bars
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bar, every level, corner, port and check
     - value
   * - model kinder than the flat timing, at any point of the stated ranges
     - at most 10 ps
   * - model more pessimistic than the flat timing, at the budget point
     - at most 50 ps
   * - a port timed on one side only
     - fails

The 10 ps allowance is a quarter of the smallest hold uncertainty at the ports (40 ps in revision A), so a chip path
that passes hold at the block's port by its own margin keeps most of it. The points are those that the chip will use
most: the budget point (``buf_4`` on every input and clock pin, 20 fF on every output), zero, half and all of each
pin's stated range, and all inputs at the top of their range against the clocks at zero and the other way round.
Between table points the model interpolates, and the test points are table points. The 50 ps on the pessimistic
side keeps a model from hiding the block's margin, and is checked only at the budget point, where the chip's ports
are designed to sit.

The flat run counts the port budgets from a reference register, the register whose clock arrives closest to the
mean. Its output checks take back the clock reconvergence pessimism of the clock path that the reference register
shares with the launching register, 65 ps at ss in revision A and up to 212 ps in the low-power stepping, whose
reference register stands in the egress. A chip register shares none of that path, so the models keep the
pessimism, and their output slack at the budget point is up to 94 to 217 ps below the flat run's, by level, at ss.
Each level's figures stand in signoff/pending, and the comparison passes such a miss only where the flat run's
credit on that port accounts for all but 50 ps of it.

Results
-------

The figures are the largest amounts by which a model is kinder (at any point) or more pessimistic (at the budget
point) than the flat timing, over every port and check of the level, from the harness in the hand-off targets of
run tm-record on release 1.7's layouts.

============== ============== ============== ============== =========== ========== ==========
level          kind ss        kind tt        kind ff        pess. ss    pess. tt   pess. ff
============== ============== ============== ============== =========== ========== ==========
srg            3.5 ps         2.0 ps         1.3 ps         94.1 ps     54.4 ps    37.8 ps
srg_revb       3.5            2.0            1.3            94.1        70.2       48.9
srg_100m       4.0            2.3            1.5            136.7       90.1       54.2
srg_revc       3.5            2.0            1.3            121.6       54.4       37.7
srg_compact    3.4            1.9            1.3            119.6       67.4       46.6
srg_compact_m1 3.4            1.9            1.3            119.6       67.4       46.6
srg_fl5        4.1            2.4            1.7            106.7       159.0      74.4
srg_lp         3.9            2.3            1.5            216.5       104.5      47.5
============== ============== ============== ============== =========== ========== ==========

Every pessimism above 50 ps is at an output and is the flat run's reconvergence credit but for at most 50 ps.
