=======================
Nacrite-SRG interface
=======================

``srg`` takes records on one AXI4-Stream port and returns them as sorted runs on another.
Software sees a small APB register block with record and run counters, parity status and
an interrupt. This document gives what can be seen at the ports and registers, fully
enough to verify the block from them.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - name
     - width
     - dir
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 78.125 MHz (12.8 ns)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, released in ``clk``
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk``. ``clk`` and ``pclk`` may have
       any ratio and phase, each at most at its rated frequency
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low, released in ``pclk``
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     - input record valid
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     - input record accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - 64
     - in
     - clk
     - input record, layout below
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - marks the last record of a stream
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - output record valid
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     - output record taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - 64
     - out
     - clk
     - output record, layout below
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - marks the last record of a run
   * - ``psel``
     - 1
     - in
     - pclk
     - APB select
   * - ``penable``
     - 1
     - in
     - pclk
     - APB access phase
   * - ``pwrite``
     - 1
     - in
     - pclk
     - APB write when high
   * - ``paddr``
     - 12
     - in
     - pclk
     - APB byte address
   * - ``pwdata``
     - 32
     - in
     - pclk
     - APB write data
   * - ``prdata``
     - 32
     - out
     - pclk
     - APB read data, valid in the access phase of a read
   * - ``pready``
     - 1
     - out
     - pclk
     - low during the APB reset, high from one ``pclk`` edge after it
   * - ``pslverr``
     - 1
     - out
     - pclk
     - error response, valid in the access phase
   * - ``irq``
     - 1
     - out
     - pclk
     - interrupt, level, active high
   * - ``test_mode``
     - 1
     - in
     - static
     - 0 in functional use. 1 opens every clock gate and bypasses both reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - shift
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``scan_out``
     - 8
     - out
     - shift
     - scan chain outputs, same chains

Streams
=======

Both streams follow AXI4-Stream. A transfer happens at a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both high. ``s_axis_tready`` comes from a flip-flop and does
not depend on ``s_axis_tvalid`` in the same cycle. Once the block raises ``m_axis_tvalid``
it holds it, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the transfer or a
core reset. ``m_axis_tdata`` and ``m_axis_tlast`` have no meaning while ``m_axis_tvalid``
is low.
There are no ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or ``tuser`` signals.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - bits
     - field
     - use
   * - ``[31:0]``
     - key
     - sort key, unsigned
   * - ``[59:32]``
     - row ID
     - carried with the key, never compared
   * - ``[63:60]``
     - reserved, run index
     - ignored on ``s_axis``. On ``m_axis`` driven 0 in revisions A and B and the 100 MHz
       grade, and the run index in revision C, the compact derivative, the low-power
       stepping ``srg_lp``, M1 and the five flop levels derivative ``srg_fl5`` (see Run
       index below)

Runs and TLAST
--------------

A stream is the records from the first after a clear up to and including the one with
``s_axis_tlast``. That record is sorted like any other. The output of a stream is every
input record exactly once (key and row ID unchanged), cut into runs. Within a run, keys
never decrease, and ``m_axis_tlast`` marks the last record of each run, so the last record
of the stream's output always has it.

The key sequence and the TLAST positions are fixed by replacement selection over 1,023
records, as the specification describes. A record is assigned to the next run when its
key is below that of the record it replaces at the root, and an equal key stays in the
current run. Records of the same run with equal keys may leave in any order among
themselves, so a checker compares each such group as a set of row IDs.

During fill (the first 1,023 records of a stream) nothing leaves. After that, each
accepted record releases one record. After TLAST the block flushes all stored records,
clears the heap and accepts the next stream.

Run index (revision C, the compact derivative, the low-power stepping, M1 and srg_fl5)
--------------------------------------------------------------------------------------

