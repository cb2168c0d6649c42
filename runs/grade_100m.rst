100 MHz grade: the gap, the attempts and the layout
===================================================

The grade ``srg_100m`` lays out the frozen RTL anew for a 10.0 ns core clock, with revision B's 60 ps hold
uncertainty and 1.0 ns transition limit and the stream budgets scaled to 4.0 ns in and 5.0 ns out. This record
keeps every run that decided something, failed ones too. Timing by path class comes from
``scripts/report_path_classes.tcl`` (``make gap``, ``make grade-path-classes``): the functional constraints at
ss on parasitics extracted with the kit's maximum rules, each endpoint once with its worst path.

The gap (G1)
------------

``make gap`` at commit c8976ad times release 1.0's routed layout with the grade's functional constraints. The
flow rebuilt that layout from the committed files with the same DEF as release 1.0 (same checksum as the build
of b8caf1e).

==========  =========  =======  ========  ========
class       endpoints  failing  WNS (ns)  TNS (ns)
==========  =========  =======  ========  ========
crossing          129        0    +7.774     0.000
port              533        0    +1.193     0.000
read_data         506        0    +1.519     0.000
address           128        4    -0.374    -1.025
write             264        0    +0.294     0.000
heap           14,842        0    +0.319     0.000
other           1,804        0    +0.097     0.000
==========  =========  =======  ========  ========

Only four endpoints fail, all macro address pins: level 5's ``rec_q`` to level 6 macro B ``addr0[1]`` (-0.374),
level 8's ``rec_q`` to both level 9 macros' ``addr1[1]`` (-0.302, -0.134) and level 8's ``hit_r_q`` to its own
macro B ``addr0[1]`` (-0.216). The read-register-to-node class (heap) keeps +0.319 ns, not the -0.5 ns that the
plan's estimate gave, and the macro write pins keep +0.294 ns. The stream and APB ports keep +1.193 ns at the
scaled budgets. "other" is the clk-domain counters of the APB block.

Synthesis margin
----------------

Release 1.0 synthesizes ``clk`` at 12.8 ns with 3.4 ns of setup uncertainty, a 9.4 ns target that synthesis met
with 0.04 ns to spare. Its worst routed path took 12.8 - 0.4 - 2.425 = 9.975 ns, so the layout added about
0.6 ns to synthesis's estimate. At 10.0 ns with 0.4 ns of uncertainty a path has 9.6 ns, so synthesis must
reach 9.0 ns, and we keep another 0.4 ns for paths that a new placement lengthens: the grade synthesizes ``clk``
at 10.0 ns with 1.4 ns of setup uncertainty, an 8.6 ns target. It met that with 0.003 ns to spare in 26,473 cells
(release 1.0: 26,474), with the same 8,186 registers. A trial at 1.0 ns (9.0 ns) gave 26,230 cells.

Layout runs
-----------

