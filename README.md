# Nacrite-SRG

Nacrite-SRG is the sorted-run generator of a flash storage controller. It takes key and row-ID records from an
AXI4-Stream input and writes them out as sorted runs, by replacement selection over a pipelined binary min-heap of
1,023 records. Levels 0 to 5 of the heap are flip-flops and levels 6 to 9 sit in eight sky130 SRAM macros. One
record enters and one leaves every two cycles of the 78.125 MHz core clock (39.06 M records/s), and the runs
average about twice the heap size on random input. The block is flat, in sky130hd, and goes to chip integration
as one hard macro with an APB register port. A 100 MHz grade of the same RTL (`srg_100m`) serves the controller's
faster part at 50 M records/s. Revision C (`srg_revc`), a functional ECO of revision B's layout for the controller's
next stepping, carries each record's run index in `m_axis_tdata[63:60]`.

## Release 1.3

Release 1.3 is commit 21f1eb7. All four levels are signed off at it: revisions A, B and C (`srg`, `srg_revb`,
`srg_revc`) and the 100 MHz grade (`srg_100m`). `make signoff` on a clean clone of 21f1eb7, with build/ empty,
ended in `SIGNOFF PASS srg: 30 passed`, `SIGNOFF PASS srg_revb: 31 passed`, `SIGNOFF PASS srg_100m: 30 passed`
and `SIGNOFF PASS srg_revc: 31 passed`, all four with `--release`. The project's own checks, the limits check,
the scan shift and four-state simulations, equivalence of the grade's placed netlist and of revision C's netlist
with their RTL, and the hand-off checks of all four passed, exit 0 in 94 minutes
(runs/release_1.3_21f1eb7.txt, runs/release_1.3.rst). Every figure in the four tables below comes from that run
unless its row names another. Revisions A and B and the grade gave the same figures as at release 1.2, which
sign-off's record check holds them to. After 21f1eb7 only documents and run records changed.

Revision C is the run index ECO on revision B's routed database (runs/revc_eco.rst): 16 cells added beside the
`m_axis` pins, the four tie cells of `tdata[63:60]` removed, nothing resized or moved. The ECO routed 23 nets
again, and the wiring of 25 differs from revision B's, which is sign-off's count: one of the 23 came back with
its old wires, and the detailed router moved three neighbours. The RTL, model and bench changes are patches in
eco/ that make applies to copies, so the frozen files of revisions A and B and the grade stay as released.

Release 1.2 left two items of sign-off's equivalence check open for revision C. The cause was our reference
netlist. Synthesis of the patched RTL as one flat design drew the heap's parity trees anew, so the layout's trees
(revision A's) and the netlist's paired their bits differently, and the proof ran out at its limit. Meeting the
synthesis estimate did not change that. The run index counter is now a module of its own that synthesis builds
apart, the rest of the netlist keeps revision A's trees, and the check decides every point (in 20 seconds alone
at commit fc0357b, run revc-equiv-2; in 88 seconds inside the release run). The cause, both attempts and the
parity-cone counts of `make revc-cones` are in runs/revc_equivalence.rst.

Nothing stands in signoff/pending or tb/pending, and no check fails. Open at the release:

- Removing three redundant clear terms from the heap RTL gives 241 fewer cells in synthesis (26,233 against
  26,474, runs/clear_terms.rst). The RTL is frozen, so this waits for the first area job.
- Three mutants survive in each bench, revision C's included, because no test of the specified behavior can show
  them (doc/design_review.rst).
- Revision C's bench catches a counter that ignores `m_axis_tready` in one of its twelve runs, by the stall check of
  `backpressure` (bench of the patches at commit 070e821, run revc-bench-2, runs/own_checks.rst). Release 1.2's
  record gave four runs, which could not be reproduced.
- The SRAM views are typical only, so SRAM paths, macro power and the IR figures are estimates.
- The timing models carry no derate and drop the reset bounds. doc/integration.rst gives what the chip adds, for
  the grade and revision C too.
- The densest 27.2 um square of flops in revision A's placement holds 68% cells (the placed-design check of CI at
  commit bc1809e; 67% when first measured at commit 97ae5c6), against the 65% aimed at for the ECO's room.
- The grade's thinnest margins are hold at ff, +0.020 ns with 60 ps on a scan path between two level-8 read
  registers, and the read race, +0.039 ns at ff at a level-7 register beside its data pin. Both pass; both are
  the smallest of the four layouts.
