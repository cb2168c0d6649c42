RTL freeze of revision A
========================

The RTL is frozen at commit 97ae5c6. Its last change is ff31141, and the whole sign-off of 97ae5c6 passed with
it. Later RTL changes need a reason from a report, a review or a failing test, and revision B leaves the RTL as
it is.

The outline is fixed with it. flow/size_outline.tcl sized it from the first full netlist (339,702 um2 of cells
with flops at their scan twins' area, 1,713,352 um2 of macros, taps at 1.64% of the free rows) for 45% start
utilization at 1.6:1, and flow/outline.mk holds the result:

=====================  ===========================
die                    2,760.92 x 1,724.48 um
core                   2,740.68 x 1,702.72 um
utilization, frozen    45.1% at the floorplan, 46.1% routed
netlist                26,466 cells, 8,186 registers
=====================  ===========================

After the freeze, commit c4e21f8 changed only a comment in the two SRAM wrappers, which a document review had found
false. The netlist is the same, and the bench runs on the RTL since then passed.

Change after the freeze: the INJECT refusal around a core reset
---------------------------------------------------------------

Commit 1c268bc changes the RTL of every level, for a failing test: the bench's run ``core_reset``, which now
writes ``INJECT`` during the core reset with a request pending and with none and requires ``pslverr = 1``, failed
with "INJECT request written during the core reset was accepted". With the two handshake toggles equal as
``rst_n`` fell, such a write got OKAY, and the flush of the core's first cycles out of reset acknowledged the
request without arming its level. The change adds a reset synchronizer of ``rst_n`` in ``pclk``
(``u_rst_sync_core_pclk``), a two-flop synchronizer of the core's start state into ``pclk``
(``u_apb_regs.u_core_ready_sync``), and one term in the INJECT write's error response. Synthesis of revision A gives
26,019 cells and 8,190 registers (four registers more), and every level was laid out again with it
(runs/release_1.9.rst).
