# Nacrite-SRG

Nacrite-SRG is the sorted-run generator of a flash storage controller. It takes key and row-ID records from an
AXI4-Stream input and writes them out as sorted runs, by replacement selection over a pipelined binary min-heap of
1,023 records. Levels 0 to 5 of the heap are flip-flops and levels 6 to 9 sit in eight sky130 SRAM macros. One
record enters and one leaves every two cycles of the 78.125 MHz core clock (39.06 M records/s), and the runs
average about twice the heap size on random input. The block is flat, in sky130hd, and goes to chip integration
as one hard macro with an APB register port. A 100 MHz grade of the same RTL (`srg_100m`) serves the controller's
faster part at 50 M records/s. Revision C (`srg_revc`), a functional ECO of revision B's layout for the controller's
next stepping, carries each record's run index in `m_axis_tdata[63:60]`. The compact derivative (`srg_compact`)
lays revision C's function out anew in the next chip's slot of 2,468 x 1,542.5 um, 80% of revision A's outline,
with spare cells for later changes and a synthesis that keeps the heap levels and units as modules. Its metal
revision M1 (`srg_compact_m1`) restarts the run index with each stream, made with the derivative's spare cells
and metal only, so the next chip's base masks stay as taped out. The five flop levels derivative (`srg_fl5`) holds
level 5 in a fifth pair of macros, ten in all, with M1's function in an outline of its own, for a part with a
shorter scan test and more of the heap under parity. The low-power stepping (`srg_lp`) lays revision C's function
out anew in revision A's slot, footprint and pins, with clock gates at the macro ports and over the heap's step
registers, and draws 113.92 mW at ss against revision C's 129.30 mW (run release-1.10). Every level's hand-off
carries Liberty models at ss, tt and ff whose arcs come from the layout's own flat timing with its derates, each
compared with that timing port by port. The register port refuses an `INJECT` request that the core can't take
because of its reset, and every level is laid out again with that RTL (release 1.9); release 1.10 closes the
three misses that release 1.9 left on its layouts.

## After release 1.10

No layout changed after release 1.10; the commits after it change a limits file, the limits check, the pending
list, documents and one comment.

