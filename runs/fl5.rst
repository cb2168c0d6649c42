Five flop levels derivative: freeze, floorplan, spares and closure
=================================================================

The derivative ``srg_fl5`` lays out the configuration ``FLOP_LEVELS`` = 5 with M1's function in an outline of its
own, with ten macros and spare cell groups. This record keeps every run that decided something, failed ones too.
The layout flow is fast on this machine (placement in about 30 s, the clock tree, routing and GDS in about two
minutes at 8 threads), so each idea went through detailed routing and the project's own checks.

Freeze and synthesis (F5)
-------------------------

M1's bench on the patched copy with ``FLOP_LEVELS`` 5 was the first simulation of the level-5 SRAM branches.
Eleven of its twelve runs passed, and ``registers`` failed only where the bench still expected level 5 to be
refused (``pslverr 0 on a write of 0000000b to 01c, expected 1``). No RTL fault turned up, so the RTL patch only
sets the default. The derivative's bench patch then passed (``make fl5-bench``: bench 16 of 16, coverage 100% of
lines and 99.6% of branches, mutants 29 of 30 and 19 of 20), and the RTL was frozen at commit 99ecec9.

F1's failing cases, each on a scratch copy of the patched sources with the derivative's bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy
     - result
   * - level 5's ``inj_arm`` tied low
     - fails ``parity`` ("injection at level 5: PARITY ERR 0 LEVEL 0 ADDRESS 0 COUNT 0, expected 1 5 22 1") and
       ``registers``; with M1's bench it passes ``parity``
   * - level 5's forward register computes its parity anew
     - fails only "injection at level 5", so that case is read back through level 4's forward
   * - ``INJECT`` accepts only 6 to 9
     - fails ``parity``, ``registers`` and ``reset_sweep``

The synthesis of the frozen copy wrote the border times (``tools/srg_fl5_borders.txt``) and gave 24,385 standard
cells (24,395 with the ten macros in its log) and 6,190 registers (plan 23,190 and 6,181). A second run that reads the file gives the same netlist byte for
byte, and the outline was sized from it.

First layout: read register branches
------------------------------------

The first layout (run fl5-fp-1) took revision A's APB corner, no read register bands, and 75 spare groups. It
routed with 86 tracks of global routing overflow and no DRC marker, but the own checks failed:

::

    FAIL insertion 3.783 ns at u_level7.read_r_b_q[18]$_DFFE_PP_/CLK
    FIGURE clock_slew_func_ss_100C_1v60_ns 1.163 clkbuf_1_0__f_clk_read_7b1_net/A
    FIGURE read_race_margin_ns 0.002 ff_n40C_1v95 u_level7.read_l_b_q[2]$_DFFE_PP_/D

Level 7's port-1 read registers of macro B lay in two groups, at y = 1,840 um above the north row (by the port-1
data pins on the macro's top edge) and at y = 1,335 um below it (by their loads), and their read buffer, which
the skew step had cut to ``clkbuf_2``, drove both around the macro. Every other sink stayed at or under 3.22 ns.
The 100 MHz grade met the same split on level 8. We took its read register bands for global placement, with a
fourth band east of level 5's column, and the compact derivative's closing ECO for the read ports near either end
of their window (run fl5-fp-2):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at ss
     - fl5-fp-1
     - fl5-fp-2
   * - insertion, largest
     - 3.783 ns (level 7 port-1 registers)
     - 3.227 ns (level 8 macro A clk0)
   * - clock transition, largest
     - 1.163 ns
     - 0.378 ns
   * - read race margin at ff
     - 0.002 ns, one port outside the window
     - 0.138 ns, every port inside

Channels (F2)
-------------