In revision C, the compact derivative and the low-power stepping ``srg_lp``,
``m_axis_tdata[63:60]`` carries the run index of each record: the number of ``m_axis``
transfers with ``m_axis_tlast`` high since the core left reset, modulo 16, counted before
the record's own transfer. Every record of a run carries the same index, the record with
TLAST included, and the first record of the next run carries the index plus one. The end
of a stream, the flush and the clear do not restart the count, so it runs on across
streams and wraps from 15 to 0. The first run after a core reset has index 0.

In metal revision M1 of the compact derivative (``srg_compact_m1``) and in the five flop
levels derivative ``srg_fl5``, and in no other level, the index counts only the transfers
of the record's own stream, so it restarts with each stream. The first record of every
stream's output carries 0, within the stream the index steps and wraps as in revision C,
and a core reset starts it at 0. The restart does not depend on when the old stream's last
records leave. They may leave before the clear, during it, or thousands of cycles later
with the next stream's first records right behind them in the output FIFO, and in each
case the next stream's first record carries 0.

In the table, the old stream's last run has index 5 in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - transfer
     - revision C
     - M1
     - note
   * - first record after ``rst_n``
     - 0
     - 0
     -
   * - each later record of that run
     - 0
     - 0
     - the one with ``m_axis_tlast`` too
   * - first record of the second run
     - 1
     - 1
     - also when sent in the cycle right after the TLAST transfer
   * - first record of the 17th run
     - 0
     - 0
     - wrap, in M1 inside one stream of more than 16 runs
   * - first record of the next stream, ``m_axis_tready`` high
     - 6
     - 0
     - back-to-back streams
   * - old stream's last record, leaving during the clear, then the next stream's first
       record
     - 5, 6
     - 5, 0
     -
   * - old stream's last record, held by ``m_axis_tready`` until 3,000 cycles after its
       push, then the next stream's first records right behind it
     - 5, 6
     - 5, 0
     - the rest of that first run carries the same index
   * - first record after a core reset that came while old records waited in the FIFO
     - 0
     - 0
     - the waiting records are lost
   * - old stream's last record held by ``m_axis_tready``, the only record of a stream of
       one that ended behind it, then the next stream's first record
     - 5, 6, 7
     - 5, 0, 0
     - two stream ends waiting at once

The index is counted from the ``m_axis`` transfers alone. It steps at the ``clk`` edge of
each transfer with ``m_axis_tlast``, so a record shown in the next cycle already carries
the new index, whether it was waiting in the output FIFO or arrives later. While
``m_axis_tready`` holds a record back, its index stays unchanged with the rest of
``tdata``. The field comes straight from four flip-flops.
``RUNS`` counts the same transfers in every revision, but one cycle later, through
snapshots and across streams, so it is no reference for the field.

Backpressure
------------

``s_axis_tready`` is low while the core is in reset and from the handshake of the record
with TLAST on, each time until one cycle after the clear that follows has ended. It is
also low while the input buffer holds two records, and high at every other time. The heap
never stalls for ``m_axis_tready``. Input stops at ``s_axis_tready`` instead, when the
four-entry output FIFO has no room left for the records still in flight. ``m_axis_tready``
may be held low for any time, and no record is lost or reordered.

Throughput and latency
----------------------

The block sustains one record in and one out every two ``clk`` cycles, 39.06 M records/s
at 78.125 MHz, while neither stream is held up. Between streams it flushes, drains and
clears the heap, so the first handshake of the next stream comes at least 2,571 ``clk``
cycles after the handshake of the record with TLAST, and, while ``m_axis_tready`` stays
high, ``s_axis_tready`` is high again by the 2,573rd.

Once the heap is full (from the 1,024th record of a stream on), ``m_axis_tvalid`` for the
record that an accepted record releases rises at most five ``clk`` cycles after the
``s_axis`` handshake edge, when ``m_axis_tready`` has been high since the stream began.

APB registers
=============

