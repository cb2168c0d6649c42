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