Each run is the grade's flow on its own netlist, judged at placement or on the routed and extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - run
     - what changed
     - result
   * - g100-1
     - grade netlist and flow constraints at 10.0 ns, revision A's floorplan and settings (commit 81e9f43)
     - placed: every functional path met at ss with ideal clocks, worst +1.06 ns. Routed: all classes met,
       worst +1.112 ns (heap). Own checks failed: ``clk`` insertion 3.515 ns at 14 level-8 read registers, clock
       transition 0.912 ns on the level-8 macro B port-1 read branch, and read registers 0.204 to 0.231 ns ahead
       of four level-8 macro clock pins. The placer had split that port's 32 read registers into two groups
       500 um apart, above and below the north row; the tree builder joined them with a long branch, and the
       weakest cell pair centred their window.
   * - g100-2
     - regions for each heap level's logic (levels 5 to 9), filled with the level's registers and the logic in
       the fan-in of its registers and macro pins (commit c8976ad)
     - placed: WNS -1.51 ns, TNS -14.03 ns. The level-8 compare logic lay strung along the region's edge at
       x = 1,950 um over 850 um, the shared logic stayed outside, and repair buffers went to the die's top
       edge. Rejected; the placer already puts levels 8 and 9 beside their macros without regions
       (layout picture of g100-1).
   * - t2
     - g100-1 with the read clock cell pairs held to 0.7 ns of transition
     - the level-8 port-1 branch took delay cells and left the window by +0.015 ns at ff. The split of the
       registers is the cause, not the cells.
   * - t3
     - read registers of each level in a region on the core side of their macros, 300 um deep
     - routed worst +1.109 ns; insertion 3.143 ns and clock transition 0.415 ns pass. SRAM input transition
       failed (up to 0.72 ns at level 7 macro B ``din0``): detailed placement keeps other cells out of a region,
       so the pin buffers landed beyond the band. Four level-8 ports left the read window.
   * - t4
     - the bands 100 um deep beyond the 60 um pin channel, and taken out after global placement
       (``flow/srg_100m_placed.tcl``)
     - routed worst +1.485 ns; insertion, clock transition and SRAM input transition pass. Five ports lay
       0.203 to 0.224 ns ahead of their macro pins at ss. Against the flow's global-route estimates the
       extracted layout puts the pins up to 0.097 ns later at ss and up to 0.037 ns at ff.
   * - g100-w
     - skew window of the cell pairs raised from -0.14..-0.01 to -0.10..0 ns; read race ECO on the routed
       database (commit 4bb8f12)
     - one port (level 8 macro A port 1) left the window at -0.206 ns before the ECO, which chose two cells
       again; every own check passed. Sign-off's clocks check failed: 128 register clock pins at 171 ps at tt,
       against 150 ps. In the bands a read buffer drives its 32 registers directly, and four ports had taken
       ``clkbuf_8``.
   * - t5
     - read buffer nets held to 0.23 ns at ss in the flow and 0.22 ns in the ECO
     - with only ``clkbuf_16`` strong enough for a directly driven branch, two ports (level 6 macro A port 1,
       level 9 macro A port 0) stayed 0.217 and 0.227 ns ahead at ss, and no cell pair brought them back.
   * - t6
     - the ECO puts a delay cell ahead of a read buffer where no pair reaches the window (commit 3a0ebc6)
     - routed worst +1.500 ns at ss; every own check passed; the ECO chose the cells of three ports again,
       added two delay cells and resized four buffers, and the router left no violation. Whole sign-off run:
       SIGNOFF PASS srg_100m (29 checks). The hand-off's new pin order check then failed: the pin placer had
       ordered both edges by wire length, unlike revision A (index 4 of the south edge ``s_axis_tdata[37]``
       against ``s_axis_tdata[47]``).
   * - t8
     - every pin fixed at revision A's layer and place from a generated file (``flow/srg_100m_pins.tcl``,
       ``make pin-places``; commit b6b73d1)
     - same pins, edges, order, layers and places along the edge as revision A; south pins are 0.490 um long
       where revision A's are 0.485 um, since the placer snaps a centre that falls on half a database unit.
       Own checks pass. Sign-off's electrical check failed on one port: ``scan_in[1]`` reached its chain's first
       flop with no buffer. Stitching joins each scan input straight to a flop; revision A's eight had each got
       a hold, slew or antenna buffer by chance.
   * - t9
     - a buffer at each scan input after stitching (``flow/srg_100m_placed.tcl``; commit 7a92788)
     - whole sign-off run: SIGNOFF PASS srg_100m (29 checks); own checks, scan shift, equivalence and hand-off
       pass. The read race margin was +0.007 ns at ff, at a level-7 port whose registers lay 4 ps ahead of the
       pin: the ECO had only mended ports outside the window.
   * - t10
     - the ECO also chooses ports within 20 ps of either end of the window again
     - nine ports chosen again; insertion failed at 3.619 ns, since delay cells went in front of two level-7
       macro pins.
   * - t11
     - the ECO holds each pair's late arrival 50 ps under the 3.5 ns insertion limit (commit 3ca8d57)
     - own checks, scan shift, equivalence and hand-off pass (race margin +0.030 ns, insertion at most
       3.135 ns). CI's placed-design gate then failed: the scan input buffers' supply pins were not yet
       connected in the placed database.
   * - final
     - the scan input buffers connected to the supplies when they are made (commit 2467dda)
     - see below

The grade keeps revision A's floorplan, macro places and APB corner. Every change to the flow is in the grade's
own files (``flow/srg_100m*``) or behind settings that only the grade sets; revision A's flow gives the same DEF
as before (checked after each change to a shared file).

The final layout
----------------

Timing by class on the grade's final layout (the ECO's result), ``make grade-path-classes`` at commit 2467dda:

==========  =========  =======  ========  ========
class       endpoints  failing  WNS (ns)  TNS (ns)
==========  =========  =======  ========  ========
crossing          129        0    +7.797     0.000
port              536        0    +1.334     0.000
read_data         512        0    +1.830     0.000
address           128        0    +1.229     0.000
write             264        0    +1.492     0.000
heap           14,836        0    +1.084     0.000
other           1,801        0    +1.160     0.000
==========  =========  =======  ========  ========

The project's own checks (``make grade-checks``, 60 ps hold uncertainty), same commit:

=====================================  =================  ===================================
check                                  limit              grade
=====================================  =================  ===================================
``clk`` insertion, ss                  3.5 ns             2.277 to 3.137 ns
clock transition, both modes           0.75 ns            0.440, 0.263, 0.187 ns (ss, tt, ff)
SRAM input transition, ss              0.2 ns             0.131 ns
read registers against macro pin      -0.2 to 0 ns       -0.182 to -0.022 ns
read race margin, 60 ps                above 0            +0.039 ns at ff (level 7 macro B port 0)
hold buffers, share of cell area       8%                 1.175% (1,166 buffers)
signal pins                            238                238
same-clock paths under an exception    none               none (17,368 clk, 529 pclk endpoints)
=====================================  =================  ===================================

The ECO chose the cells of ten ports again: it resized 17 clock buffers and routed 33 nets again, with no router
violation. The thinnest read race margin is at a level-7 port-0 register that sits beside its data pin, whose
short data path leaves +0.039 ns at ff. Global routing leaves 50 tracks of overflow on 50 gcell edges (revision
A: 43 on 40), which detailed routing clears with no violation. Scan shift (``SCAN PASS``, 8 chains, 2544 shift
cycles) and equivalence of the placed netlist with the RTL (strict, register by register) pass on the grade's
netlist.