The APB port follows AMBA APB with ``pready`` and ``pslverr``, without ``pprot`` or
``pstrb``. With the APB side out of reset, ``pready`` is always high, so every transfer
ends in its first access phase. Read data and ``pslverr`` are taken at the ``pclk`` edge
that ends the setup phase and held through the access phase, so a read returns the
register as it stood before that edge. A write acts at the edge that ends the access
phase.

Registers are 32 bits at word-aligned offsets of ``paddr[11:0]``. An access to any other
address, misaligned ones included, gets ``pslverr = 1`` and read data 0, and a write there
changes nothing. The only other error is the refused ``INJECT`` write described below.
Reserved bits read 0, and writes to read-only registers or bits are ignored without an
error.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - interrupt enable
   * - 0x008
     - ``STATUS``
     - RO
     - state of the core, injection pending
   * - 0x00C
     - ``PARITY``
     - RO, bit 0 W1C
     - parity error status
   * - 0x010
     - ``RECORDS_IN``
     - RO
     - records accepted on ``s_axis``
   * - 0x014
     - ``RECORDS_OUT``
     - RO
     - records sent on ``m_axis``
   * - 0x018
     - ``RUNS``
     - RO
     - runs sent on ``m_axis``
   * - 0x01C
     - ``INJECT``
     - RW
     - parity error injection

The reset column names the reset that sets each field. "Snapshot" fields show the core's
values as of the last snapshot (see Snapshots below). They are zero after ``presetn``
until the first snapshot is loaded.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 40

   * - bits
     - field
     - access
     - reset
     - description
   * - ``[31:0]``
     - ``ID``
     - RO
     - 0x5352_4701
     - constant

CTRL (0x004)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 40

   * - bits
     - field
     - access
     - reset
     - description
   * - ``[0]``
     - ``IRQ_EN``
     - RW
     - 0 (``presetn``)
     - lets ``PARITY.ERR`` drive ``irq``

STATUS (0x008)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 40

   * - bits
     - field
     - access
     - reset
     - description
   * - ``[1:0]``
     - ``PHASE``
     - RO
     - 0 (``presetn``), snapshot
     - sequencer state: 0 clear, 1 run, 2 flush, 3 drain
   * - ``[8]``
     - ``INJ_PENDING``
     - RO
     - 0 (``presetn``)
     - an injection request has not yet been acknowledged by the core, same as
       ``INJECT[0]``

PARITY (0x00C)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 40

   * - bits
     - field
     - access
     - reset
     - description
   * - ``[0]``
     - ``ERR``
     - W1C
     - 0 (``presetn``)
     - sticky, set one ``pclk`` edge after a snapshot with a changed error count loads
   * - ``[4:1]``
     - ``LEVEL``
     - RO
     - 0 (``presetn``), snapshot
     - level (5 to 9) of the last reported error
   * - ``[13:5]``
     - ``ADDRESS``
     - RO
     - 0 (``presetn``), snapshot
     - node address within that level
   * - ``[23:16]``
     - ``COUNT``
     - RO
     - 0 (``presetn``), snapshot
     - errors since core reset, wraps at 256

RECORDS_IN, RECORDS_OUT, RUNS (0x010, 0x014, 0x018)
---------------------------------------------------

The three counters run from the last core reset and wrap at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 40

   * - register
     - bits
     - access
     - reset
     - counts
   * - ``RECORDS_IN``
     - ``[31:0]``
     - RO
     - 0 (``presetn``), snapshot
     - ``s_axis`` handshakes
   * - ``RECORDS_OUT``
     - ``[31:0]``
     - RO
     - 0 (``presetn``), snapshot
     - ``m_axis`` handshakes
   * - ``RUNS``
     - ``[31:0]``
     - RO
     - 0 (``presetn``), snapshot
     - ``m_axis`` handshakes with ``m_axis_tlast``