- Revision B's ECO is bounded at 950 instances added and 633 moved, 3% and 2% of revision A's 31,671 instances
  other than fill and tap cells, rounded down, as its limits file now gives them (`make limits` fails on 974 and
  649 and on 949 and 632). Revision B's sign-off lock and goals checks, with the bench, placement and frozen
  checks whose figures the goals read, passed against that file on release 1.10's layout (run revb-bounds, commit
  ee61624; runs/revb_bounds_signoff.txt): `SIGNOFF PARTIAL srg_revb: 5 passed`, 2 instances added and 5 moved.
  Revision B's whole sign-off run at the release bars on the same layout and commit gave `SIGNOFF PASS srg_revb: 31
  passed` (run revb-bounds-release). signoff/pending no longer lists the bounds.
- The specification's section Crossings, Injection request, and the comment above `u_core_ready_sync` give when an
  `INJECT` request stops getting `pslverr = 1` after a core reset: two `pclk` edges after the later of the release
  of `u_rst_sync_core_pclk` (the second `pclk` edge after `rst_n` rises) and the core's start (the sixth `clk`
  edge). The layouts' RTL differs from the present RTL in that comment alone.

CI on a clean clone of commit 341d004 with an empty HOME passed 41 steps with 0 failed in 17.4 minutes, beside the
whole sign-off run (run ci-revb-bounds), and on commit e924fa9 (that run's record and these lines on top) 41 with 0
failed in 14.2 minutes with nothing beside it (run ci-final-revb-bounds). The commit after e924fa9 adds only that
run's record and its row.

## Release 1.10

Release 1.10 closes the three misses that release 1.9 left open on its layouts, each by a step of the level's
closing ECO on its routed database (runs/release_1.10.rst); no RTL, constraint, floorplan, clock tree or routing
setting changed.

- The five flop levels derivative is signed off. Its closing stage now steps up every clk leaf that drives a
  spare flip-flop until no pin on its net reads over 0.2 ns on the extracted wires (about 130 ps at tt); 20 of 103
  such leaves step up. Sign-off's worst register clock pin at tt is now 130.9 ps (226.36 ps in release 1.9), the
  worst spare flip-flop 119.8 ps.
- The low-power stepping's read race passes: its read race stage now puts a delay cell (`buf_1` or
  `dlygate4sd1_1`) at each read register whose data path from the macro's `dout` is under 0.15 ns at ff, 31
  registers of level 7's macro B port 0 and level 8's macro A port 0, with at least 3.99 ns of setup left. The
  margin at ff is +0.097 ns (-0.012 ns in release 1.9).
- Revisions A, B and C pass the read race window: revision A's read race stage runs a second round on its first
  round's extracted layout, which chose level 8's macro B port 0 again and resized its two buffers. Every port's
  registers now lie 0.023 to 0.175 ns ahead of their macro pins in revision A (0.227 ns at that port in release
  1.9); revisions B and C start from it.

The grade, the compact derivative and M1 keep release 1.9's layouts: their stages, run again with the new
scripts, wrote byte-identical DEFs. Release 1.10's layouts are built from commit 72fda73, in the clone of the
release 1.9 run (runs/release_1.10.rst): the five flop levels derivative's and the stepping's closing stages ran at
commit 5fba518, and the commits after it leave their commands as they were.

Each of the five new layouts had a record run of its own with `--record` (runs/signoff.csv) and then its whole
sign-off run at the release bars (runs/release_1.10_signoff.txt):

- `SIGNOFF PASS srg: 30 passed`
- `SIGNOFF PASS srg_revb: 31 passed`
- `SIGNOFF PASS srg_revc: 31 passed`
- `SIGNOFF PASS srg_lp: 30 passed`
- `SIGNOFF PASS srg_fl5: 30 passed` (its first run lost the router check to the kernel for memory, with three
  sign-off runs at once, and was stopped; the second passed)

The grade, the compact derivative and M1 stand on their release 1.9 runs (`SIGNOFF PASS srg_100m: 30 passed`,
`srg_compact: 30 passed`, `srg_compact_m1: 31 passed`). The project's own checks now pass on every layout,
with the read race of revisions A, B and C at +0.036, +0.016 and +0.016 ns and every port 0.023 to 0.175 ns
ahead of its pin, and of the stepping at +0.097 ns. Scan shift, four-state, equivalence, the spare checks and every
hand-off with its timing models' correlation pass. The new layouts moved the models' output pessimism at the
budget point, so signoff/pending gives the new figures of revisions A, B and C, the five flop levels derivative
and the stepping (up to 166.5 ps, the five flop levels derivative at ss; each within 50 ps once the flat run's
reconvergence credit is taken off); the first hand-off runs of revisions A and B, the stepping and the five flop
levels derivative failed on the old figures, and passed once the rows gave the new ones.

CI on a clean clone of commit f254f2a (the layouts' commit 72fda73 with the release's record, pictures and documents
on top) with an empty HOME passed 41 steps with 0 failed in 14.5 minutes (run ci-release-1.10), and on commit
1443253 (this sentence, its run-table row and a layout fix of the step table in tools/README.rst on top) 41 with 0
failed in 13.5 minutes (run ci-final-1.10). The commits after 1443253 change only the README's and the run
records' text.

Open: the timing models' output pessimism (`timing_model_crpr_*`, one row a level), which are the only rows of
signoff/pending, and the rows of the tables below that name an earlier run. M1's setup slack of +0.385 ns (release
1.9's layout) stays its thinnest margin; it passes.

## Release 1.9

Release 1.10 (above) closes the first three items that this section leaves open.

Release 1.9's layouts are built from commit 2c3f883; the commits after it change only the sign-off record, the
pending list and documents. Its RTL change (commit 1c268bc) mends the register port: an `INJECT` write while
`rst_n` was low got OKAY when the request handshake looked idle, and the flush of the core's first cycles out of
reset then acknowledged the request without arming its level, so software could not tell a dropped injection
from one performed. The core's start state now crosses into `pclk` through a two-flop synchronizer that a reset
synchronizer of `rst_n` in `pclk` clears as the reset falls, and an `INJECT` request gets `pslverr = 1` until
`pclk` sees the core started; every request that gets OKAY is armed unless a later core reset cancels it. The
interface description, section Core reset alone, states the window once (it closes at the latest 7 `clk` plus 4
`pclk` cycles after `rst_n` rises, or 6 `pclk` cycles if later). The locked bench's run `core_reset` writes
`INJECT` during the reset with a request pending and with none and passes at every level; on the RTL of release
1.8 it fails. `make inject-window`, a step of CI, sweeps a write across the reset's release at three clock ratios
and checks the window and that every accepted request is armed; it fails on the old RTL at all three.

Every level carries the register block, so every level was laid out again: revisions A, B and C, the grade, the
compact derivative and M1 (its metal change made again on the new derivative with the same 35 spares), the five
flop levels derivative and the low-power stepping. The first layouts showed what release 1.8's had by chance, and
the flow now holds each of those by rule (runs/release_1.9.rst): revision A's pins are fixed at the places of its
first layouts, so a new run keeps the footprint and every level keeps revision A's pin order; revision A closes its
read race by the grade's closing stage, and the stepping's stage also takes a port whose registers lie later than
40 ps ahead of their pin; every scan input has a port buffer; the timing models give `rst_n` a recovery arc against
each clock whose synchronizers it reaches; the compact derivative's spare kinds are named, as the five flop levels
derivative's were; the shared closing stage puts every spare flip-flop on its nearest leaf where the cells stand;
M1's stage finds its nets by function, not by the repair's cell sizes; and the kept modules' border files carry the
new port's times, so M1's reference netlist keeps the derivative's register block. Nothing in the flows or
constraints was loosened.

The release run (run release-1.9, runs/release_1.9.rst) built every level in a clone of the repository that started
with build/ empty and the lock beside it, and ran the steps of `make signoff` in parallel lines rather than by
`make signoff` itself: the whole sign-off run of each level at the release bars, the project's own checks, scan
shift, four-state, equivalence and hand-off with the timing models' correlation. Each level's record check
compares the figures that its own record run wrote (runs/signoff.csv). The sign-off verdicts at the release bars:

- `SIGNOFF PASS srg: 30 passed`
- `SIGNOFF PASS srg_revb: 31 passed` (its first run ended in an error at the router check, which the machine ended
  for memory; run again)
- `SIGNOFF PASS srg_100m: 30 passed`
- `SIGNOFF PASS srg_revc: 31 passed` (run again after a first run ended for memory)
- `SIGNOFF PASS srg_compact: 30 passed` (run again on the layout of commit 2c3f883 after its clock check failed,
  and its router check was ended for memory, on the layout before it)
- `SIGNOFF PASS srg_compact_m1: 31 passed` (run again after a first run ended for memory)
- `SIGNOFF PASS srg_lp: 30 passed` (on the stepping built again at 8 threads; its record check passes)
- `srg_fl5`: not signed off; its clock check fails (below)

Every run held the release bars, and each lock item compared its limits with the lock. The project's own checks
pass on every layout but three (below): the read race window of revisions A, B and C, the stepping's read race
margin, and, in sign-off, the five flop levels derivative's clock pins. Scan shift, four-state, equivalence,
the spare checks, M1's module comparison and note, and every hand-off with its timing models' correlation pass.

CI on a clean clone of commit 2c3f883, the last commit that changes the build (those after it change the record,
the pending list and documents), passed 41 steps with 0 failed in 47 minutes beside the release run (run
ci-release-1.9), and on commit c5c3ee0 (the release record on top) 41 with 0 failed in 13.2 minutes with nothing
beside it (run ci-record-1.9). The tables under "Targets and results" give the release run's figures where a row names no other
run; a row that names an earlier run or commit was not measured again.

The limits check (`make limits`) now compares each ECO goal's bound with the figure it stands for: revision C's
with 1% and 0.5% of revision B's present 31,673 (316 and 158). It fails on a copy with a looser or a tighter
bound. The interface description also gains the seven statements that a reader verifying the block had to
guess (run index levels, `s_axis_tready` high at every other time, the gap between streams, the pending bound, the
first snapshot after a core reset, transfers across an APB reset, and any clock ratio).

Open at the release (each miss stands in signoff/pending with its figures: `srg_fl5:clocks:slew/*/tt_025C_1v80`,
which makes `make signoff` run that level without the release bars, and the project rows `own_read_race_window_abc`
and `own_read_race_lp`):

- The five flop levels derivative is not signed off in release 1.9. Its sign-off run fails the clock check at tt:
  226.36 ps at `spare_g54_sdfrtp_1_1` against 150 ps, 101 of its 6,423 register clock pins over, all spare
  flip-flops on the trees of their own below the trunk taps (release 1.8's layout had 138.7 ps at its worst spare
  flip-flop). The run was stopped after that finding, so its DRC item did not finish, and its router check had been
  ended for memory. Its own checks, scan shift, placed paths, spare checks and hand-off with the timing models'
  correlation ran and pass.
- The low-power stepping fails the project's read race check at ff: -0.012 ns at two read registers of level 8's
  macro A port 0 (`u_level8.read_l_a_q[30]` and `[31]`), which stand 17 ps ahead of the pin with data paths of
  0.063 to 0.065 ns. The closing stage chose that port's cells again, as its widened trigger asks, and extraction
  of the rerouted branch left the registers later than the stage estimated. This is a real hold race at ff that
  sign-off's timing does not see (the macro's read data is launched at the falling edge); the stepping's read
  branch of that port needs a delay cell or its registers moved earlier before it can be used. Sign-off passes.
- Revisions A, B and C fail the project's read race window check at one port: level 8's macro B port 0 has its read
  registers 0.038 to 0.227 ns ahead of its clock pin in A (0.039 to 0.230 ns in B and C), up to 30 ps beyond the
  window of 0 to 0.2 ns. The race margin itself passes (+0.036 ns at ff in A, +0.016 ns in B and C with 60 ps of
  hold uncertainty) and sign-off passes. The read race stage chose that port's cells again because it
  lay within 20 ps of the window's far end, and extraction of the rerouted branch put it further out; a scratch run
  that takes only ports outside the window left level 8's macro A port 0 3 ps out instead (run race-trigger, not
  kept). That port's registers spread over 0.19 ns, nearly the whole window; the grade's read register bands would
  hold them closer and were not tried for revision A.
- M1's thinnest margin is setup at ss, +0.385 ns from `m_axis_tready` to index register 3 (path 5.89 ns against
  its budget of 6.8 ns), where release 1.8's M1 had +1.467 ns: the stage now takes the buffered copy of `pop` with
  the most loads in the repair's tree, which lies behind more buffers than release 1.8's. No other copy was tried.
- The timing models' output pessimism at the budget point, listed per level in signoff/pending, is up to 215.1 ps
  (the grade at ss); the flat run's reconvergence credit explains all but 4.7 ps of every such miss.
- The tables below keep release 1.7's figures where the release run did not measure them again (path classes,
  channel counts, the stepping's power groups, the kept-module and mask comparisons); each such
  row names its run or commit.
- `flow/io.tcl`, which placed revision A's pins by region up to release 1.8 (commit 8f39021), stays in the tree;
  no layout reads it now.
- The sections of releases 1.8 and 1.7 below describe those releases' layouts, which release 1.9 replaces; their
  open items stand where the new runs did not change them.

## Release 1.8

Release 1.8 is commit 8f39021. It makes the hand-off's timing models of all eight levels again from release 1.7's
layouts, which do not change, and compares each with the level's own flat timing. The models of release 1.7 were
the router's timer's own (the writer's). A correlation harness of ours (scripts/correlate_timing.tcl,
scripts/compare_timing.tcl) times each level flat, from the hand-off netlist and SPEF with its own constraints, and
through its model in a top of one instance, at the budget point (`buf_4` on every input, 20 fF on every output),
at zero, half and all of every pin's stated range, and in a top with 1.5 ns of chip clock latency and unclocked
resets. On the writer's models it finds 4,210 to 5,369 misses at each level and corner (run tm-baseline): the
resets' release 2.3 to 2.5 ns kind at ss, because the writer turns the bound into a setup check that takes the
insertion off, and the clock-to-output arcs 160 to 787 ps kind. Their input setup and hold tables already held the
derates, against the plan's estimate. The models of release 1.8 take every arc from the flat timing with the
block's derates (scripts/write_timing_arcs.tcl): tables over each edge's transition with the budget point among
them, clock pins stated at 0.75 ns, late and early clock-to-output, the clock tree path from the pin, a recovery
arc at each reset with no insertion taken off, and clear arcs from the resets. Each input's capacitance is fitted so
that the budget's drive cell sees the routed net's delay (scripts/fit_pin_loads.tcl). The integration notes,
section "Timing the block at the chip", give what the chip adds, the hand-off notes how each model is made, and
runs/timing_models.rst the runs.

`make signoff` on a clean clone of 8f39021, with build/ empty and the lock beside the clone, built every level
again, ran the harness on all 24 models inside each level's hand-off target, and ended in `SIGNOFF PASS srg: 30 passed`, `SIGNOFF PASS srg_revb: 31 passed`, `SIGNOFF PASS srg_100m: 30 passed`, `SIGNOFF PASS srg_revc: 31 passed`, `SIGNOFF PASS srg_lp: 30 passed`, `SIGNOFF PASS srg_compact: 30 passed`, `SIGNOFF PASS srg_compact_m1: 31 passed` and `SIGNOFF PASS srg_fl5: 30 passed`, all eight
with `--release` and each lock item comparing the lock; exit 0 in 151 minutes (runs/release_1.8.rst,
runs/release_1.8_8f39021.txt). The eight final DEFs equal release 1.7's byte for byte, and the eight GDS files
equal them but for the write times in their headers (scripts/gds_digest.py), a miss of the byte-for-byte aim that
stands in signoff/pending as `release_gds_bytes`. No sign-off configuration or locked
limit changed. The harness needs routed layouts, so it runs in `make signoff`, not in CI. CI on a clean clone of
0e45dc7 (the release commit with documents and the GDS digest script on top) passed 40 steps in 17.4 minutes
(run ci-release-1.8), and on commit 6b6c4d6 (this record on top) in 15.0 minutes with nothing beside it (run
ci-record-1.8). The layouts were release 1.7's; release 1.9 replaces them.

Correlation of the models with the flat timing, run release-1.8: the largest amount by which a model is kinder than
the flat timing at any point of its ranges (bar 10 ps), and more pessimistic at the budget point (bar 50 ps), over
every port and check. Every figure over 50 ps is at an output and is listed (below).

| level | kinder, ss | tt | ff | more pessimistic, ss | tt | ff |
|---|---|---|---|---|---|---|
| `srg` | 3.5 ps | 2.0 ps | 1.3 ps | 94.1 ps | 54.4 ps | 37.8 ps |
| `srg_revb` | 3.5 ps | 2.0 ps | 1.3 ps | 94.1 ps | 70.2 ps | 48.9 ps |
| `srg_100m` | 4.0 ps | 2.3 ps | 1.5 ps | 136.7 ps | 90.1 ps | 54.2 ps |
| `srg_revc` | 3.5 ps | 2.0 ps | 1.3 ps | 121.6 ps | 54.4 ps | 37.7 ps |
| `srg_compact` | 3.4 ps | 1.9 ps | 1.3 ps | 119.6 ps | 67.4 ps | 46.6 ps |
| `srg_compact_m1` | 3.4 ps | 1.9 ps | 1.3 ps | 119.6 ps | 67.4 ps | 46.6 ps |
| `srg_fl5` | 4.1 ps | 2.4 ps | 1.7 ps | 106.7 ps | 159.0 ps | 74.4 ps |
| `srg_lp` | 3.9 ps | 2.3 ps | 1.5 ps | 216.5 ps | 104.5 ps | 47.5 ps |

Open at the release:

- The models' output slack at the budget point is up to 94 ps (revision A) to 217 ps (low-power stepping) below the
  flat run's at ss (run release-1.8, table above), over the 50 ps bar at ss and tt of every level and at ff of the grade and the five flop levels
  derivative. The flat run counts output budgets from a reference register inside the block and takes back the
  reconvergence pessimism of the clock path that it shares with the launching register (65 ps at `m_axis_tdata[5]`
  of revision A at ss in run tm-4, 212 ps in the stepping in run tm-record, whose reference register stands in the egress). A chip register
  shares none of it, so the model's figure is what the chip will see, and a model could match the flat slack only
  with clock-to-output arcs kinder than the flat timing, which the 10 ps bar forbids. Three attempts did not close
  it (runs/timing_models.rst). Each level's figures stand in signoff/pending under `timing_model_crpr_LEVEL`, and
  the harness passes such a miss only where the flat run's credit on that port accounts for all but 50 ps of it.
  Sign-off's own items are not affected, and every level signs off.
- The models are checked at the budget point and at zero, half and all of each range, which are table points;
  between them the timer interpolates, and no other transition was compared.
- The input pin capacitance is the budget drive's effective load, up to 23 fF below the whole net (run tm-record,
  the stepping's `scan_in[4]`) on the long
  `scan_in` nets; a chip that checks its own driver's load there adds it (integration notes).
- The clear arcs from the resets are timed only with the timer's preset and clear arcs enabled, which the
  integration notes ask of the chip.
- The models describe the functional mode only; scan shift, `test_mode` and paths inside the block are left out,
  and the SRAM paths are estimates at ss and ff.
- Carried over from release 1.7 (its list below), but for its line on the timing models, which this release
  replaces.

## Release 1.7

Release 1.7 is commit 579f681. All eight levels are signed off at it: revisions A, B and C (`srg`, `srg_revb`,
`srg_revc`), the 100 MHz grade (`srg_100m`), the compact derivative (`srg_compact`), its metal revision M1
(`srg_compact_m1`), the five flop levels derivative (`srg_fl5`) and the low-power stepping (`srg_lp`). `make
signoff` on a clean clone of 579f681, with build/ empty and the lock beside the clone, ended in
`SIGNOFF PASS srg: 30 passed`, `SIGNOFF PASS srg_revb: 31 passed`, `SIGNOFF PASS srg_100m: 30 passed`,
`SIGNOFF PASS srg_revc: 31 passed`, `SIGNOFF PASS srg_lp: 30 passed`, `SIGNOFF PASS srg_compact: 30 passed`,
`SIGNOFF PASS srg_compact_m1: 31 passed` and `SIGNOFF PASS srg_fl5: 30 passed`, all eight with `--release` and each
lock item comparing the lock. The project's own checks, the limits check, the stepping's gating checker, the scan
shift and four-state simulations, the equivalence checks, the spare checks, M1's module comparison and mask list,
the stepping's footprint comparison and the hand-off checks of all eight passed; exit 0 in 118 minutes, with the
compact derivative, M1 and the five flop levels derivative running beside revision A's line of levels
(runs/release_1.7_579f681.txt, runs/release_1.7.rst). The eight tables under "Targets and results" gave that
run's figures until release 1.9, whose run they now give. The first seven levels gave the same DEFs as at release 1.6 (commit 82029a5,
runs/release_1.6.rst), and the stepping that of its record run (run lp-record, layout of commit 9ebe335), which
sign-off's record check holds it to. CI on a clean clone of de0fc9f passed 40 steps in 13.2 minutes (run ci-lp);
the commits after it change documents only.

The low-power stepping lays revision C's function out anew in revision A's outline, with revision A's macro places,
pins and grid, so its abstract has revision C's size, pins and pin places (specification section Low-power
stepping, runs/lp.rst). Revision C's power was measured by group first (runs/lp_breakdown.rst): 64 mW of the 129.94
mW are sign-off's fixed macro adder, 26.61 mW the macro port clocks, which the SRAM Liberty charges at every edge
whether the port is selected or not, and 6.81 mW the 2,223 step registers that load once in two cycles through
enable logic. The stepping's one RTL patch gates each macro port's clock with the inverse of its chip select and
puts the step registers of levels 1 to 9 on three phase gates each, whose enables are the registers' whole load
conditions, the hit registers' clear included. Revision C's locked bench passes unchanged, and a checker of our own,
bound into the design beside it (`make lp-gating`), counts every gated edge against its chip select or load
condition. The stepping draws 113.75 mW at ss (run lp-record): 8.17 mW less in the macro port clocks and 8.0 mW less in the cells.
The port gate adds about 0.4 ns to each macro pin's clock path, so the read buffers may take longer delay cells and
the grade's read race stage closes the last ports on the routed database. The read race margin, +0.015 ns at ff,
is the stepping's thinnest.

The five flop levels derivative is the configuration `FLOP_LEVELS` 5 with M1's function (specification section
Five flop levels derivative, runs/fl5.rst). Level 5's 32 nodes move into a fifth pair of 256x32 macros, so 2,001
flip-flops leave, the seven `clk` scan chains shorten from 1,144 to 859, and parity covers 992 of the 1,023 nodes.
Its RTL is M1's with one more patch that sets the top's default, and its bench patch makes level 5 an injection
level: `INJECT` takes 5 to 9, and a level-5 injection is read back through level 4's forward. That bench was the
first simulation of the level-5 SRAM branches and found no fault; the RTL was frozen when it passed (commit
99ecec9), and the border times and the outline come from the synthesis after it. The outline script puts cells,
taps, the 115 spare groups and the ten macros at 45% of the core: 2,984.48 x 1,865.92 um, 5,568,801 um2 against
the ceiling of 5,700,000 um2. Level 6 keeps revision A's place as the outer west column and level 5 stands as an
inner column beside it, with level 6's step in a 150 um channel between them, level 5's step in a 251 um gap
between its macros and 106 um above both for the wires to the centre, each derived from the wire count. The first
layout split level 7's port-1 read registers around the north row (3.78 ns of insertion); the 100 MHz grade's read
register bands mend it. Spare groups on a grid of about 200 um put spare flip-flops into channels far from every
other sink, and as sinks of the tree builder they held the whole tree 0.6 ns later, past the 3.5 ns insertion
limit. The spare flip-flops therefore stay off the clock net while the tree is built, the far ones then get trees
of their own below the trunk taps, and each takes its nearest leaf (runs fl5-1 to fl5-6).

Metal revision M1 is a scripted stage on the compact derivative's final database (`make m1`, eco/srg_compact_m1.tcl;
specification section Metal revision M1, runs/m1.rst). The egress marks the FIFO entry that holds each stream's
last record while the sequencer's `clr` is high, and the run index restarts at that record's transfer, or during
the clear with the FIFO empty. The plan marked every old entry instead, which fails when two stream ends wait in
the FIFO at once, so the specification chose a mark of each stream's last record (doc/design_review.rst, E1 and
the note below it). The stage takes 35 spares by name from groups 04, 03 and 11 (the four marks and 31 gates),
moves their inputs off the tie cells, joins the marks to the core reset and to scan chains 0 and 2, and routes only
the changed nets again: no cell is added, removed, resized or moved, and a layer-by-layer XOR of the two GDS files
shows only mcon, met1 to met4 and their vias changed. The first cell map missed the 1.0 ns transition limit on
three FIFO valid nets (1.06 ns, run m1-1); routing them on met3 and met4 or at twice the spacing made them worse,
and the map that passes gives each valid register a single receiver at group 03's near edge and hangs the far
loads of `pop` on its buffered copy (run m1-record). M1's reference netlist comes from the derivative's synthesis
with kept modules, with a border file of its own in which only the egress and its counter differ from the
derivative's; only the top, the egress and the counter differ in the netlist.

The compact derivative is a new layout of revision C's patched RTL in a die of 2,467.90 x 1,542.24 um
(runs/compact.rst, specification section Compact derivative). Synthesis keeps each heap level, the ingress, the
egress with the run index counter, the sequencer and the APB block as modules with fixed ports, built against
border times that are committed beside its script, so that a later change rebuilds only its own module: a scratch
one-gate edit in the egress left every other module byte-identical, and sign-off's equivalence check of the layout
against that netlist decided every point (run compact-k2). The macros keep revision A's U, with the level-6 column 150 um off the
west edge, and the pins keep revision A's edges and order. 48 spare groups of 16 cells stand fixed over the core,
each spare flip-flop on its nearest `clk` leaf buffer and off the scan chains. The APB block was first held in the
west channel, where its nets to the core could not cross the level-6 column (global routing failed, scratch run
compact-fp-1); left free, it routes (compact-fp-2). The first layout (commit 94ad2fb, run compact-1) missed the
1.0 ns transition limit on two level-9 nets behind tie cells, which our router's timer takes as constants, and one
read port's window; a closing ECO on the routed database mends both (commit 1e67a53, runs compact-eco-1 and
compact-2).

Revision C, the run index ECO on revision B's routed database (runs/revc_eco.rst), is as released in 1.3: 16
cells added beside the `m_axis` pins, the four tie cells of `tdata[63:60]` removed, nothing resized or moved, 25
nets with other wiring. The RTL, model and bench changes are patches in eco/ that make applies to copies, so the
frozen files of revisions A and B and the grade stay as released.

Release 1.3 closed revision C's equivalence check, which release 1.2 had left open: a flat synthesis of the
patched RTL drew the heap's parity trees anew, and with the run index counter built as a module of its own the
check decides every point (runs/revc_equivalence.rst). That failure is why the compact derivative keeps all its
units as modules.

Nothing stands in signoff/pending or tb/pending, and no check fails. Open at the release:

- The low-power stepping's thinnest margin is the read race, +0.015 ns at ff at a level-7 read register of macro
  B's port 0, where revision C has +0.044 ns and the plan expected no worse. The port gate sits on the pin side
  only and its delay changes with the corners, so on the worst ports the registers' lead over their pin differs by
  about 0.14 ns between ss and ff, in a window of 0.2 ns. Its insertion reaches 3.414 ns at level 8 macro B's
  `clk1` (plan about 3.25 ns), and the port registers' clock skew 0.355 ns at ss (revision C 0.220 ns). All pass.
- The stepping has 27 phase gates where the plan named two a step, 18: the hit registers also load during the
  clear, so each level has a third gate enabled by `step | clr`.
- The stepping's south pins reach 0.490 um into the die where revision C's reach 0.485 um, as in the 100 MHz grade;
  every pin's layer, edge and place along the edge is revision C's, and the footprint comparison reports the
  difference.
- Power recovery in the stepping's layout gains 0.05 mW for 0.27 ns of setup slack (runs/lp.rst); it is kept.
- The gating checker runs outside sign-off (`make lp-gating`, in CI and in `make signoff`), because sign-off's
  design check takes no bench that reaches into the design. A mutant that selects level 8's port 0 during the
  clear above address 255 survives the bench and the checker, since its gate follows that chip select; it rewrites
  zeros and costs power only (doc/design_review.rst).
- The phase gates are placed at the centre of their registers before the tree; no check measures their places
  after legalization.

- The five flop levels derivative's thinnest margins are the register clock pin transition at tt, 138.7 ps
  against 150 ps at a spare flip-flop, the insertion delay, 3.414 ns against 3.5 ns at level 7's macro A, and hold
  at ff, +0.103 ns with 60 ps on a scan input path (run fl5-record). All pass.
- The derivative has 115 spare groups where the plan gave about 80 (5.7% of its placed cells, 16,115 um2). The
  plan counted the rows as one area, but much of them are channels one group wide; with every grid point on a
  macro skipped, the 75 groups left cells 604 um from the nearest (runs/fl5.rst).
- The derivative's spare flip-flops are not sinks of the tree builder as in the compact derivative: they stay off
  the clock net while the tree is built, 133 of them then get four trees of their own below the trunk taps, and
  each takes its nearest leaf, at most 230 um away. A later metal change that takes one keeps that clock.
- The channel widths of the derivative were derived from the wire count and checked by global and detailed
  routing; the track use in runs/fl5.rst is read from the routed wires at one cut per channel, not from the
  router's own capacity map.
- The derivative's post-tree hook gives `buf_2` to five `buf_1` that repair left as SRAM pin buffers. Revision
  A's hook keeps such a buffer as the pin's own in every level; the other levels pass the 0.2 ns check as built.
- The derivative's bench can't see which path a read took: that its level-5 case reads through level 4's forward
  rests on a copy with a level-5 forward that recomputes parity failing only that case. A parity error in level
  5's right child is only reached by the random fill injection, whose address is checked to lie below 32, not
  exactly.
- The derivative's bench found no fault in the `FLOP_LEVELS` 5 branches, so nothing is open against the released
  levels from it.

- Removing three redundant clear terms from the heap RTL gives 241 fewer cells in synthesis (26,233 against
  26,474, runs/clear_terms.rst). The RTL is frozen, so this waits for the first area job.
- Three mutants survive in each bench, revision C's included, because no test of the specified behavior can show
  them (doc/design_review.rst).
- Revision C's bench catches a counter that ignores `m_axis_tready` in one of its twelve runs, by the stall check of
  `backpressure` (bench of the patches at commit 070e821, run revc-bench-2, runs/own_checks.rst). Release 1.2's
  record gave four runs, which could not be reproduced.
- The SRAM views are typical only, so SRAM paths, macro power and the IR figures are estimates.
- The timing models carry no derate and drop the reset bounds (release 1.7; release 1.8 replaces the models).
- The densest 27.2 um square of flops in revision A's placement holds 68% cells (the placed-design check of CI at
  commit bc1809e; 67% when first measured at commit 97ae5c6), against the 65% aimed at for the ECO's room.
- The grade's thinnest margins are hold at ff, +0.020 ns with 60 ps on a scan path between two level-8 read
  registers, and the read race, +0.039 ns at ff at a level-7 register beside its data pin. Both pass; both are
  the smallest of the five layouts but for the compact derivative's read race below.
- Global routing of the grade leaves 50 tracks of overflow on 50 gcell edges (revision A: 43 on 40), which
  detailed routing clears with no violation (the grade's layout of commit 2467dda, which the release builds
  repeat; runs/grade_100m.rst).
- The grade's south pin shapes are 0.490 um long where revision A's are 0.485 um; edges, order, layers and places
  along the edge are revision A's (runs/grade_100m.rst).
- The compact derivative's thinnest margins are the read race, +0.030 ns at ff at a level-7 read register, and
  hold at ff, +0.128 ns with 60 ps on a scan path of level 9 (release run of commit b9ae211, run release-1.4).
  Both pass.
- Sign-off's rtl check of the compact derivative rests one of 25,107 compare points
  (`u_level1.u_order.held_pair_q`) on random cycles, with a note; revision C's rests seven (both in the release run
  of commit b9ae211). It passes.
- The compact derivative's closing ECO upsizes gates behind tie cells by a structural rule (four or more loads),
  because our router's timer takes their outputs as constants and leaves them out of repair and of its reports.
  Sign-off's timer is the one that counts, and it finds no transition over the limit.
- With the saved border times, an edit that touches the logic of a module's inputs can still reorder a few lines
  of the top module without changing its logic (runs/compact.rst). The comparison script reports it, and such an
  edit needs the top's netlist read as logic, not as text.
- The floorplan runs that decided where the APB block goes used revision C's flat netlist without spares, as
  scratch runs; make does not repeat them (runs/compact.rst).
- The spare cells are not named in sign-off's structure allowances, as the plan asked: the structure check names
  none of them (it passes with the spares and no allowance), and an allowance whose names match nothing fails it.
- M1's thinnest margins are the transitions of the FIFO's `valid[0]` and `valid[1]` nets at group 03, 0.996 and
  0.995 ns against 1.0 ns, because those registers' Q also drives their own FIFO logic (run m1-record of commit 056032d, runs/m1.rst; the
  release run built the same DEF). They pass
  and repeat exactly at the pinned thread count; a change near the egress needs them measured again. Its hold at
  ff, +0.128 ns, is the derivative's.
- M1 takes its spares from groups 04, 03 and 11, where the plan's order was 04, then 03, 05, 11 and 12: the marks
  of FIFO entries 2 and 3 exchange five nets with group 03, and group 11 lies 253 um from it where groups 05 and 12
  lie about 580 and 550 um away (specification, section Metal revision M1). No spare of group 05 or 12 is taken.
- M1 marks each stream's last record where the plan marked every old entry (specification, section Metal
  revision M1). The change had no separate plan review; the bench's three cases with two stream ends waiting
  cover it, and a copy with the plan's rule fails them.
- M1's bench can't show marks that are not reset: after a core reset a stale mark only shows on `tdata[63:60]`
  while `tvalid` is low (doc/design_review.rst, Mutants). A mutant drawn there would survive.
- M1 takes 35 of the 768 spares; 733 are left for later metal changes, none of group 04's gates among them, so a
  next change near the egress has no spare gate within 200 um of the index registers.

![Routed layout of srg](doc/images/layout.png)

![Routed layout of srg_100m](doc/images/layout_100m.png)

![Routed layout of srg_compact](doc/images/layout_compact.png)

![Metal revision M1: the spares taken and the nets routed again above the egress](doc/images/m1_eco.png)

![Routed layout of srg_fl5](doc/images/layout_fl5.png)

![Routed layout of srg_lp](doc/images/layout_lp.png)

The pictures are of the layouts of release 1.10 (run release-1.10); the grade's, the compact derivative's and M1's
are the layouts of release 1.9, which release 1.10 keeps. The first is `make images` on revision A's layout,
reduced to 900 pixels; doc/images/clock_tree.png is its clock tree from the same run. The second is the grade's,
the third `make compact-image` on the compact derivative's, the fourth `make m1-image` on M1's (groups 11 (top
left), 03 and 04, with the egress below group 04, the taken spares highlighted and the nets routed again drawn),
the fifth `make fl5-image` on the five flop levels derivative's (levels 7 and 8 along the north edge, level 6 as
the outer and level 5 as the inner west column, level 9 on the east side, the APB block in the south-west corner),
and the sixth `make lp-image` on the low-power stepping's (revision A's macros,
pins and floorplan, with the port gates beside the macros' clock pins).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A, from the sign-off run of srg and the own checks in the release run of release 1.10 (run release-1.10):

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns | slack +2.974 ns, TNS 0 | sign-off slack |
| APB clock `pclk`, setup at ss / ff | 20 ns | slack +4.942 / +8.865 ns | sign-off slack, `pclk` path group |
| APB clock `pclk`, hold at ss / ff | 0 ns | +0.686 / +0.184 ns | sign-off slack, `pclk` path group |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.942 ns | sign-off slack |
| hold at ss / tt / ff, 40 ps uncertainty | 0 ns | +0.412 / +0.175 / +0.084 ns | sign-off slack |
| throughput, workload run | 39.0 M records/s | 39.062 M records/s | bench `workload`, sign-off goals |
| latency, accepted record to released minimum | 5 cycles | 4 cycles | bench `workload` |
| max transition, signal nets, every corner | 1.5 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.431 ns at ss (0.248 at tt, 0.179 at ff) | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, every flop and macro clock pin | 3.5 ns | 2.586 to 3.334 ns | scripts/check_insertion.tcl |
| SRAM input transition at ss, all 444 macro inputs but the clocks | 0.2 ns | 0.136 ns | scripts/check_sram_slew.tcl |
| SRAM read data race, every corner; read registers 0 to 0.2 ns ahead of their macro pin | margin > 0 | +0.036 ns at ff; registers 0.023 to 0.175 ns ahead of their macro pins | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.725% (699 buffers) | scripts/check_hold_buffers.tcl |
| outline, fixed at RTL freeze | die area 4,761,152 um2 | 4,761,151 um2 (2,760.92 x 1,724.48 um), 46.0% utilization routed | sign-off goals, placement |
| pins | streams south, APB and scan west | 238 pins on their edges | scripts/check_pins.tcl |
| layers | signals on met1 to met4 | met1 to met4, grid on met5 | sign-off routing |
| static IR drop per rail, 8 mW per macro, ss 1.60 V | 2% | 0.077% (1.24 mV), the worst rail | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 54,000 cells planned (twice the 27,000 that synthesis gives) | 26,019 synthesized, 31,663 placed with scan and tree | sign-off size, placement |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 29 of 30 (1 proved equal), 18 of 20 | sign-off coverage, mutants |
| exceptions | none inside one clock | no `clk`-to-`clk` or `pclk`-to-`pclk` register path excepted | scripts/check_same_clock_paths.tcl |

Revision B, the timing ECO for the extended-temperature stepping, from the sign-off run of srg_revb and the own
checks at 60 ps in the same release run:

| revision B target | limit | measured | source |
|---|---|---|---|
| every setup target of revision A | as above | `clk` +2.934 ns, `pclk` +4.942 ns at ss; shift +13.942 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.392 / +0.155 / +0.064 ns (`pclk` +0.666 ns at ss, +0.164 ns at ff) | sign-off slack |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical; sign-off sdc holds the SDC to 1.0 ns |
| SRAM read data race at 60 ps; registers 0 to 0.2 ns ahead of their pin | margin > 0 | +0.016 ns at ff; registers 0.023 to 0.175 ns ahead of their macro pins | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.725% (699 buffers) | scripts/check_hold_buffers.tcl |
| instances added / moved | 950 / 633 (3% / 2% of revision A's 31,671) | 2 added, 5 moved, 14 resized, 0 removed | sign-off goals, frozen (bounds: run revb-bounds, commit ee61624); scripts/check_eco_share.py |
| frozen: RTL, macros, pins, pin order, outline, clock tree, placement | unchanged | unchanged but for the 5 resized cells that moved | sign-off frozen |
| every other limit of revision A | equal | equal | `make limits` (tests/check_revb_limits.py) |

Revision B's limits file is revision A's locked one with 60 ps hold uncertainty and a 1.0 ns transition limit, so
sign-off's constraint check binds both (runs/revb_eco.rst). On release 1.0's layouts the worst signal transition
at ss was 1.068 ns before the ECO and 0.925 ns after (commit 77eba69, runs/revb_eco.rst). On release 1.9's the
ECO's repair found 15 transitions over 0.9 ns, its 10% margin under the limit, and sign-off finds no pin over
1.0 ns after it.

The IR figure feeds each rail over the whole length of its met5 straps, which are the block's supply pins and
which the chip's straps continue (doc/integration.rst). Fed only at the two ends of every strap, an earlier
layout dropped 8.5 mV (runs/scan_en_crossing.rst). The SRAMs have typical timing views only, so every figure on
an SRAM path is an estimate with a 10% derate.

The RTL was frozen at commit 97ae5c6 with the outline above, and commit 1c268bc changes it for the `INJECT` refusal
of release 1.9 (runs/rtl_freeze.rst). The block is flat, so there is
no hierarchy to time across and no separate flat timing run: sign-off times the whole layout at once. Sign-off
counts 10 exceptions and 19,236 excepted endpoints (19,200, 18,934 of them in scan shift, in release 1.0's layout). The specification lists them
in its section Timing exceptions.

The 100 MHz grade `srg_100m`, from its sign-off run and its own checks at 60 ps in the release run of release 1.9
(run release-1.9; release 1.10 keeps its layout):

| grade target (specification, 100 MHz grade) | limit | measured | source |
|---|---|---|---|
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 10.0 ns | slack +0.964 ns, TNS 0 | sign-off slack |
| APB clock `pclk`, setup at ss / ff | 20 ns | slack +5.058 / +8.879 ns | sign-off slack, `pclk` path group |
| APB clock `pclk`, hold at ss / ff | 0 ns | +0.683 / +0.168 ns | sign-off slack, `pclk` path group |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.801 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.470 / +0.181 / +0.084 ns | sign-off slack |
| stream budgets, input / output delay from the mean clock arrival | 4.0 / 5.0 ns | met (sign-off slack); port paths +1.334 ns in release 1.7's layout, not measured again | sign-off slack, `make grade-path-classes` |
| port registers' clock skew from the mean, ss / tt / ff | 0.5 ns | 0.259 / 0.149 / 0.102 ns | sign-off clocks, port skew |
| throughput, workload run | 49.9 M records/s | 50.0 M records/s | bench `workload` at 10.0 ns, sign-off goals |
| latency | 5 cycles | 4 cycles | bench `workload` |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.414 ns at ss (0.245 at tt, 0.175 at ff) | scripts/check_clock_slew.tcl |
| register clock pin transition at tt | 150 ps | 110.6 ps | sign-off clocks |
| core clock insertion delay at ss, every flop and macro clock pin | 3.5 ns | 2.743 to 3.364 ns | scripts/check_insertion.tcl |
| SRAM input transition at ss | 0.2 ns | 0.131 ns | scripts/check_sram_slew.tcl |
| SRAM read data race at 60 ps, every corner | margin > 0 | +0.039 ns at ff; registers 0.022 to 0.182 ns ahead of their macro pins | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 1.175% (1,166 buffers) | scripts/check_hold_buffers.tcl |
| outline, pins, layers | revision A's | die area 4,761,151 um2; 238 pins with revision A's edges, order and places; met1 to met4, grid on met5 | sign-off goals, routing; scripts/check_pin_order.py |
| static IR drop per rail, 10.24 mW per macro | 2% | 0.099% (1.58 mV), the worst rail | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 54,000 cells planned | 26,373 synthesized | sign-off size |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 29 of 30, 18 of 20 | sign-off coverage, mutants |
| equivalence, placed netlist against the RTL | equal | equal | `make grade-equivalence` |

The grade's thinnest slack is hold at ff, +0.084 ns with 60 ps (+0.020 ns in release 1.7's layout). The gap measured at 10.0 ns on release 1.0's layout, the runs that decided the grade's flow and its read
race ECO are in runs/grade_100m.rst; the specification's section 100 MHz grade gives its budgets and exceptions.

Revision C `srg_revc`, the run index ECO, from its sign-off run at the release bars, `make revc-paths` and its own
checks at 60 ps in the release run of release 1.10:

| revision C target | limit | measured | source |
|---|---|---|---|
| run index in `m_axis_tdata[63:60]` | interface description, section Run index | every record of every run equal to the bench's own count of TLAST transfers; TLAST records under held, full-FIFO and pulsed `m_axis_tready`, a record after idle cycles behind a TLAST record from a full FIFO, a wrap, streams in a row, resets in mid-run | patched bench, 12 runs; sign-off bench and gatesim |
| every setup target of revision A | as above | `clk` +2.934 ns at ss, shift +13.942 ns | sign-off slack |
| index register to `m_axis_tdata[63:60]`, `m_axis_tready` to the register, head registers to the register | 6.0 / 6.8 / 11.9 ns budgets | slack +4.483 / +4.956 / +9.400 ns at ss | `make revc-paths` |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.392 / +0.155 / +0.064 ns; scan hops into and out of the index registers +0.290 / +0.317 ns at ff | sign-off slack; `make revc-paths` |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.431 ns at ss (0.248 at tt, 0.179 at ff) | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, the four new sinks included | 3.5 ns | 2.586 to 3.334 ns | scripts/check_insertion.tcl |
| register clock pin transition at tt | 150 ps | 114.3 ps, at an index register on the leaf net that the ECO gave four more sinks | sign-off clocks |
| port registers' clock skew from the mean | 0.5 ns | 0.292 ns | sign-off clocks, port skew |
| SRAM input transition, read data race at 60 ps; read registers 0 to 0.2 ns ahead of their pin | 0.2 ns, margin > 0 | 0.135 ns, +0.016 ns at ff; registers 0.023 to 0.175 ns ahead of their macro pins | scripts/check_sram_slew.tcl, check_read_race.tcl |
| hold buffers | 8% of cell area | 0.725% (699 buffers) | scripts/check_hold_buffers.tcl |
| instances added / moved | 316 / 158 (1% / 0.5% of revision B's 31,673) | 16 added, 0 moved, 0 resized, 4 removed; 25 nets with other wiring (23 routed again, 2 neighbours moved) | sign-off goals, frozen; ECO note; scripts/check_eco_share.py |
| frozen against revision B: macros, pins, pin order, outline, met5 straps, clock tree, placement | unchanged | unchanged but for the four index registers (new clock sinks) and the four removed tie cells, the table's only exceptions | sign-off frozen |
| pins and pin order | revision A's | 238 pins, the same order in the DEF and as revision A's | scripts/check_pin_order.py |
| equivalence with the patched RTL | equal | proved equal by `make revc-equivalence`; sign-off equiv passes (6 of 6 items, every point decided); sign-off rtl passes | equivalence job; sign-off equiv, rtl |
| scan shift through every chain | pass | pass; chain 0 holds 1,148 flip-flops | `make revc-scan` |
| static IR drop per rail | 2% | 0.077% (1.24 mV), the worst rail | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| every other limit of revision B | equal | equal | `make limits` (tests/check_revb_limits.py) |

![The ECO's corner of revision C: new cells and rerouted nets beside the m_axis pins](doc/images/revc_eco.png)

The picture is `make revc-image` on revision C's layout of release 1.10 (run release-1.10).

The compact derivative `srg_compact`, from its sign-off run at the release bars and its own checks at 60 ps in the
release run of release 1.9 (run release-1.9; release 1.10 keeps its layout), on the layout of commit 2c3f883:

| compact derivative target (specification, Compact derivative) | limit | measured | source |
|---|---|---|---|
| die in the next chip's slot | at most 3,806,890 um2, 1.6:1 | 3,806,094 um2 (2,467.90 x 1,542.24 um, 1.600:1), 79.9% of revision A's 4,761,131 um2; 58.0% utilization routed | sign-off goals, placement |
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns | slack +2.120 ns (revision C: +2.934 ns), TNS 0 | sign-off slack |
| paths by class at ss: macro address, node and write pins, ports | 11.9, 11.4, 6.8 in and 6.0 out | +3.033, +3.122 and +3.227, +2.848 ns on the build of commit 1e67a53 (run compact-2), not measured again | `make compact-path-classes` |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.401 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.444 / +0.162 / +0.069 ns (revision C: +0.392 / +0.155 / +0.064 ns) | sign-off slack |
| throughput, latency | 39.0 M records/s, 5 cycles | 39.062 M records/s, 4 cycles | bench `workload` on the patched RTL, sign-off goals |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.409 ns at ss (0.236 at tt, 0.171 at ff) | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, every flop, spare flop and macro clock pin | 3.5 ns | 2.524 to 3.178 ns | scripts/check_insertion.tcl |
| register clock pin transition at tt | 150 ps | 117.5 ps, at a spare flip-flop | sign-off clocks |
| port registers' clock skew from the mean, ss | 0.5 ns | 0.169 ns | sign-off clocks, port skew |
| SRAM input transition at ss | 0.2 ns | 0.147 ns | scripts/check_sram_slew.tcl |
| SRAM read data race at 60 ps, every corner | margin > 0 | +0.021 ns at ff; registers 0.023 to 0.173 ns ahead of their macro pins | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.744% (778 buffers) | scripts/check_hold_buffers.tcl |
| utilization at the floorplan, densest 27.2 um flop square | 56.4% within a point, 75% | 56.4%, 67% | placed-design check in CI at commit 4109249 (run ci-release-1.4; the same at 94ad2fb) |
| pins | revision A's edges, layers and order; streams between the side columns; `clk`, `rst_n` within 15 um of the middle | 238 pins; the same order in the DEF and as revision A's; streams from 650.21 to 1,336.07 um; `clk`, `rst_n` 13.8 and 14.7 um from the middle | scripts/check_pins.tcl, check_pin_order.py, placed-design check |
| grid | revision A's met4 stripes and met5 straps, pitch and offset | the same, 55 `VDD` and 56 `VSS` straps, every macro's rings on the straps | flow/pdn.tcl; sign-off grid |
| spare cells | at least 48 groups, about 2% of the cells, placed, fixed, tied, clocked | 48 groups of 16, 768 cells, 2.16%; each check passes | `make compact-spares-final` |
| kept modules | an edit rebuilds only its module | a one-gate edit in the egress: every other module byte-identical; sign-off's equiv decides every point (only `m_axis_tlast` differs) | scripts/compare_modules.py and sign-off equiv on the layout of commit 1e67a53, run compact-k2 |
| power, wire length (activity of the workload) | against revision C's 129.30 mW, 2.26 m | 129.79 mW, 2.19 m | sign-off power, routing |
| static IR drop per rail, 8 mW per macro, ss 1.60 V | 2% | 0.078% (1.25 mV), the worst rail | sign-off ir |
| DRC, LVS, router | clean | 0 markers (npc.2 included), LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 54,000 cells planned | 27,744 synthesized (revision C: 26,278), 35,609 placed | sign-off size, placement |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| equivalence with the patched RTL | equal | proved equal by `make compact-equivalence`; sign-off equiv passes; sign-off rtl passes (1 of 25,107 points on random cycles) | equivalence job; sign-off equiv, rtl |
| scan shift through every chain, four-state | pass | pass, eight chains, the 96 spare flip-flops off them; pass | `make compact-scan`, `compact-fourstate` |
| every other limit of revision C | equal | equal but the die area and the ECO goals | `make limits` (tests/check_revb_limits.py) |

Metal revision M1 `srg_compact_m1`, from its sign-off run at the release bars, `make m1-paths`, its own checks at
60 ps and its note in the release run of release 1.9 (run release-1.9; release 1.10 keeps its layout):

| M1 target (specification, Metal revision M1) | limit | measured | source |
|---|---|---|---|
| run index restarting with each stream | interface description, section Run index | every record's index equal to the bench's own count of TLAST transfers since its stream's first output; E1's stalls with 1 to 4 old records and next streams of 1 and 1,100 records, two stream ends waiting at once, a wrap inside one stream, resets with marked records waiting | M1's bench, 12 runs; sign-off bench and gatesim |
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns | slack +0.385 ns, from `m_axis_tready` to index register 3 (derivative: +2.120 ns), TNS 0 | sign-off slack |
| new paths at ss: `clr`, marks and valid registers to the marks and index registers; `m_axis_tready` to them | 11.9 ns, 6.8 ns | 7.28, 2.55, 5.89, 1.43 and 3.63 ns; 3.63 and 5.89 ns (setup slack +0.422 ns) | `make m1-paths` |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.444 / +0.162 / +0.069 ns (the derivative's); scan hops into and out of the marks +0.207 / +0.223 ns at ff | sign-off slack; `make m1-paths` |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| cells added / removed / resized / moved | 0 | 0 / 0 / 0 / 0; 64 nets routed again, of them 1 neighbour whose pins did not change | sign-off goals, frozen; ECO note |
| spares taken by kind | at most 4 flip-flops and about 30 gates | 4 `sdfrtp_1`; 3 each of `a21oi_1`, `a221oi_1`, `a22o_1`, `a22oi_1`, `inv_1`, `inv_2`, `nor2_1`, `o22ai_1`; 2 each of `buf_2`, `nand2_1`, `o21ai_0`; 1 `xor2_1` (31 gates) | doc/srg_compact_m1_eco_note.txt |
| frozen against the derivative: base layers, pins, pin order, outline, clock tree, met5, via4 | unchanged | unchanged, no exception | sign-off frozen |
| masks changed | mcon, met1 to met4 and their vias only | mcon, met1, via, met2, via2, met3, via3, met4; every base layer up to li1, met5 and via4 equal | `make m1-masks` (layer-by-layer XOR) |
| scan chains | every chain, its new length | chains 0 and 2 now 1,147 flip-flops; shift passes through all eight | `make m1-scan`, `m1-chains` |
| spare groups | untaken spares as before | 733 untaken spares pass every check; the 35 taken off their ties | `make m1-spares` |
| equivalence with the twice-patched RTL | equal | proved equal by `make m1-equivalence`; sign-off equiv passes, every point decided; sign-off rtl passes | equivalence job; sign-off equiv, rtl |
| reference netlist | only the top, the egress and its counter differ from the derivative's | 16 modules, 13 identical; border times of every other module equal | `make m1-compare` (CI), `m1-borders` |
| power, wire length (activity of the workload) | against the derivative's 129.79 mW, 2.19 m | 129.82 mW, 2.19 m | sign-off power, routing |
| static IR drop per rail, 8 mW per macro, ss 1.60 V | 2% | 0.078% (1.25 mV), the worst rail | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 29 of 30 (1 proved equal), 18 of 20 | sign-off coverage, mutants |
| clock transition, insertion, SRAM slew, read race, hold buffers, pins | the derivative's bars | the derivative's figures (clock tree and cells as laid out) | `make m1-checks` |
| every other limit of the compact derivative | equal | equal but the four goals of no cell changed | `make limits` (tests/check_revb_limits.py) |

The five flop levels derivative `srg_fl5`, from its sign-off run at the release bars and its own checks at 60 ps in
the release run of release 1.10, and `make fl5-paths` on its placement in that run (the placement is release
1.9's); the rows that name commit 9469781 or run fl5-6 give release 1.7's layout and were not measured again:

| five flop levels target (specification, Five flop levels derivative) | limit | measured | source |
|---|---|---|---|
| outline at 45% from the frozen netlist, 1.6:1 | at most 5,700,000 um2; 45% within a point | 5,568,801 um2 (2,984.48 x 1,865.92 um, 1.600:1); 44.6% at the floorplan, 45.8% routed | sign-off goals, placement; placed-design check |
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns | slack +2.241 ns (M1: +0.385 ns), TNS 0 | sign-off slack |
| paths by class at ss: macro address, read data, write pins, heap, ports | 11.9, 11.4, 11.4, 11.9, 6.8 in and 6.0 out | +2.539, +2.954, +2.667, +2.374, +2.497 ns (commit 9469781, not measured again) | `make fl5-path-classes` |
| level 4 to level 5's and level 5 to level 6's macro address at placement (F4) | 11.9 ns | +3.095 to +3.742 ns; +2.511 to +3.117 ns | `make fl5-paths` |
| scan shift, both clocks, setup at ss | 40 ns | slack +14.293 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.414 / +0.183 / +0.082 ns | sign-off slack |
| throughput, latency | 39.0 M records/s, 5 cycles | 39.062 M records/s, 4 cycles | bench `workload`, sign-off goals |
| level 5 parity injection (F1) | `INJECT` 5 to 9, status of level 5 | accepted and refused as specified; `LEVEL` 5, `ADDRESS` 22 through level 4's forward and from the macro | the derivative's bench, 12 runs; sign-off bench and gatesim |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.384 ns at ss (0.234 at tt, 0.170 at ff) | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, every flop, spare flop and macro clock pin | 3.5 ns | 2.408 to 3.250 ns (a spare flip-flop) | scripts/check_insertion.tcl |
| register clock pin transition at tt | 150 ps | 130.9 ps at `u_apb_regs.prdata[30]`; 119.8 ps at the worst spare flip-flop; 20 leaves with spare flops stepped up by the closing stage | sign-off clocks |
| port registers' clock skew from the mean, ss | 0.5 ns | 0.230 ns | sign-off clocks, port skew |
| SRAM input transition at ss | 0.2 ns | 0.127 ns | scripts/check_sram_slew.tcl |
| SRAM read data race at 60 ps, every corner | margin > 0 | +0.151 ns at ff; registers 0.020 to 0.172 ns ahead of their macro pins | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.578% (529 buffers) | scripts/check_hold_buffers.tcl |
| channels (F2) | level 6's step 150 um, level 5's gap 250 um, 100 um above the west columns | 150.4, 251.1 and 106.2 um; 288, 196 and 84 routed nets across them; 166 tracks of global route overflow, 0 router violations | placed-design check; `make fl5-channels` (run fl5-6); runs/fl5.rst |
| pins | revision A's edges, layers and order; streams in their halves; `clk`, `rst_n` within 15 um of the middle | 238 pins in revision A's order; `clk`, `rst_n` 14.03 and 14.95 um from the middle (1,492.24 um) | scripts/check_pins.tcl, check_pin_order.py, placed-design check |
| grid | revision A's met4 stripes and met5 straps, pitch and offset, every macro's rings on them | the same, 67 `VDD` and 68 `VSS` straps | flow/pdn.tcl; sign-off grid |
| spare cells (F6) | a grid no wider than about 205 um, about 80 groups | 115 groups of 16 on a 197.6 x 204.9 um grid, 1,840 cells; every standard cell within 228 um of a group; 230 flip-flops on their nearest leaf | `make fl5-spares`, `fl5-spares-final` |
| scan chains | every chain, against 1,144 | seven of 855 to 859 on `clk`, 180 on `pclk`; shift passes through all eight | `make fl5-scan`, placed-design check |
| equivalence with the patched RTL | equal | proved equal by `make fl5-equivalence`; sign-off equiv passes; sign-off rtl passes (1 of 19,218 points on random cycles) | equivalence job; sign-off equiv, rtl |
| power, wire length (activity of the workload) | no target; against M1's 129.82 mW, 2.19 m | 154.24 mW (112.99 in the ten macros), 2.40 m | sign-off power, routing |
| static IR drop per rail, 8 mW per macro, ss 1.60 V (F3) | 2% | 0.077% (1.24 mV) on VSS | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 46,400 cells planned | 24,380 synthesized (plan 23,190), 32,946 placed | sign-off size, placement |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 29 of 30, 19 of 20 | sign-off coverage, mutants |
| four-state | no control output unknown after reset | pass | `make fl5-fourstate` |
| every other limit of the compact derivative | equal | equal but the cell ceiling and the die area | `make limits` (tests/check_revb_limits.py) |

In release 1.6's layouts (commit 82029a5, runs/release_1.6.rst), against M1 and revision A, the derivative had
6,190 registers (M1 8,195, revision A 8,186), scan chains of 859
(1,147 and 1,144), ten macros (eight), 353,583 um2 of placed cells (410,775 and 387,165), a die of 5,568,801 um2
(3,806,094 and 4,761,150), 154.3 mW at the workload's activity (131.1 and 129.9) and 2.41 m of wire (2.21 and
2.29); the table above gives release 1.10's. The two new macros charge their clock energy at every edge, which outweighs the flip-flops that leave.

The low-power stepping `srg_lp`, from its sign-off run at the release bars and its own checks at 60 ps in the release
run of release 1.10, with `make lp-gating` and `make lp-power-groups` run on it:

| low-power stepping target (specification, Low-power stepping) | limit | measured | source |
|---|---|---|---|
| power at the workload's activity, ss 1.60 V 100 C, mode `func`, 8 mW per macro | 120 mW (revision C 129.30 mW) | 113.92 mW: macros 82.74 (64.00 the fixed 8 mW each, 18.44 the port clocks, 12.04 at `clk0` and 6.40 at `clk1`, 0.21 read data), clock tree 7.98 (revision C 9.77), sequential 11.32 (14.19), combinational 11.88 (14.45), leakage 0.32 (0.32) | sign-off power; `make lp-power-groups` |
| gated clocks | no port clocked with its chip select high, no gated register missing a load | 12 of 12 runs with 0 faults; the workload run clocks the ports on 69.6% and the phase gates on 50.6% of their cycles | `make lp-gating` (tb/srg_lp_gating.sv) |
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns; at least +1.0 ns after power recovery | slack +1.918 ns (revision C +2.934 ns), TNS 0 | sign-off slack |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.417 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.520 / +0.214 / +0.108 ns (revision C +0.392 / +0.155 / +0.064 ns) | sign-off slack |
| throughput, latency | 39.0 M records/s, 5 cycles | 39.062 M records/s, 4 cycles | revision C's bench as it is, sign-off goals |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.368 ns at ss (0.224 at tt, 0.168 at ff) | scripts/check_clock_slew.tcl |
| register clock pin transition at tt | 150 ps | 115.1 ps | sign-off clocks |
| core clock insertion delay at ss, every flop and all 16 macro clock pins behind their gates | 3.5 ns | 2.470 to 3.315 ns (level 9 macro A `clk0`) | scripts/check_insertion.tcl |
| port registers' clock skew from the mean, ss | 0.5 ns | 0.292 ns (revision C 0.292 ns) | sign-off clocks |
| SRAM input transition at ss | 0.2 ns | 0.151 ns | scripts/check_sram_slew.tcl |
| SRAM read data race at 60 ps, every corner; registers 0 to 0.2 ns ahead of their pin | margin > 0 | +0.097 ns at ff at `u_level8.read_l_a_q[22]`; registers 0.016 to 0.192 ns ahead of their macro pins; 31 read registers behind a delay cell on their data path | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 1.100% (1,029 buffers) | scripts/check_hold_buffers.tcl |
| outline, footprint, pins, grid | revision A's | die 4,761,151 um2 (2,760.92 x 1,724.48 um); LEF size, 240 pin shapes and 238 pins in order and place equal to revision C's hand-off; met1 to met4, grid on met5 | scripts/compare_footprint.py, check_pin_order.py; sign-off routing, grid |
| utilization at the floorplan | about 44.5% | 44.7%, 45.8% routed | placed-design check; sign-off placement |
| static IR drop per rail, 8 mW per macro, ss 1.60 V | 2% | 0.068% (1.09 mV), the worst rail | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 52,800 cells planned | 23,558 synthesized (revision C 26,278), 31,139 placed; 8,194 registers | sign-off size, placement; synthesis |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.5% branches; 28 of 30, 18 of 20 | sign-off coverage, mutants |
| equivalence with the patched RTL | equal | proved equal by `make lp-equivalence` (placed netlist); sign-off equiv passes; sign-off rtl passes (5 of 25,135 compare points on random cycles) | equivalence job; sign-off equiv, rtl |
| scan chains, four-state | every chain; no control output unknown after reset | seven of 1,140 to 1,145 on `clk` (revision C 1,144 to 1,148), 180 on `pclk`, shift passes; four-state passes | `make lp-scan`, `lp-fourstate` |
| power, wire length (activity of the workload) | against revision C's 129.30 mW, 2.26 m | 113.92 mW, 2.21 m | sign-off power, routing |
| every other limit of the compact derivative | equal | equal but the cell ceiling, the die area, the power goal and its mode and corner | `make limits` (tests/check_revb_limits.py) |

In release 1.10 the stepping draws 113.92 mW against revision C's 129.30 mW, 15.4 mW less.
In release 1.7's layouts (run lp-record) it saved 16.2 mW against revision C: 8.2 mW at
the macro ports (6.91 at port 1, 1.26 at port 0, as the measured breakdown estimated), 2.8
mW in the step registers, 2.2 mW in the clock tree and 3.0 mW of logic and repair buffers,
most of it the enable logic that the phase gates replace. Power recovery in layout gave
0.05 mW of it (runs/lp.rst).

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the bench, coverage and mutants through sign-off, the
`INJECT` writes swept across a core reset's release, the four-state simulation, synthesis and placement, the placed-design and floorplan checks, the scan shift
simulation, equivalence of the placed netlist with the RTL, the early sign-off of the placed design, and the
comparison of revision B's and C's limits with revision A's; then the grade's bench at 10.0 ns, synthesis,
placement, placed-design checks, scan shift, equivalence and early sign-off; then revision C's model, its bench,
coverage and mutants on the patched copies and the early sign-off of the patched RTL's netlist; then the compact
derivative's synthesis with kept modules, placement with the spare groups, placed-design checks, spare check, scan
shift and early sign-off; then M1's model, its bench, coverage and mutants, and its reference synthesis with the
module comparison. Beside those, at 4 threads, run the five flop levels derivative's model, bench, coverage and
mutants, placement, placed-design checks, placed address paths, spare check, scan shift and early sign-off, and
the low-power stepping's model, bench, coverage and mutants, gating checker, synthesis and placement,
placed-design checks, scan shift and early sign-off. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, grid, scan and placement into build/pnr and build/place |
| `make final` | clock tree, routing and GDS: build/final/srg.def and srg.gds |
| `make checks` | the project's own checks of the final layout |
| `make handoff` | GDS, abstract LEF, ss/tt/ff Liberty, netlist, SPEF, SDC and pin order into build/handoff/srg, with the checks of the views, the correlation harness on each Liberty model and its read in synthesis and both timers; every level's hand-off target does the same |
| `make inject-window` | `INJECT` writes swept across the release of a core reset at three clock ratios (tb/srg_inject_window_tb.sv): each refused inside the window of the interface description's section Core reset alone, each accepted request armed |
| `make correlation-faults` | the harness where it must fail: on the writer's models at each corner, on the ss model without one arc and without the reference register's arrivals |
| `make signoff` | everything from a clean checkout: the whole sign-off runs of revisions A, B and C, the grade, the compact derivative, M1, the five flop levels derivative and the low-power stepping at the release bars (a level with sign-off's rows in signoff/pending without them), own checks and hand-off views with the timing models' correlation; the harness needs routed layouts, so CI doesn't run it |
| `make revb` | revision B's ECO on revision A's routed database into build/revb, with the note of its changes |
| `make revb-checks`, `make revb-handoff` | the own checks at 60 ps and the hand-off views (build/handoff/srg_revb) of revision B |
| `make revb-signoff` | revision B's limits check, whole sign-off run, own checks and hand-off |
| `make limits` | revision B's limits against revision A's locked ones, revision C's against revision B's, the compact derivative's against revision C's, M1's against the derivative's, and the five flop levels derivative's and the low-power stepping's against the compact derivative's |
| `make images` | layout and clock tree pictures of the final layout |
| `make grade-TARGET` | any target above for the 100 MHz grade, in build/srg_100m (for example `grade-final`, `grade-checks`, `grade-handoff`) |
| `make grade-signoff` | the grade's final layout, whole sign-off run at the release bars, own checks at 60 ps, equivalence, scan shift and hand-off |
| `make revc-sources`, `make revc-synth` | copies of the RTL, model, bench and tests with the patches of eco/ applied (build/revc/src), and their synthesis |
| `make revc` | revision C's ECO on revision B's routed database into build/revc, with the note of its changes |
| `make revc-checks`, `revc-paths`, `revc-scan`, `revc-equivalence`, `revc-handoff` | revision C's own checks at 60 ps, its new paths, scan shift, equivalence with the patched RTL and hand-off views (build/handoff/srg_revc) |
| `make revc-cones` | XOR gates of the heap's parity cones in the patched RTL's netlist without a twin in revision C's layout (runs/revc_equivalence.rst) |
| `make revc-bench`, `make revc-early` | revision C's bench, coverage and mutants on the patched copies, and the early sign-off of the patched RTL's netlist |
| `make revc-signoff` | revision C's limits check, whole sign-off run, own checks, scan shift, equivalence and hand-off |
| `make gap` | release 1.0's routed layout timed at 10.0 ns with the grade's constraints, by path class |
| `make path-classes` | setup slack of a final layout by path class (`grade-path-classes` for the grade) |
| `make pin-places` | revision A's pin places for the grade, written from revision A's final DEF into flow/srg_100m_pins.tcl |
| `make compact`, `make compact-TARGET` | the compact derivative's final layout (synthesis with kept modules, floorplan, spares, placement, tree, routing, closing ECO) in build/compact, and any target above for it (`compact-synth`, `compact-place`, `compact-checks`, `compact-scan`, `compact-fourstate`, `compact-equivalence`, `compact-path-classes`) |
| `make compact-spares`, `make compact-spares-final` | the check of the spare groups on the placement and on the final layout |
| `make compact-handoff`, `make compact-spare-list` | the derivative's hand-off views (build/compact/handoff/srg_compact) with its spare list, and the committed copy of that list (doc/srg_compact_spares.txt) |
| `make compact-signoff` | the derivative's limits check, whole sign-off run at the release bars, own checks, spare check, scan shift, four-state, equivalence and hand-off |
| `make compact-pin-places`, `make compact-image` | the derivative's pin places from revision A's (flow/srg_compact_pins.tcl), and its layout picture (doc/images/layout_compact.png) |
| `make m1-sources`, `m1-model`, `m1-bench` | copies with revision C's and M1's patches applied (build/compact_m1/src), the patched model's self-check, and M1's bench, coverage and mutants |
| `make m1-synth`, `m1-compare`, `m1-borders` | M1's reference netlist with its own border times, its module comparison with the derivative's, and the border file written again from a run against the derivative's, with its comparison |
| `make m1` | the ECO stage on the derivative's final database into build/compact_m1, with its list of spares taken and its record |
| `make m1-checks`, `m1-paths`, `m1-scan`, `m1-chains`, `m1-spares`, `m1-fourstate`, `m1-equivalence` | M1's own checks at 60 ps, its new paths against the budgets, scan shift, chain check, spare check, four-state and equivalence with the twice-patched RTL |
| `make m1-masks`, `m1-note`, `m1-note-doc`, `m1-spare-list`, `m1-image` | the layer-by-layer XOR against the derivative's GDS, the ECO note, the committed copies of the note and the spare list, and the picture of the change |
| `make m1-handoff`, `make m1-signoff` | M1's hand-off views (build/compact_m1/handoff/srg_compact_m1), and its limits check, whole sign-off run and every check above |
| `make fl5-sources`, `fl5-model`, `fl5-bench` | copies with revision C's, M1's and the derivative's patches applied (build/fl5/src), the model's self-check, and the derivative's bench, coverage and mutants |
| `make fl5`, `make fl5-TARGET` | the five flop levels derivative's final layout in build/fl5, and any target above for it (`fl5-synth`, `fl5-place`, `fl5-placed-checks`, `fl5-checks`, `fl5-scan`, `fl5-fourstate`, `fl5-equivalence`, `fl5-path-classes`) |
| `make fl5-outline`, `make fl5-pin-places` | the derivative's outline from its netlist (flow/srg_fl5_outline.mk), and its pin places from revision A's (flow/srg_fl5_pins.tcl) |
| `make fl5-paths`, `fl5-channels`, `fl5-spares`, `fl5-spares-final` | the placed paths into level 5's and level 6's macro addresses, the routed nets across the west channels, and the spare check with its reach on the placement and the final layout |
| `make fl5-handoff`, `fl5-spare-list`, `fl5-image`, `fl5-signoff` | the derivative's hand-off views (build/fl5/handoff/srg_fl5), the committed spare list, its picture (doc/images/layout_fl5.png), and its limits check, whole sign-off run and every check above |
| `make lp-breakdown` | revision C's power by group from its sign-off run (after `make revc-signoff`) |
| `make lp-sources`, `lp-model`, `lp-bench`, `lp-gating` | copies with revision C's and the stepping's patches applied (build/lp/src), the model's self-check, revision C's bench with coverage and mutants, and the same bench with the gating checker in the simulator |
| `make lp`, `make lp-TARGET` | the low-power stepping's final layout in build/lp, and any target above for it (`lp-synth`, `lp-place`, `lp-placed-checks`, `lp-checks`, `lp-scan`, `lp-fourstate`, `lp-equivalence`) |
| `make lp-handoff`, `lp-footprint`, `lp-image`, `lp-power-groups`, `lp-signoff` | the stepping's hand-off views (build/lp/handoff/srg_lp) with its footprint against revision C's, its picture (doc/images/layout_lp.png), its power by group, and its limits check, whole sign-off run and every check above |

build/ is a plain folder or a link to a cache folder; nothing in it is committed.

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 and the sky130A PDK in
`$PDK_ROOT` with its SRAM macros. Synthesis, placement and routing, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | testbench, reference model, generated cases and their generator |
| constraints/ | SDC of the functional and scan shift modes, and the flow's own |
| eco/ | the ECO scripts of revisions B and C, of the grade's read race, of the compact derivative's closure and of M1, revision B's constraints, and revision C's, M1's and the five flop levels derivative's RTL, model and bench patches |
| flow/ | flow configuration and hooks: outline, macros, pins, grid, scan, clock tree, routing |
| scripts/ | the project's checks and view writers |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review, hand-off |
| runs/ | run table (runs.csv), sign-off record (signoff.csv) and a record of each deciding run |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
