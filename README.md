# Nacrite-SRG

Nacrite-SRG is the sorted-run generator of a flash storage controller. It takes key and row-ID records from an
AXI4-Stream input and writes them out as sorted runs, by replacement selection over a pipelined binary min-heap of
1,023 records. Levels 0 to 5 of the heap are flip-flops and levels 6 to 9 sit in eight sky130 SRAM macros. One
record enters and one leaves every two cycles of the 78.125 MHz core clock (39.06 M records/s), and the runs
average about twice the heap size on random input. The block is flat, in sky130hd, and goes to chip integration
as one hard macro with an APB register port.

![Routed layout of srg](doc/images/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A signs off. The whole sign-off run of commit 97ae5c6, from a clean checkout, ended in
`SIGNOFF PASS srg: 29 passed` and wrote runs/signoff.csv. `make signoff` on a clean checkout of commit 740ea46
(the same layout, with the bench's clear-race test added) ended in `SIGNOFF PASS srg: 30 passed`, the record check
included, and its own checks, scan shift and four-state simulations and hand-off checks passed
(runs/signoff_740ea46.txt). Figures below come from those runs unless the source column says otherwise.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock `clk`, setup at ss 1.60 V 100 C, OCV 5%, 0.4 ns uncertainty | 12.8 ns | slack +2.425 ns, TNS 0 | sign-off slack |
| APB clock `pclk`, setup at ss | 20 ns | met (slack check passes) | sign-off slack |
| scan shift, both clocks, setup at ss | 40 ns | slack +13.58 ns | sign-off slack |
| hold at ss / tt / ff, 40 ps uncertainty | 0 ns | +0.435 / +0.192 / +0.105 ns | sign-off slack |
| throughput, workload run | 39.0 M records/s | 39.062 M records/s | bench `workload` |
| latency, accepted record to released minimum | 5 cycles | 4 cycles | bench `workload` |
| max transition, signal nets | 1.5 ns | met | sign-off electrical |
| max transition, clock nets, every tree pin, every corner and mode | 0.75 ns | 0.417 ns at ss | scripts/check_clock_slew.tcl |
| core clock insertion delay at ss, every flop and macro clock pin | 3.5 ns | 2.516 to 3.146 ns | scripts/check_insertion.tcl |
| SRAM input transition at ss, all 444 macro inputs but the clocks | 0.2 ns | 0.162 ns | scripts/check_sram_slew.tcl |
| SRAM read data race, every corner | margin > 0 | +0.063 ns at ff | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.57% | scripts/check_hold_buffers.tcl |
| outline | 1.6:1, 45% at start | 2,760.92 x 1,724.48 um, 45.1% at the floorplan | flow/outline.mk, scripts/check_floorplan.tcl |
| pins | streams south, APB and scan west | 238 pins on their edges | scripts/check_pins.tcl |
| layers | signals on met1 to met4 | met1 to met4, grid on met5 | sign-off routing |
| static IR drop per rail, 8 mW per macro, ss 1.60 V | 2% | 0.08% (1.24 mV) | sign-off ir |
| DRC, LVS, router | clean | 0 markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| size | about 36,000 cells | 26,466 synthesized, 32,484 placed with scan and tree | sign-off size, placement |
| coverage, mutants | 90%, 26/30 and 14/20 | 100% lines, 99.6% branches; 30/30, 18/20 | sign-off coverage, mutants |

Revision B, the timing ECO for the extended-temperature stepping, also signs off: `signoff run
signoff/srg_revb.toml` on the layout of `make revb` at commit 77eba69 ended in `SIGNOFF PASS srg_revb: 30 passed`,
with the frozen check against revision A's final DEF, and its own checks and hand-off passed
(runs/signoff_revb_77eba69.txt, runs/revb_eco.rst).

| revision B target | limit | measured | source |
|---|---|---|---|
| every setup target of revision A | as above | clk slack +2.427 ns at ss | sign-off slack |
| hold at ss / tt / ff, 60 ps uncertainty | 0 ns | +0.415 / +0.172 / +0.085 ns | sign-off slack |
| max transition, signal nets, every corner | 1.0 ns | 0.925 ns at ss (1.068 ns before the ECO); sign-off finds no pin over 1.0 ns | ECO timing report (runs/revb_eco.rst), sign-off electrical |
| SRAM read data race at 60 ps | margin > 0 | +0.044 ns at ff | scripts/check_read_race.tcl |
| hold buffers | 8% of cell area | 0.564% | scripts/check_hold_buffers.tcl |
| instances added / moved | 3% / 2% (974 / 649) | 4 added, 28 resized, 3 moved, 0 removed | sign-off frozen, build/revb/eco_note.txt |
| frozen: RTL, macros, pins, flop placement, clock tree | unchanged | unchanged | sign-off frozen |

Sign-off's own constraint check holds revision B's SDC to the locked revision A limits (40 ps, 1.5 ns), because
that locked file binds first. The 60 ps and 1.0 ns bars come from eco/srg_revb.sdc, which every revision B mode
reads last, and the slack and electrical checks apply them.

The IR figure feeds each rail over the whole length of its met5 straps, which are the block's supply pins and
which the chip's straps continue (doc/integration.rst). Fed only at the two ends of every strap, an earlier
layout dropped 8.5 mV (runs/scan_en_crossing.rst). The SRAMs have typical timing views only, so every figure on
an SRAM path is an estimate with a 10% derate.

The RTL is frozen at commit 97ae5c6 with the outline above (runs/rtl_freeze.rst). The block is flat, so there is
no hierarchy to time across and no separate flat timing run: sign-off times the whole layout at once.

## What is open

- Two mutants of the default draw, and one of a second draw, survive; no test of the specified behaviour can
  show them, and doc/design_review.rst gives the reasons.
- The hand-off timing models carry no OCV derate and drop the reset ports' crossing bounds (doc/handoff.rst).
- The densest 27 um square of flops is at 67% cell density, slightly above the 65% aimed at for the ECO's room.
- The SRAM views are typical only, so SRAM paths, macro power and the IR figure are estimates.
- `make signoff` runs two whole sign-off runs, about 50 minutes on 8 cores.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the bench, coverage and mutants through sign-off, the
four-state simulation, synthesis and placement, the placed-design and floorplan checks, the scan shift
simulation, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design. It ends
with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, grid, scan and placement into build/pnr and build/place |
| `make final` | clock tree, routing and GDS: build/final/srg.def and srg.gds |
| `make checks` | the project's own checks of the final layout |
| `make handoff` | GDS, abstract LEF, ss/tt/ff Liberty, netlist, SPEF, SDC and pin order into build/handoff/srg |
| `make signoff` | everything from a clean checkout: both revisions' whole sign-off runs, own checks and hand-off views |
| `make revb` | revision B's ECO on revision A's routed database into build/revb, with the note of its changes |
| `make images` | layout and clock tree pictures of the final layout |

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
| flow/ | flow configuration and hooks: outline, macros, pins, grid, scan, clock tree, routing |
| scripts/ | the project's checks and view writers |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review, hand-off |
| runs/ | run table (runs.csv), sign-off record (signoff.csv) and a record of each deciding run |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