INJECT (0x01C)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 40

   * - bits
     - field
     - access
     - reset
     - description
   * - ``[0]``
     - ``REQUEST`` / ``PENDING``
     - W / R
     - 0 (``presetn``)
     - write 1 to request an injection. Reads 1 while a request is pending
   * - ``[4:1]``
     - ``LEVEL``
     - RW
     - 0 (``presetn``)
     - write: the SRAM level to inject at (``FLOP_LEVELS`` to 9, so 6 to 9 as
       built, and 5 to 9 in the five flop levels derivative ``srg_fl5``, whose
       level 5 is a macro pair). Read: the level of the last accepted request, or
       0 from ``presetn`` until the next accepted request

A write with ``[0] = 1`` and a level outside ``FLOP_LEVELS`` to 9, or any write with
``[0] = 1`` while a request is pending or while the core can't take it because of its
reset (section Core reset alone), changes nothing and gets ``pslverr = 1``. All three are
judged at the edge that ends the setup phase. A write with ``[0] = 0`` changes nothing and
gets no error.

Interrupt
---------

``irq`` is ``PARITY.ERR & CTRL.IRQ_EN`` through a ``pclk`` flip-flop, so it follows either
bit one ``pclk`` edge later. It is low during the APB reset.

Snapshots
---------

The counters, ``PHASE`` and the ``PARITY`` fields other than ``ERR`` are copied from the
core to the APB side as one snapshot by a handshake that runs continuously. All of them
change together, at one ``pclk`` edge. A new snapshot is loaded at least every 4 ``pclk``
plus 4 ``clk`` cycles (131.2 ns at the nominal clocks). A stream handshake shows in the
counters within 8 ``pclk`` plus 5 ``clk`` cycles (224.0 ns) of its ``clk`` edge, and a
parity error in ``COUNT``, ``LEVEL`` and ``ADDRESS`` within 8 ``pclk`` plus 6 ``clk``
cycles (236.8 ns) of the end of the cycle in which the level checks the word, which is one
cycle after its read. ``RECORDS_IN`` therefore
equals the number of accepted records once the input has been idle for that long, and
likewise for the other counters.

Parity errors and injection
---------------------------

Every read that an op makes in the heap's SRAM levels checks parity on both children it
reads. A level reports at most one error per cycle (the left child first, when both are
bad), and the count grows by the number of levels that report in a cycle. ``LEVEL`` and
``ADDRESS`` give the most recent cycle with an error, and the lowest reporting level when
several report in one cycle. A bad word is counted again at every read until an op
overwrites it, so one injection usually counts more than once. Where a record settles, and
so the address that an error in its word reports, follows the order-bit rule of the
specification, ties included.

An accepted injection request arms its level one ``clk`` cycle after the core takes it.
The next write of an op at that level (never a write of the clear) stores the word with
macro A's parity bit inverted. The request stops being pending once the core has taken it,
within 4 ``pclk`` plus 4 ``clk`` cycles of the edge that ends the write (outside the reset
cases, which section Resets gives), by which time the level is armed, and this may be
before that write happens. The bad word is reported when a later op reads it, which
happens before any op overwrites it. A word written by one of the last flush ops may be
cleared before it is read, so an injection that lands there may never be reported. A test
should request its injections while a stream is still being accepted.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in
its own clock, so the logic behind it leaves reset at the second or third edge of its
clock after the pin rises. Both clocks must run during either reset.

Core reset alone
----------------

``rst_n`` clears the heap and its order bits, the sequencer (which then runs a clear), the
input buffer, the output FIFO, the credit, the counters, the parity count, level and
address, every armed injection, and in revision C the run index. Records inside the block
are lost.
``m_axis_tvalid`` and ``s_axis_tready`` fall as the reset is asserted. The 512-cycle clear
starts in the first cycle after the core leaves reset, and ``s_axis_tready`` rises one
cycle after it ends, at the 515th or 516th ``clk`` edge after ``rst_n`` rises. The next
record accepted starts a new stream.