The final layout of commit 9469781 (run fl5-6, the DEF that the record and release runs repeat) was read where
wires cross the middle of level 5's column, and across the middle of level 6's pair gap in the step channel
(``make fl5-channels``, scripts/report_channel_crossings.py, which fails on a layout without the ten macros such
as the compact derivative's). In the 251 um gap 288 nets cross (100 on met3, 188 on met1), above the columns 196
(73 and 125), under level 5 24, and 84 nets cross the 150 um step channel (52 on met2, 34 on met4). Global routing
ended with 166 tracks of overflow on 154 gcell edges and detailed routing with no marker. The congestion report of
the last incremental global route lists 79 edges, none more than 3 tracks over: 43 in the corner between level 8's
row and level 9's column, 17 in the channel above the west columns by level 7's macro B, 15 in level 5's gap and
4 elsewhere. The step channel has none. The first figures of this section, taken on the layout of run fl5-1 before
the clock changes, differed by at most 6 nets a channel.

Spare groups (F6)
-----------------

The grid is 15 by 9 points, 197.6 x 204.9 um apart. The distance from each standard cell to the centre of its
nearest group was measured on the placement:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - grid points that get no group
     - groups
     - largest distance to a group
   * - every point on a macro
     - 75
     - 604 um, the pin buffers in the 60 um channel above the north row
   * - points more than 40 um inside a macro
     - 102
     - 375 um, in level 6's pair gap
   * - points more than 60 um inside a macro
     - 115
     - 227 um (chosen)
   * - points more than 102 um inside a macro
     - 123
     - under 200 um

The outline was sized again with the 115 groups (16,115 um2), which made the die 2.76 um wider and 2.72 um
taller.

Spare flip-flops and the clock tree
-----------------------------------

The first sign-off (run fl5-1) failed the clocks check at tt:

::

    fail slew/func/tt_025C_1v80: 403.2 ps (at most 150), spare_g10_sdfrtp_1_0/CLK; 4 of 6419 pins over

The spare flip-flops of group 10, in the wide channel under level 9, had moved to their nearest leaf, a ``buf_1``
that the tree builder had sized for group 11's two flip-flops, 200 um away. With such a leaf taking the fourth
drive, run fl5-2 passed every sign-off check but the record (no row yet), but the project's own checks failed:

::

    FIGURE clk_insertion_max_ns 3.682 u_level8.g_mem.u_mem_a.u_macro/clk1
    FIGURE clk_insertion_min_ns 3.094 spare_g101_sdfrtp_1_0/CLK
    FAIL transition 0.335 ns at u_level8.g_mem.u_mem_b.u_macro/csb0

Every sink had come about 0.6 ns later than in fl5-fp-2, five to six buffer levels below each tap, because the 40
more groups put spare flip-flops into the channels above the north row and beside the west edge, far from every
other sink, and the tree builder balanced the whole tree to them. The compact derivative's way (spares as sinks
of the tree builder, then each on its nearest leaf) no longer fits. We tried three others:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - spare flip-flops during and after the tree
     - insertion
     - clock transition
     - run
   * - sinks of the tree builder, then the nearest leaf
     - 3.682 ns
     - 0.385 ns
     - fl5-2
   * - off the clock net, then the nearest leaf, up to 1,207 um away
     - fails
     - fails
     - fl5-3
   * - off the net; 68 far groups on a ``clkbuf_4`` of their own at the nearest tap
     - 4.023 ns
     - 0.961 ns at those buffers
     - fl5-4
   * - off the net; far flip-flops on trees of their own below each tap, the rest on the nearest leaf
     - 3.420 ns
     - 0.386 ns
     - fl5-5

In the last, the spare flip-flops stay off the clock net while the trunk and the tree builder run. Those more
than 150 um from every leaf (133 of 230) are then hung on one ``clkbuf_8`` below their nearest trunk tap, and the
tree builder builds those four nets alone (``clock_tree_synthesis -clk_nets``), so they neither wait for the rest
of the tree nor hold it back. Every spare flip-flop then moves to its nearest leaf of either tree, at most 229 um
away. The SRAM input transition of 0.335 ns came from a ``buf_1`` that repair had left at level 8's macro B
``csb0``, which revision A's hook keeps as that pin's own buffer; five such buffers now take ``buf_2`` before the
hook (run fl5-6, commit 9469781), and every own check passes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - own check at ss, 60 ps
     - limit
     - fl5-6
   * - insertion, largest (level 7 macro A clk1) and smallest
     - 3.5 ns
     - 3.414 and 2.525 ns
   * - clock transition at every tree pin, ss / tt / ff
     - 0.75 ns
     - 0.387 / 0.236 / 0.171 ns
   * - SRAM input transition
     - 0.2 ns
     - 0.156 ns
   * - read race margin at ff, read register skew
     - 0, -0.2 to 0 ns
     - +0.129 ns, -0.178 to -0.023 ns
   * - hold buffers
     - 8%
     - 0.60% of cell area
   * - spares: reach, groups, flip-flops on their nearest leaf
     - 250 um
     - 228 um, 115 groups, 230 flip-flops on their nearest leaf

The scan shift (8 chains, 1,974 cycles), the four-state simulation, the equivalence of the placed netlist with the
patched RTL and the hand-off checks pass on the same layout.

Sign-off of that layout with ``--record`` (run fl5-record, commit 586c3b0) ended in ``SIGNOFF PASS srg_fl5: 29
passed`` and wrote the derivative's row of runs/signoff.csv. Its thinnest margins are the register clock pin
transition at tt, 138.7 ps against 150 ps at a spare flip-flop of group 30, and hold at ff, +0.103 ns with 60 ps on
a scan input path.

::

    PASS  slack        45 of 45 items passed
            setup/func/ss_100C_1v60: 2.3701 ns, u_sequencer.state[1] to u_level8.win_a_q[31]
            hold/func/ff_n40C_1v95: 0.10313 ns, scan_in[0] to u_apb_regs.u_snapshot.held[25]/SCD
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 138.67 ps (at most 150), spare_g30_sdfrtp_1_0/CLK
    PASS  ir           2 of 2 items passed
            drop/VSS: 0.077438 % (at most 2), 1.24 mV at u_level9.g_mem.u_mem_a.u_macro
    PASS  drc          3 of 3 items passed
    figures: synth_cells=24385 die_area_um2=5.5688e+06 cell_area_um2=3.5358e+05 wire_length_um=2.4126e+06 power_mw=154.32
    SIGNOFF PASS srg_fl5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run or not checked: the plan's channel derivation counts wires and tracks; the track use above is read from
the routed wires at one cut per channel, not from the router's own capacity map. The figures of runs fl5-3 and
fl5-4 other than those above were not kept.