- Global routing of the grade leaves 50 tracks of overflow on 50 gcell edges (revision A: 43 on 40), which
  detailed routing clears with no violation (the grade's layout of commit 2467dda, which the release builds
  repeat; runs/grade_100m.rst).
- The grade's south pin shapes are 0.490 um long where revision A's are 0.485 um; edges, order, layers and places
  along the edge are revision A's (runs/grade_100m.rst).

![Routed layout of srg](doc/images/layout.png)

![Routed layout of srg_100m](doc/images/layout_100m.png)

The first picture is `make images` on revision A's layout of release 1.2 (commit 5a95877, the same DEF as releases
1.0, 1.1 and 1.3), reduced to 900 pixels; doc/images/clock_tree.png is its clock tree from the same run. The second is
the grade's layout of commit 2467dda, which the release builds repeat.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A, from the sign-off run of srg and the own checks in `make signoff` of release 1.3 (the same figures as
releases 1.0 to 1.2):

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns | slack +2.425 ns, TNS 0 | sign-off slack |
| APB clock `pclk`, setup at ss / ff | 20 ns | slack +4.581 / +8.715 ns | sign-off slack, `pclk` path group |
| APB clock `pclk`, hold at ss / ff | 0 ns | +0.566 / +0.145 ns | sign-off slack, `pclk` path group |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.581 ns | sign-off slack |
| hold at ss / tt / ff, 40 ps uncertainty | 0 ns | +0.435 / +0.192 / +0.105 ns | sign-off slack |
| throughput, workload run | 39.0 M records/s | 39.062 M records/s | bench `workload`, sign-off goals |
| latency, accepted record to released minimum | 5 cycles | 4 cycles | bench `workload` |
| max transition, signal nets, every corner | 1.5 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.417 ns at ss (0.254 at tt, 0.183 at ff) | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, every flop and macro clock pin | 3.5 ns | 2.516 to 3.146 ns | scripts/check_insertion.tcl |
| SRAM input transition at ss, all 444 macro inputs but the clocks | 0.2 ns | 0.162 ns | scripts/check_sram_slew.tcl |
| SRAM read data race, every corner | margin > 0 | +0.063 ns at ff | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.565% (564 buffers) | scripts/check_hold_buffers.tcl |
| outline, fixed at RTL freeze | die area 4,761,152 um2 | 4,761,151 um2 (2,760.92 x 1,724.48 um), 46.1% utilization routed | sign-off goals, placement |
| pins | streams south, APB and scan west | 238 pins on their edges | scripts/check_pins.tcl |
| layers | signals on met1 to met4 | met1 to met4, grid on met5 | sign-off routing |
| static IR drop per rail, 8 mW per macro, ss 1.60 V | 2% | 0.077% (1.24 mV) on VDD, 0.070% (1.11 mV) on VSS | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 54,000 cells planned (twice the 27,000 that synthesis gives) | 26,466 synthesized, 32,484 placed with scan and tree | sign-off size, placement |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| exceptions | none inside one clock | no `clk`-to-`clk` or `pclk`-to-`pclk` register path excepted | scripts/check_same_clock_paths.tcl |

Revision B, the timing ECO for the extended-temperature stepping, from the sign-off run of srg_revb and the own
checks at 60 ps in the same `make signoff`:

| revision B target | limit | measured | source |
|---|---|---|---|
| every setup target of revision A | as above | `clk` +2.427 ns, `pclk` +4.028 ns at ss; shift +13.028 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.415 / +0.172 / +0.085 ns (`pclk` +0.546 ns at ss, +0.125 ns at ff) | sign-off slack |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical; sign-off sdc holds the SDC to 1.0 ns |
| SRAM read data race at 60 ps | margin > 0 | +0.044 ns at ff | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.564% (564 buffers) | scripts/check_hold_buffers.tcl |
| instances added / moved | 974 / 649 (3% / 2%) | 4 added, 3 moved, 28 resized, 0 removed | sign-off goals, frozen |
| frozen: RTL, macros, pins, pin order, outline, clock tree, placement | unchanged | unchanged but for the 3 resized cells that moved | sign-off frozen |
| every other limit of revision A | equal | equal | `make limits` (tests/check_revb_limits.py) |

Revision B's limits file is revision A's locked one with 60 ps hold uncertainty and a 1.0 ns transition limit, so
sign-off's constraint check binds both (runs/revb_eco.rst). The worst signal transition at ss, 1.068 ns before
the ECO and 0.925 ns after, comes from our own timing of the layouts of commit 77eba69 (runs/revb_eco.rst). The
ECO's log in `make signoff` of release 1.0 lists the same 29 pins over 1.0 ns before its repair, the worst at
1.067 ns, and sign-off finds none after it.