The APB side keeps running and keeps ``CTRL``, ``ERR`` and the injection level. The core
posts no snapshot in its first 4 cycles out of reset. The snapshot registers keep their
last values until the first snapshot after the reset arrives, within 8 ``clk`` plus 4
``pclk`` cycles of ``rst_n`` rising, which carries zero counters, count, level and
address, ``PHASE = 0``, and never sets ``ERR``. A parity error checked in a cycle that
ends less than 8 ``pclk`` plus 6 ``clk`` cycles before ``rst_n`` falls may not reach the
APB side (the check comes one cycle after the read).

An injection that is pending or armed at a core reset is acknowledged and dropped. The APB
side refuses every request that the core can't take because of its reset: an ``INJECT``
write with ``[0] = 1`` whose setup phase ends while ``rst_n`` is low, or before ``pclk``
has seen the core through its start cycles after ``rst_n`` rises, changes nothing and gets
``pslverr = 1``, whether a request is pending or not. That window closes 7 ``clk`` plus 4
``pclk`` cycles after ``rst_n`` rises at the latest, or 6 ``pclk`` cycles if that is
later, and never sooner than 5 ``clk`` plus 1 ``pclk`` cycles after it. Every request that
gets OKAY is armed at its level, unless ``rst_n`` falls before the core has taken it.
While the core is in reset, and for up to 4 ``clk`` plus 3 ``pclk`` cycles after it leaves
reset, ``INJ_PENDING`` may read 1 without a new request.

APB reset alone
---------------

``presetn`` resets ``CTRL``, ``ERR``, the snapshot registers, the injection request and
``irq``, and ``INJECT[4:1]`` reads 0 until the next accepted request. ``pready`` is low
during the reset and rises one ``pclk`` edge after the APB side leaves it, which is the
third or fourth ``pclk`` edge after ``presetn`` rises. A transfer that starts during the
reset, or is under way when ``presetn`` is asserted, waits with ``pready`` low. Its read
data and ``pslverr`` are taken at the ``pclk`` edge at which ``pready`` rises, and a write
acts at the edge after it. The core keeps sorting, its counters keep counting, and in
revision C the run index and ``m_axis`` go on unchanged, so an ``m_axis`` transfer can
take place in the first cycle after the APB side leaves reset. The first snapshot after
the reset is loaded within 4 ``pclk`` plus 4 ``clk`` cycles and never sets ``ERR``. Until
then the snapshot registers read 0.

A request that is pending when ``presetn`` is asserted is either injected at its level or
dropped, and never injected at another level. For up to 3 ``pclk`` plus 4 ``clk`` cycles
after the APB side leaves reset, ``INJ_PENDING`` may read 1 while the core acknowledges
the reset of the request, and an ``INJECT`` write in that time gets ``pslverr = 1``.

Both resets
-----------

