run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
real1,before 8451078,placement,-0.68,-358.7,,1 track,,339702,26593,first real netlist; placer buffers scan_en; density 0.55
real2,before 8451078,placement,-1.83,-3588,,55 tracks,,339702,26593,density 0.45 and macro halo 10 um; global route overflows
real3,before 8451078,placement,-1.40,-3123,,0,,339702,26593,halo back to 40 um
a1,8451078,global route,-1.72,-4870,-0.61,1 track,,339702,26593,committed flow; scan_en bound to 2.8 ns across clocks
a1fix,0eb10ce,global route,0.00,0,0.11,0,,339702,26593,scan_en timed against each clock's own flops
place-margin,238bb65,placement,0.00,0,,0,,339702,26474,synthesis with 3.4 ns extra clk margin; worst slack +1.59 ns
route1,a10211c,sign-off,2.425,0,0.105,0,scan_en_tree net names broke the netlist reads,387165,32484,whole sign-off FAIL: rtl structure crossings equiv power ir gatesim parasitics record
route2,a10211c+,sign-off,2.425,0,0.105,0,0,387165,32484,scan_en_tree nets renamed locally; FAIL only structure (constant outputs) and record
keep-pin-buffers,433acd2 plus hook,checks,,,,,,389106,,RTL pin buffers kept dont_touch; SRAM input slew 0.334 ns; dropped
signoff-A,97ae5c6,sign-off,2.425,0,0.105,0,0,387165,32484,SIGNOFF PASS (29 checks); recorded in runs/signoff.csv
signoff-A2,740ea46,sign-off,2.425,0,0.105,0,0,387165,32484,make signoff from a clean checkout: SIGNOFF PASS (30 checks with record); own checks scan four-state hand-off pass
revb,77eba69,sign-off,2.427,0,0.085,0,0,387240,32488,revision B ECO: 4 added 28 resized 3 moved; SIGNOFF PASS srg_revb (30 checks); own checks at 60 ps pass
goals-outline,f638d19,sign-off,,,,,,387165,,--only lock bench placement goals: die area 4761151 um2 against the locked 4761152; bench 39.062 Mrps; PASS
revb-sdc-real,f638d19+,sign-off,,,,,,,,srg_revb --only sdc with its own whole limits file and eco/srg_revb.sdc: PASS 23 of 23
revb-sdc-trial,f638d19+,sign-off,,,,,,,,srg_revb --only sdc with a trial 50 ps / 1.2 ns SDC: FAIL 19 of 23 (uncertainty and limits in both modes)
shift-scan-en-fp,f638d19+,sign-off,,,,,,,,shift SDC with the flow's two scan_en false paths: slack and sdc pass; constrained crossings/shift and exceptions fail; not committed
same-clock-check,f638d19,checks,,,,,,,,check_same_clock_paths: 17368 clk and 529 pclk endpoints unchanged without exceptions; fails on a trial SDC
clear-terms,f638d19+,synthesis,,,,,,,26233,scratch RTL without the three redundant clear terms: 241 cells fewer than 26474; bench passes; not committed
release-srg,57d2592,sign-off,2.425,0,0.105,0,0,387165,32484,signoff run --release: SIGNOFF PASS srg (30 checks); record 17 of 17
release-srg_revb,57d2592,sign-off,2.427,0,0.085,0,0,387240,32488,signoff run --release: SIGNOFF PASS srg_revb (31 checks); sdc binds 60 ps and 1.0 ns
release-1.0,b8caf1e,sign-off,2.425,0,0.105,0,0,387165,32484,make signoff on a clean clone with --release: SIGNOFF PASS srg (30) and srg_revb (31); own checks scan four-state hand-off of both revisions pass; 53 minutes
ci-release,8d702d9,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 8 passed 0 failed (also at b8caf1e)
gap-100m,c8976ad,sign-off layout at 10.0 ns,-0.374,-1.025,,,,,,release 1.0's routed layout (same DEF) timed with the grade's functional constraints by make gap; 4 macro address endpoints fail; heap +0.319 write +0.294 ports +1.193
g100-1,81e9f43,route,1.112,0,,60 tracks on 53 edges,0,,,grade netlist (1.4 ns synthesis margin) and flow at 10.0 ns on revision A's floorplan; own checks fail: insertion 3.515 ns and clock transition 0.912 ns on a split read branch and level-8 read window
g100-2,c8976ad,placement,-1.51,-14.03,,,,,,regions for each heap level's logic; compare logic strung along a region edge; rejected
g100-t2,81e9f43+,route,,,,,,,,read clock cell pairs held to 0.7 ns; the split level-8 port-1 branch leaves the read window by +0.015 ns
g100-t3,81e9f43+,route,1.109,0,,610 tracks on 335 edges,0,,,read registers held in 300 um regions through detailed placement; SRAM pin buffers pushed out (0.72 ns at din0); 4 ports out of the read window
g100-t4,f373bff,route,1.485,0,,44 tracks on 42 edges,0,,,read register bands 100 um deep for global placement only; 5 ports 0.203 to 0.224 ns ahead at ss
g100-w,4bb8f12,sign-off,,,,,0,,,skew window -0.10..0 and read race ECO (one port two cells): own checks pass; sign-off clocks fail: 128 register clock pins at 171 ps at tt
g100-t5,4bb8f12+,route,,,,52 tracks on 50 edges,0,,,read buffer nets held to 0.23 ns: two ports 0.217 and 0.227 ns ahead at ss that no cell pair mends
g100-t9,7a92788,sign-off,,,,,0,,,scan input buffers; SIGNOFF PASS srg_100m (29 checks); read race margin +0.007 ns at ff
g100-t10,7a92788+,route,,,,,0,,,ECO also mends ports within 20 ps of the window's ends; insertion 3.619 ns at two level-7 macro pins
g100-t11,3ca8d57,route,1.121,0,,52 tracks on 50 edges,0,,,ECO holds late arrival under 3.45 ns; own checks pass (race +0.030 ns); CI placed gate: scan input buffers without supplies
g100-final,2467dda,sign-off,1.085,0,0.020,50 tracks on 50 edges,0,396704,26465,scan input buffers on the supplies at once; SIGNOFF PASS srg_100m (29 checks; --record); own checks scan equivalence hand-off pass; CI 14 passed 0 failed
release-1.1,8f878b8,sign-off,1.085,0,0.020,,0,396704,26465,make signoff on a clean clone with --release: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30); own checks scan four-state equivalence hand-off of all pass; 75 minutes
ci-release-1.1,5a2952b,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 14 passed 0 failed in 6.5 minutes (also at 2467dda and 2a6ce0c)
revc-1,6c77ba7,eco,,,,,0,,,first ECO on revision B's routed database: 16 cells added and 4 tie cells removed; 26 nets routed again; frozen fails without its exceptions on exactly the 8 cells; own checks pass
revc-1s,6c77ba7,sign-off,2.427,0,0.085,,0,387428,26404,sign-off of the layout and logic checks (bench group left out): 20 passed; equiv leaves 2 registers and 2 macro inputs undecided; the leftover problem is decided equal with 1000000 conflicts; the equivalence job proves the netlist equal to the patched RTL; led to the tool rows
revc-2,aff7feb,sign-off,2.427,0,0.085,,0,387428,26404,only changed nets routed (23); SIGNOFF OPEN srg_revc (29 passed; equiv open as tool rows; --record); own checks scan equivalence hand-off pass
ci-revc,aff7feb,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 17 passed 0 failed in 11.4 minutes (revision C's model bench and early sign-off added)
release-1.2-stopped,c1edc25,stopped,,,,,,,,make signoff on a clean clone stopped by its process group after about a minute to add the spare-cell sentence to the ECO note; no result
release-1.2,5a95877,sign-off,2.427,0,0.085,,0,387428,26404,make signoff on a clean clone: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30) with --release; SIGNOFF OPEN srg_revc (30 passed; equiv open as tool rows) without the release bars; own checks scan four-state equivalence hand-off of all pass; 90 minutes
ci-release-1.2,bc1809e,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 17 passed 0 failed in 8.4 minutes (also at aff7feb in 11.4)
revc-equiv-0,077604c,sign-off equiv,,,,,,,,sign-off's equiv of release 1.2's revision C files run again: the same 2 registers and 2 macro inputs undecided at 50000 conflicts (38 s)
revc-equiv-1,077604c,sign-off equiv,,,,,,,26398,attempt 1: patched RTL synthesized with -like and revision A's operator choices (estimate met by 0.006 ns; scratch netlist): 3 registers and 3 macro inputs undecided (levels 6 7 8); rejected
revc-equiv-2a,077604c,sign-off equiv,,,,,,,26388,attempt 2: the counter as a module of its own built apart (scratch netlist) against release 1.2's layout: equiv passes 6 of 6 in 19 s
revc-equiv-2,fc0357b,sign-off equiv,,,,,,,26388,attempt 2 implemented (RTL patch with srg_run_index and revision C's synthesis script; ECO names the registers as the netlist): equiv passes 6 of 6 in 20 s; every point decided at 1000 conflicts
revc-bench-2,070e821,bench,,,,,,,,make revc-bench with the counter as a module and the new lengths case: bench 16 of 16; coverage 100% lines 99.6% branches; mutants 29 of 30 (1 equivalent) and 18 of 20; the counter's mutant caught; seven bad counters each fail (runs/own_checks.rst)
revc-3,51dcd56,sign-off,2.427,0,0.085,,0,387428,26380,make revc-signoff: SIGNOFF PASS srg_revc (31 passed) with --release; own checks paths scan equivalence hand-off pass; 27 minutes; ECO note 23 nets routed again and 25 rewired as sign-off counts
ci-revc-equiv,51dcd56,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 17 passed 0 failed in 11.6 minutes
release-1.3,21f1eb7,sign-off,2.427,0,0.085,,0,387428,26380,make signoff on a clean clone: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30) srg_revc (31) all with --release; own checks scan four-state equivalence hand-off of all pass; 94 minutes
ci-release-1.3,d93f75f,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 17 passed 0 failed in 8.1 minutes (also at 51dcd56 in 11.6)
compact-fp-1,before 94ad2fb,global route,2.69,0,,3646 tracks,,,,scratch: revision C's flat netlist without spares; APB block held in a region of the 150 um west channel; global routing fails (GRT-0232): 1036 nets across 929 tracks past the level-6 column; slack on the flow's estimates after the tree
compact-fp-2,before 94ad2fb,routing,2.21,0,,103 tracks,0,,,scratch: as compact-fp-1 with the APB block free; routes clean; 2189892 um of wire; 73.3 mW on the flow's estimates; chosen
compact-fp-3,before 94ad2fb,routing,2.14,0,,70 tracks,0,,,scratch: as compact-fp-2 with the level-6 column at revision A's 60 um; 2204411 um of wire; 76.0 mW
compact-k1-early,94ad2fb,early sign-off,,,,,,,,first placed DEF of the derivative with 48 spare groups: lock constrained exceptions sdc placement 5 of 5 passed (K1)
compact-1,94ad2fb,sign-off,2.894,0,0.128,195 tracks,0,410700,27744,first layout with kept modules and spares: 28 passed; electrical fails (27 pins over 1.0 ns on two level-9 nets behind tie cells) and record (no row yet); drc 0 markers (K3); own read race check fails at port 8b1 (+0.036 ns)
compact-2,1e67a53,sign-off,2.846,0,0.128,195 tracks,0,410775,27744,closing ECO on the routed database (5 read ports chosen again; 18 gates behind tie cells upsized): SIGNOFF PASS srg_compact (29) with --record; own checks scan four-state equivalence hand-off pass
compact-k2,1e67a53,equiv,,,,,,,,scratch netlist with one gate of the egress changed against the derivative's layout: every point decided; only m_axis_tlast differs; every other module byte-identical (K2)
ci-compact,9132194,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 22 passed 0 failed in 10.6 minutes (adds the compact derivative's placement placed-design checks spare check scan shift and early sign-off)
release-1.4,b9ae211,sign-off,2.846,0,0.128,,0,410775,27744,make signoff on a clean clone: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30) srg_revc (31) srg_compact (30) all with --release; own checks limits scan four-state equivalence spares hand-off of all pass; 118 minutes; figures of the compact derivative
ci-release-1.4,4109249,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 22 passed 0 failed in 9.7 minutes (also at 9132194 in 10.6)
compact-eco-1,before 1e67a53,eco,2.615,0,0.124,,0,,27744,first closing ECO without the upsizing rule on the layout of 94ad2fb: 5 read ports chosen again (10 cells resized; 19 nets routed again); transition repair changed nothing because our timer saw no pin over 1.0 ns while OpenROAD's timer on the same parasitics showed 27; led to the upsizing rule (figures are the stage's own estimate)
m1-1,before 056032d,sign-off,0.170,0,0.128,,0,410775,27769,M1's first cell map: SIGNOFF FAIL on electrical only (21 pins over 1.0 ns on valid[0] 1.025 valid[1] 1.051 valid[2] 1.059 ns: the FIFO valid registers drove two or three gates each across to group 03) and the missing record row; equiv frozen goals drc lvs pass (runs/m1.rst)
m1-met34,before 056032d,eco,,,,,0,,,scratch: the first map with changed nets over 150 um routed on met3 and met4; valid nets 1.054 1.160 1.087 ns at ss (worse)
m1-spacing,before 056032d,eco,,,,,0,,,scratch: the first map with changed nets over 150 um at twice the spacing; valid nets 1.143 1.090 1.069 ns at ss (worse)
m1-repeat,before 056032d,eco,,,,,0,,,scratch: group 04's inv_1 and nand2_1 repeat valid[1] and valid[2]; valid nets 0.966 to 0.978 ns but index bit 3 behind a nor2_1 gave 0.977 then 1.121 ns on rerouting
m1-receive,before 056032d,eco,0.104,,,,0,,,scratch: single receivers at group 03's near edge and a strong final for every index bit; every net under 1.0 ns (0.998 worst) but m_axis_tready to the index registers +0.104 ns (far loads on pop and the counter's nets)
m1-pop,before 056032d,sign-off,1.467,0,0.128,,0,410775,27769,far loads of pop on its buffered copy: electrical 19 of 19 (worst 0.996 ns) and m_axis_tready to the index +1.469 ns; SIGNOFF FAIL on goals cells_removed 1 (a tie cell left without connections) and the record row
m1-record,056032d,sign-off,1.467,0,0.128,,0,410775,27769,SIGNOFF PASS srg_compact_m1 (30) with --record; the stage keeps a tie cell's last net; 35 spares taken (4 flip-flops 31 gates); 0 cells added removed resized moved; 131.15 mW; 2.21 m
ci-m1,62d97db,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 25 passed 0 failed in 14.1 minutes (adds M1's model bench coverage mutants and reference synthesis with the module comparison)
release-1.5-try,62d97db,sign-off,1.467,0,0.128,,0,410775,,make signoff on a clean clone: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30) srg_revc (31) srg_compact (30) all with --release; SIGNOFF FAIL srg_compact_m1 on size equiv gatesim record (its reference netlist not built before its sign-off run); exit 2 after 139 minutes; figures of M1 from its failing run (no synthesis cell count without the netlist)
release-1.5-m1,f8bc681,sign-off,1.467,0,0.128,,0,410775,27769,make m1-signoff alone in the clone of release-1.5-try pulled to f8bc681: reference netlist built first (byte-identical to the record run's); SIGNOFF PASS srg_compact_m1 (31) with --release; every M1 check passes; exit 0 after 21 minutes
release-1.5,f8bc681,sign-off,1.467,0,0.128,,0,410775,27769,make signoff on a clean clone: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30) srg_revc (31) srg_compact (30) srg_compact_m1 (31) all with --release; own checks limits scan four-state equivalence module comparison spares masks hand-off of all pass; exit 0 after 142 minutes; figures of M1
ci-release-1.5-try,f549697,ci,,,,,,,,.ci/run on a clean clone started with the whole environment cleared (not only HOME): 7 passed 18 failed in 7.6 minutes; synthesis and the four-state run stopped on the kit's unset variable; an error of the invocation and not a CI result of the commit; run again with only HOME empty (next row)
ci-release-1.5,f549697,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 25 passed 0 failed in 13.8 minutes (release record and README only after f8bc681)
fl5-freeze,99ecec9,bench,,,,,,,,five flop levels derivative: M1's bench on FLOP_LEVELS 5 fails only registers (level 5 still expected refused); the derivative's bench passes 16 of 16; coverage 100% lines 99.6% branches; mutants 29 of 30 and 19 of 20; RTL frozen (F1 F5)
fl5-synth,fc51ab2,synthesis,,,,,,,24385,kept modules with level 5 an SRAM level; border times written once; 24385 standard cells and 10 macros (24395 in the synthesis log); 6190 registers (plan 23190 cells and 6181 registers); a run that reads the border file gives the same netlist
fl5-fp-1,before 70afeeb,routing,,,,86 tracks,0,,,scratch: first layout of the frozen netlist; no read register bands; 75 spare groups; own checks fail: insertion 3.783 ns and clock transition 1.163 ns on level 7's port-1 read branch of macro B (registers split above and below the north row); read race 0.002 ns
fl5-fp-2,before 70afeeb,routing,,,,,0,,,scratch: as fl5-fp-1 with the grade's read register bands (a fourth east of level 5) and the compact derivative's closing ECO: insertion 3.227 ns; clock transition 0.378 ns; read race +0.138 ns; every own check passes
fl5-spares-a,before 9469781,placement,,,,,,,,spare grid 15 x 9 at 197.6 x 204.9 um with every point on a macro skipped: 75 groups; largest distance from a standard cell to a group 604 um (channel above the north row)
fl5-spares-b,before 9469781,placement,,,,,,,,points more than 40 um inside a macro skipped: 102 groups; 375 um
fl5-spares-c,before 9469781,placement,,,,,,,,points more than 60 um inside a macro skipped: 115 groups; 227 um; chosen (points more than 102 um inside: 123 groups; under 200 um)
fl5-1,before 9469781,sign-off,,,,,,,,layout with 115 groups: clocks fails at tt (403 ps on spare flops of group 10 moved to a buf_1 leaf 200 um away; 150 ps allowed); stopped after the clocks check
fl5-2,before 9469781,sign-off,2.243,0,0.101,145 tracks,0,354970,24385,weak leaves taking the fourth drive: 29 passed; record fails (no row yet); own checks fail insertion 3.682 ns (the tree held 0.6 ns later by spare flops in far channels as its sinks) SRAM input 0.335 ns (a buf_1 pin buffer) and read race; 154.6 mW; 2.41 m of wire
fl5-3,before 9469781,own checks,,,,,,,,scratch: spare flops off the clock net during the tree and then on their nearest leaf: leaves up to 1207 um away; insertion and clock transition fail
fl5-4,before 9469781,own checks,,,,,,,,scratch: groups more than 150 um from every leaf on a clkbuf_4 of their own fed from the nearest tap: 68 such buffers load the taps; insertion 4.023 ns; clock transition 0.961 ns
fl5-5,before 9469781,own checks,,,,,,,,scratch: trees of their own for the far spare flops below each tap (the tree builder on 4 nets): insertion 3.420 ns; clock transition 0.386 ns; read race +0.132 ns; SRAM input 0.335 ns still
fl5-6,9469781,own checks,,,,,0,,,buf_1 pin buffers at five SRAM inputs taken to buf_2: every own check passes: insertion 3.414 ns (level 7 macro A clk1); clock transition 0.387 ns; SRAM inputs 0.156 ns; read race +0.129 ns; hold buffers 0.60%; spares within 228 um of every cell; scan shift equivalence four-state hand-off pass
fl5-record,586c3b0,sign-off,2.370,0,0.103,,0,353583,24385,SIGNOFF PASS srg_fl5 (29) with --record on the layout of 9469781; setup +2.370 ns (sequencer to level 8); hold at ff +0.103 ns; IR 0.077% on VSS; 154.3 mW (macros 113.0); 2.41 m of wire; 32520 placed cells; register clock pin transition at tt 138.7 ps (a spare flip-flop); rtl rests 1 of 19218 points on random cycles
ci-fl5,82029a5,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 33 passed 0 failed in 13.4 minutes (25 steps as at release 1.5 and the derivative's 8 beside them at 4 threads) while the release run of the same commit ran on the machine
release-1.6,82029a5,sign-off,2.370,0,0.103,,0,353583,24385,make signoff on a clean clone: SIGNOFF PASS srg (29; lock not applicable without a lock folder beside the clone at the start; --only lock then passed) srg_revb (31) srg_100m (30) srg_revc (31) srg_compact (30) srg_compact_m1 (31) srg_fl5 (30) all with --release; own checks limits scan four-state equivalence module comparison spares masks hand-off of all seven pass; DEFs of the first six equal to release 1.5 and srg_fl5 equal to its record run; exit 0 in 151 minutes; figures of srg_fl5
ci-release-1.6,f6d8fce,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 33 passed 0 failed in 12.8 minutes (release record and README only after 82029a5)
fl5-channels,9469781,routing,,,166 tracks,0,,,routed nets across the west channels of the final layout (make fl5-channels): 288 in level 5's gap (100 on met3) 196 above the west columns (73 on met3) 24 under level 5 84 across the step channel (52 on met2); congestion report of the last global route 79 edges none more than 3 tracks over; the same DEF as fl5-record and release-1.6
ci-release-1.6-channels,b650462,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 33 passed 0 failed in 13.3 minutes (adds the channel count target after f6d8fce)
lp-breakdown,53c6ec2,sign-off,,,,,,,,revision C's power by group from the release 1.6 sign-off run (make lp-breakdown): 64.00 mW macro adder 26.61 port clocks 10.19 clock tree 6.81 in 2223 step registers; planned gates estimated at 6.91 + 1.26 + 4.90 = 13.07 mW against 9.94 needed
lp-1,before 9ebe335,final,,,,,,,23469,first layout of the stepping: gates placed before the trunk and revision C's pin cell ahead of each port gate; 113.95 mW; insertion 3.310 ns; read race fails at level 9 port 0 (registers 0.308 and 0.265 ns ahead at ss); margin +0.012 ns at ff
lp-2,before 9ebe335,sign-off,2.128,0,-0.007,,,,23469,power recovery at global route and the grade's read race stage as closing ECO; 113.61 mW; hold at ff -0.007 ns into a level-9 read register whose branch the stage made later
lp-3,before 9ebe335,final,,,,,,,23469,hold repair to 0.04 ns inside the closing stage; hold buffers 0.915%; read race fails at level 7 macro B port 1 (-0.214 ns at ss)
lp-4,before 9ebe335,final,,,,,,,23469,read buffers may take two longer delay cells and flow window -0.12 to -0.02 ns; level 7 macro B port 1 fails at -0.233 ns (the stage estimated -0.168 ns); hold buffers 1.011%
lp-5,before 9ebe335,final,,,,,,,23469,a delay cell ahead of every read buffer: 10 read race failures (registers up to 0.065 ns behind their pin; margin -0.005 ns); taken out
lp-6,9ebe335,sign-off,1.987,0,0.130,,0,373550,23461,closing stage touches only ports outside the window at ss or near the race at ff; every own check passes; 113.75 mW; insertion 3.414 ns; race +0.015 ns; hold buffers 0.993%; DEF rebuilt from the commit equal byte for byte
lp-6n,9ebe335,sign-off,2.258,,0.132,,,,23461,scratch: lp-6 without the power recovery at global route; 113.80 mW (recovery gains 0.05 mW for 0.27 ns of setup)
lp-record,9ebe335,sign-off,1.987,0,0.130,,0,373550,23461,signoff run --record on the layout of lp-6 rebuilt from the commit: SIGNOFF PASS srg_lp 29 passed; 113.75 mW; IR 0.068%; every own check and the gating checker pass
ci-lp,de0fc9f,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 40 passed 0 failed in 13.2 minutes (33 steps as at release 1.6 and the stepping's 7 beside them at 4 threads)
release-1.7,579f681,sign-off,1.987,0,0.130,,0,373550,23461,make signoff on a clean clone with the lock beside it: SIGNOFF PASS srg (30) srg_revb (31) srg_100m (30) srg_revc (31) srg_lp (30) srg_compact (30) srg_compact_m1 (31) srg_fl5 (30) all with --release; every own check limits gating checker scan four-state equivalence module comparison spares masks footprint and hand-off pass; DEFs of the first seven equal to release 1.6 and srg_lp equal to lp-record; exit 0 in 118 minutes with the derivatives beside revision A's line; figures of srg_lp
ci-release-1.7,c5a9add,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 40 passed 0 failed in 13.5 minutes (release record and README on top of 579f681)
lp-freeze,519e57c,bench,,,,,,,,revision C's locked bench with its locked patch on the stepping's patched RTL: 16 of 16 items; RTL frozen; four-state passes
lp-gating,aa36aaa,bench,,,,,,,,gating checker bound beside the bench in the simulator (make lp-gating): 12 of 12 runs 0 faults; ports clocked on 69.6% and phase gates on 50.6% of cycles; copy with level 7 macro B port-1 gate enable tied high passes the bench and fails the checker in all 12; sign-off's design check refuses the checker inside the bench (bind); mutants 28 of 30 and 18 of 20
lp-split,9ebe335,final,,,,,,,,scratch: revision A's grade's compact derivative's and five flop levels derivative's layouts built again with the split post-tree hook at 8 threads; each final DEF equal to release 1.6's
lp-footprint,9ebe335,handoff,,,,,,,,first hand-off of lp-6: footprint comparison fails on 136 south pins 0.490 um deep against revision C's 0.485 um; layers edges places order size and supplies equal; the comparison reports the depth since then (commit 8e2079b)
tm-baseline,8f39021,handoff,,,,,,,,correlation harness on the writer's models (release 1.7's) of all eight levels at ss tt ff on release 1.7's layouts: 4210 to 5369 misses each; reset release 2.31 ns kind at ss (revision A); clock-to-output up to 358 ps kind (786.7 in the five flop levels derivative); inputs within 0.5 ps but scan_in up to 43 ps
tm-1,before cd49abf,handoff,,,,,,,,scratch: revision A ss model with every arc from the flat timing: 549.7 ps kind (load index without the output pin's capacitance; bus capacitance read into m_axis_tdata[0]); clear paths timed flat only
tm-2,before cd49abf,handoff,,,,,,,,scratch: output pin capacitance in the load index; outside clocks at the reference register's per-check arrival: 26.2 ps kind (scan_in[3] hold) and 94.1 ps pessimistic at outputs
tm-3,before cd49abf,handoff,,,,,,,,scratch: table points at each edge's own budget transition: 30.5 ps kind at scan_in; cause is buf_4 0.344 ns into the lumped 195 fF against 0.305 ns into the routed net
tm-4,before cd49abf,handoff,,,,,,,,scratch: input capacitance fitted per edge to the flat setup slack: 3.5 ps kind; output pessimism 94.1 ps traced to the flat run's reconvergence credit (65 ps at m_axis_tdata[5])
tm-record,8f39021,handoff,,,,,,,,hand-off targets of all eight levels on release 1.7's layouts: 24 models pass the harness with no unlisted miss; kind 1.3 to 4.1 ps; output pessimism 37.7 to 216.5 ps listed per level; all read without a warning in synthesis and both timers
tm-faults,8f39021,handoff,,,,,,,,harness fails on the writer's models at every level and corner, on a model without the setup arc of s_axis_tdata[0] (timed flat only) and without the reference arrivals (2758 misses, revision A ss)
release-1.8,8f39021,signoff,,,,,,,,make signoff on a clean clone: SIGNOFF PASS at all eight levels with --release; 24 timing models pass the correlation harness (kind 1.3 to 4.1 ps; output pessimism up to 216.5 ps listed per level); eight DEFs equal release 1.7's; GDS equal but for their write times; exit 0 in 151 minutes
ci-release-1.8,0e45dc7,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and the release run's last levels beside it: 40 passed 0 failed in 17.4 minutes
ci-record-1.8,6b6c4d6,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 40 passed 0 failed in 15.0 minutes (release record and README on top of 8f39021)
pending-probe,before cd49abf,signoff,,,,,,,,scratch clone of 9f792b0 with one project row (timing_model_crpr_srg_compact) in signoff/pending: sign-off of srg_compact with --release on release 1.7's build ends SIGNOFF PASS 30 passed; project rows leave the release bars alone
inject-window,7dc5cad,bench,,,,,,,,make inject-window at three clock ratios: every refused write before the window's latest close and every accepted one after its earliest and armed; fails on the RTL of release 1.8 at all three
new-rtl-1,1c268bc,layout,,,,,,,,make signoff on a clean clone with --record: sign-off refused (--record with --release); pin order changed at every level held to revision A's; read register +0.000 ns at level 6 (A B C); stepping read race -4 ps at ff; models without rst_n's clk recovery arc; fl5 spare flop 12.2 um from its leaf with one 9.4 um away; M1 stage stopped on nand2_2
new-rtl-2,8ec5eb8,layout,,,,,,,,pins fixed at revision A's first places; revision A's read race stage; compact spare kinds named (inv_2 had left); M1 stage by function: 35 spares as before; sign-off of srg: scan_in[1] without a port buffer and 19236 excepted endpoints against 19200 recorded
new-rtl-3,2f1675b,layout,2.924,0,0.064,,0,385059,31663,buffer at every scan input in the shared stitching; revision A 31671 instances; revision B adds 2 moves 5; record runs of all eight levels (figure checks) write runs/signoff.csv
ci-new-rtl-1,096531f,ci,,,,,,,,.ci/run on a clean clone: 40 passed 1 failed (m1-compare: srg_apb_regs drawn otherwise in M1's reference netlist; border files held no time for the new port)
new-rtl-4,2c3f883,layout,2.120,0,0.069,,0,410350,35609,compact derivative: sign-off clock check 153.79 ps at tt on a spare flop (6 pins over 150 ps) mended by the fourth drive on a weak leaf beyond 100 um; clock check passes in its record run
race-trigger,2c3f883,layout,,,,,,,,scratch: revision A's read race stage taking only ports outside the check's window (-0.2 to 0): 8a1 9a0 9a1 chosen again; own check still fails at 8a0 (registers 0.043 to 0.203 ns ahead); not kept
release-1.9,2c3f883,signoff,2.924,0,0.064,,0,385059,31663,sign-off at the release bars on the layouts built in a clean clone: PASS srg srg_revb srg_100m srg_revc srg_compact srg_compact_m1 (revb revc compact m1 run again after memory ended a first run); srg_fl5 fails clocks (226.36 ps at tt on spare flops); own read race fails on A B C (window 27 ps) and on the stepping (-0.012 ns at ff)
ci-release-1.9,2c3f883,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run: 41 passed 0 failed in 46.9 minutes
ci-record-1.9,c5c3ee0,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 41 passed 0 failed in 13.2 minutes
record-1.9,2f1675b,signoff,,,,,,,,sign-off record runs (--record with bench size placement routing power slack exceptions constrained) of the eight levels write runs/signoff.csv; compact and M1 again on 2c3f883 with the clock check (passes); M1's size again with its new reference netlist (27769 cells)
borders-1.9,096531f,synthesis,,,,,,,,border files of the compact and five flop levels derivatives written again by a report run against each old file (only srg_apb_regs's lines change; both netlists byte-identical); M1's by make m1-borders; make m1-compare 16 modules 0 failed
eco-same,5fba518,layout,,,,,,,,scratch: revision A's grade's and compact derivative's ECO stages run by hand from their routed databases of release 1.9 with the new scripts and one round: DEF and note byte-identical to release 1.9's
fl5-leaves,5fba518,layout,2.241,0,0.082,,0,353904,32946,five flop levels derivative's closing stage steps up 20 of 103 clk leaves that drive spare flops (SPARE_LEAF_MAX_SLEW 0.2 ns); sign-off clock pins 130.9 ps at tt (226.36 before)
lp-data-floor,5fba518,layout,1.918,0,0.108,,0,376157,31139,stepping's read race stage puts a delay cell on 31 read data paths under 0.15 ns at ff (24 dlygate4sd1_1 7 buf_1); read race +0.097 ns at ff (-0.012 before)
a-round2,09fef6b,layout,2.974,0,0.084,,0,385042,31663,scratch then make final: revision A's read race stage second round on the first's extracted layout chose 8b0 alone and resized its two buffers; registers 0.023 to 0.175 ns ahead of their pins (0.227 before)
record-1.10,72fda73,signoff,,,,,,,,record runs (--record with bench size placement routing power slack exceptions constrained) of srg srg_revb srg_revc srg_lp srg_fl5 write runs/signoff.csv; the first of srg_fl5 and srg_lp stopped with one process group and run again
release-1.10,72fda73,signoff,2.974,0,0.084,,0,385042,31663,sign-off at the release bars of the five new layouts: PASS srg srg_revb srg_revc srg_lp srg_fl5 (fl5 second run after the kernel ended its router check for memory); own checks scan four-state equivalence hand-offs pass after the model pessimism rows were given the new figures
ci-release-1.10,f254f2a,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 41 passed 0 failed in 14.5 minutes (release 1.10's record and documents on top of 72fda73)
ci-final-1.10,1443253,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 41 passed 0 failed in 13.5 minutes
revb-bounds,ee61624,signoff,,,,,,,,"lock bench placement frozen goals of srg_revb on release 1.10's layout with the copied limits (950 added, 633 moved): SIGNOFF PARTIAL 5 passed; cells_added 2, cells_moved 5; make limits fails on 974/649 and 949/632"
revb-bounds-release,ee61624,signoff,2.934,0,0.064,,0,385074,31665,"whole sign-off of srg_revb at the release bars on release 1.10's layout with the 950/633 bounds and the present RTL: SIGNOFF PASS 31 passed"
ci-revb-bounds,341d004,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside run revb-bounds-release: 41 passed 0 failed in 17.4 minutes
revb-lockgoals-first,ee61624,signoff,,,,,,,,"lock and goals alone of srg_revb on release 1.10's layout, on the working tree before that commit: lock passed, goals ERROR (no figures without bench placement frozen); run again as revb-bounds"
ci-final-revb-bounds,e924fa9,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: 41 passed 0 failed in 14.2 minutes