The IR figure feeds each rail over the whole length of its met5 straps, which are the block's supply pins and
which the chip's straps continue (doc/integration.rst). Fed only at the two ends of every strap, an earlier
layout dropped 8.5 mV (runs/scan_en_crossing.rst). The SRAMs have typical timing views only, so every figure on
an SRAM path is an estimate with a 10% derate.

The RTL is frozen at commit 97ae5c6 with the outline above (runs/rtl_freeze.rst). The block is flat, so there is
no hierarchy to time across and no separate flat timing run: sign-off times the whole layout at once. Sign-off
counts 10 exceptions and 19,200 excepted endpoints, 18,934 of them in scan shift. The specification lists them
in its section Timing exceptions.

The 100 MHz grade `srg_100m`, from its sign-off run and its own checks at 60 ps in the same `make signoff`:

| grade target (specification, 100 MHz grade) | limit | measured | source |
|---|---|---|---|
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 10.0 ns | slack +1.085 ns, TNS 0 | sign-off slack |
| APB clock `pclk`, setup at ss / ff | 20 ns | slack +4.717 / +8.771 ns | sign-off slack, `pclk` path group |
| APB clock `pclk`, hold at ss / ff | 0 ns | +0.648 / +0.160 ns | sign-off slack, `pclk` path group |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.717 ns | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.305 / +0.106 / +0.020 ns | sign-off slack |
| stream budgets, input / output delay from the mean clock arrival | 4.0 / 5.0 ns | met; port paths +1.334 ns | sign-off slack, `make grade-path-classes` |
| port registers' clock skew from the mean, ss / tt / ff | 0.5 ns | 0.286 / 0.159 / 0.102 ns | sign-off clocks, port skew |
| throughput, workload run | 49.9 M records/s | 50.0 M records/s | bench `workload` at 10.0 ns, sign-off goals |
| latency | 5 cycles | 4 cycles | bench `workload` |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.440 ns at ss (0.263 at tt, 0.187 at ff) | scripts/check_clock_slew.tcl |
| register clock pin transition at tt | 150 ps | 128 ps | sign-off clocks |
| core clock insertion delay at ss, every flop and macro clock pin | 3.5 ns | 2.277 to 3.137 ns | scripts/check_insertion.tcl |
| SRAM input transition at ss | 0.2 ns | 0.131 ns | scripts/check_sram_slew.tcl |
| SRAM read data race at 60 ps, every corner | margin > 0 | +0.039 ns at ff; registers 0.022 to 0.182 ns ahead of their macro pins | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 1.175% (1,166 buffers) | scripts/check_hold_buffers.tcl |
| outline, pins, layers | revision A's | die area 4,761,151 um2; 238 pins with revision A's edges, order and places; met1 to met4, grid on met5 | sign-off goals, routing; scripts/check_pin_order.py |
| static IR drop per rail, 10.24 mW per macro | 2% | 0.099% (1.58 mV) on VDD, 0.089% (1.42 mV) on VSS | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | 54,000 cells planned | 26,465 synthesized | sign-off size |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| equivalence, placed netlist against the RTL | equal | equal | `make grade-equivalence` |

The grade's hold at ff (+0.020 ns with 60 ps) is its thinnest slack, on a scan path between two level-8 read
registers. The gap measured at 10.0 ns on release 1.0's layout, the runs that decided the grade's flow and its read
race ECO are in runs/grade_100m.rst; the specification's section 100 MHz grade gives its budgets and exceptions.

Revision C `srg_revc`, the run index ECO, from its sign-off run at the release bars, `make revc-paths` and its own
checks at 60 ps in the same `make signoff`:

| revision C target | limit | measured | source |
|---|---|---|---|
| run index in `m_axis_tdata[63:60]` | interface description, section Run index | every record of every run equal to the bench's own count of TLAST transfers; TLAST records under held, full-FIFO and pulsed `m_axis_tready`, a record after idle cycles behind a TLAST record from a full FIFO, a wrap, streams in a row, resets in mid-run | patched bench, 12 runs; sign-off bench and gatesim |
| every setup target of revision A | as above | `clk` +2.427 ns at ss, shift +13.028 ns | sign-off slack |
| index register to `m_axis_tdata[63:60]`, `m_axis_tready` to the register, head registers to the register | 6.0 / 6.8 / 11.9 ns budgets | slack +4.500 / +4.850 / +9.367 ns at ss | `make revc-paths` |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.415 / +0.172 / +0.085 ns; scan hops into and out of the index registers +0.294 / +0.328 ns at ff | sign-off slack; `make revc-paths` |
| max transition, signal nets, every corner | 1.0 ns | 0 pins over | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.417 ns at ss (0.254 at tt, 0.183 at ff) | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, the four new sinks included | 3.5 ns | 2.516 to 3.146 ns | scripts/check_insertion.tcl |
| register clock pin transition at tt | 150 ps | 138 ps, at the index registers on the leaf net that the ECO gave four more sinks (revision B: 113 ps) | sign-off clocks |
| port registers' clock skew from the mean | 0.5 ns | 0.220 ns | sign-off clocks, port skew |
| SRAM input transition, read data race at 60 ps | 0.2 ns, margin > 0 | 0.162 ns, +0.044 ns at ff | scripts/check_sram_slew.tcl, check_read_race.tcl |
| hold buffers | 8% of cell area | 0.564% (564 buffers) | scripts/check_hold_buffers.tcl |
| instances added / moved | 325 / 162 (1% / 0.5% of revision B's 32,496) | 16 added, 0 moved, 0 resized, 4 removed; 25 nets with other wiring (23 routed again, one of them unchanged, 3 neighbours moved) | sign-off goals, frozen; ECO note |
| frozen against revision B: macros, pins, pin order, outline, met5 straps, clock tree, placement | unchanged | unchanged but for the four index registers (new clock sinks) and the four removed tie cells, the table's only exceptions | sign-off frozen |
| pins and pin order | revision A's | 238 pins, the same order in the DEF and as revision A's | scripts/check_pin_order.py |
| equivalence with the patched RTL | equal | proved equal by `make revc-equivalence`; sign-off equiv passes (6 of 6 items, every point decided); sign-off rtl passes (7 of 25,107 points on random cycles) | equivalence job; sign-off equiv, rtl |
| scan shift through every chain | pass | pass; chain 0 holds 1,148 flip-flops | `make revc-scan` |
| static IR drop per rail | 2% | 0.077% (1.24 mV) on VDD | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 99.6% branches; 29 of 30 (1 proved equal), 18 of 20 | sign-off coverage, mutants |
| every other limit of revision B | equal | equal | `make limits` (tests/check_revb_limits.py) |

![The ECO's corner of revision C: new cells and rerouted nets beside the m_axis pins](doc/images/revc_eco.png)

The picture is `make revc-image` on revision C's layout of commit fc0357b, whose cells and wires the release run
repeats; it is the same file, byte for byte, as the picture of release 1.2's layout.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the bench, coverage and mutants through sign-off, the
four-state simulation, synthesis and placement, the placed-design and floorplan checks, the scan shift
simulation, equivalence of the placed netlist with the RTL, the early sign-off of the placed design, and the
comparison of revision B's and C's limits with revision A's; then the grade's bench at 10.0 ns, synthesis,
placement, placed-design checks, scan shift, equivalence and early sign-off; then revision C's model, its bench,
coverage and mutants on the patched copies and the early sign-off of the patched RTL's netlist. It ends with a line
`N passed, N failed`.

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, grid, scan and placement into build/pnr and build/place |
| `make final` | clock tree, routing and GDS: build/final/srg.def and srg.gds |
| `make checks` | the project's own checks of the final layout |
| `make handoff` | GDS, abstract LEF, ss/tt/ff Liberty, netlist, SPEF, SDC and pin order into build/handoff/srg |
| `make signoff` | everything from a clean checkout: the whole sign-off runs of revisions A, B and C and the grade at the release bars (a level with rows in signoff/pending without them), own checks and hand-off views |
| `make revb` | revision B's ECO on revision A's routed database into build/revb, with the note of its changes |
| `make revb-checks`, `make revb-handoff` | the own checks at 60 ps and the hand-off views (build/handoff/srg_revb) of revision B |
| `make revb-signoff` | revision B's limits check, whole sign-off run, own checks and hand-off |
| `make limits` | revision B's limits against revision A's locked ones, and revision C's against revision B's |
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
| eco/ | the ECO scripts of revisions B and C and of the grade's read race, revision B's constraints, and revision C's RTL, model and bench patches |
| flow/ | flow configuration and hooks: outline, macros, pins, grid, scan, clock tree, routing |
| scripts/ | the project's checks and view writers |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review, hand-off |
| runs/ | run table (runs.csv), sign-off record (signoff.csv) and a record of each deciding run |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