With both resets asserted together, each does what it does alone. After both, ``ERR`` is
0 and the first snapshot reads zero.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``pclk`` cycles
     - The reset returns the core's request toggle to 0, which the APB side may take as
       one more request. It finishes that load within 4 ``pclk`` edges of ``rst_n``
       falling, and the core loads the holding register again no sooner than the 7th
       ``clk`` edge after ``rst_n`` rises, so the two never overlap. We keep twice the
       4 ``pclk`` edges, and 16 ``clk`` cycles (204.8 ns) cover those 8 ``pclk`` cycles
       (160 ns) at the nominal clocks.
   * - ``presetn``
     - 8 ``pclk`` cycles and 8 ``clk`` cycles
     - The core must see the acknowledge and injection toggles return to 0 (up to 3 ``clk``
       edges) and finish the one holding-register load or acknowledge that this may start
       (1 edge) before the APB side samples again. We double that to 8 ``clk`` cycles. The
       APB side's synchronizers need 3 ``pclk`` edges, which 8 ``pclk`` cycles cover with
       margin.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - records of equal class and key
     - leave in any order among themselves
   * - APB read whose setup phase ends at the ``pclk`` edge where a snapshot loads
     - returns the value from before that edge
   * - two registers read one after the other
     - may come from different snapshots. The fields of one register always come from one
       snapshot
   * - write of 1 to ``ERR`` acting at the edge where ``ERR`` is set
     - ``ERR`` stays 1, set wins
   * - write of 1 to ``ERR`` acting at the edge where a snapshot with a changed count loads
     - ``ERR`` clears and is set again one ``pclk`` edge later
   * - injection request while the sequencer clears, or while no op reaches the level
     - acknowledged, and the level stays armed until the first op write there
   * - two requests for one level, both armed before its next op write
     - one injection
   * - request whose arm lands in the cycle of the op write that takes an earlier arm of
       the same level
     - that write injects, and the level stays armed for its next op write
   * - requests for two levels
     - each level injects at its own next op write
   * - ``INJECT`` write while a request is pending
     - ignored, ``pslverr = 1``
   * - parity errors at two levels in one cycle
     - count grows by 2, ``LEVEL`` and ``ADDRESS`` give the lower level
   * - both children of one level bad in one read
     - counted once, ``ADDRESS`` gives the left child
   * - core reset during a snapshot transfer
     - the APB side loads the snapshot from before the reset or none, then the first
       snapshot after the reset (but see the limitation below)
   * - APB reset during a snapshot transfer
     - the core waits for the acknowledge, and the APB side loads a whole snapshot after
       its reset
   * - core reset with an injection pending or armed
     - acknowledged, nothing injected
   * - ``INJECT`` request written while ``rst_n`` is low or in the core's start cycles
       after it (section Core reset alone)
     - ignored, ``pslverr = 1``, whether a request is pending or not
   * - APB reset with an injection pending
     - injected at its level or dropped
   * - ``s_axis`` record offered during core reset, flush, drain or clear
     - not accepted, ``s_axis_tready`` low
   * - APB transfer during the APB reset, or under way when ``presetn`` is asserted
     - waits with ``pready`` low. Its read data and ``pslverr`` are taken at the edge at
       which ``pready`` rises, and a write acts at the edge after it
   * - first APB access after ``presetn``
     - completes normally. Snapshot registers may still read 0
   * - first ``s_axis`` record after ``rst_n``
     - accepted when ``s_axis_tready`` rises after the clear, and starts a new stream
   * - ``m_axis`` record shown in the cycle right after a transfer with TLAST (revision C)
     - carries the index plus one
   * - first ``m_axis`` record after ``rst_n`` (revision C)
     - carries run index 0. No record leaves before the first record after the reset has
       been accepted, since the reset empties the output FIFO

Limitation
----------

A core reset asserted within the setup window of the ``clk`` edge at which the core loads
its snapshot holding register, while the request toggle is 1, can leave that register
partly loaded. The reset also returns the toggle to 0, which the APB side takes as a new
request, so it may capture a word that mixes two snapshots. Simulation cannot show this,
and the toggle handshake cannot remove it. The registers then show that word until the
first snapshot after the reset replaces it, and a count that differs in it may set
``ERR``.

Test
====

In functional use ``test_mode`` and ``scan_en`` are 0. For scan, ``test_mode = 1`` opens
every clock gate and passes ``rst_n`` and ``presetn`` straight to the flip-flops, and both
clock ports carry the 25 MHz shift clock. With ``scan_en = 1`` each rising edge shifts
every chain by one bit from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
``clk`` flip-flops and chain 7 the ``pclk`` ones. The layout flow stitches them, so their
lengths follow the netlist. In revision A's layout, and in revision B, chains 0 to 5 hold
1,144 flip-flops each, chain 6 holds 1,142 and chain 7 holds 184. Revision C adds its four
run index flip-flops to chain 0, between ``u_egress.entry_record[0][20]`` and
``u_egress.entry_record[0][40]``. In revision C chain 0 therefore holds 1,148 flip-flops,
and the other chains are unchanged. The SRAM contents are not on any chain.
