Release 1.3
===========

Release 1.3 is commit 21f1eb7. We cloned it into an empty folder beside the project's lock, left build/ empty,
and ran ``make signoff`` once. It started at 21:04 and ended at 22:39 UTC with exit 0.
runs/release_1.3_21f1eb7.txt holds the check lines, figures and verdicts of its output. signoff/pending no longer
exists, so all four levels ran at the release bars, and all four ended SIGNOFF PASS.

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
synthesis, layout, GDS of revision A        built from the committed files; DEF equal to release 1.2's
sign-off srg, release bars                  ``SIGNOFF PASS srg: 30 passed``, record 17 of 17
own checks, revision A                      8 of 8 pass (read race +0.063 ns, hold buffers 0.565%)
scan shift, four-state                      ``SCAN PASS: 8 chains, 2544 shift cycles``, ``FOURSTATE PASS``
hand-off, revision A                        abstract, timing models, netlist and pin order pass
limits, revisions B and C                   B's equal A's but for 60 ps and 1.0 ns; C's equal B's but for its goals
sign-off srg_revb, release bars             ``SIGNOFF PASS srg_revb: 31 passed``, record included; DEF equal
                                            to release 1.2's
own checks at 60 ps, revision B             8 of 8 pass (read race +0.044 ns, hold buffers 0.564%)
hand-off, revision B                        abstract, models, netlist, pin order against the DEF and revision A's
synthesis, layout, ECO, GDS of the grade    built from the committed files; DEF equal to release 1.2's
sign-off srg_100m, release bars             ``SIGNOFF PASS srg_100m: 30 passed``, record included
own checks, equivalence, scan, hand-off     all pass (insertion 2.277 to 3.137 ns, read race +0.039 ns)
of the grade
synthesis of the patched RTL, revision C    the counter built as a module of its own; 26,380 cells by sign-off's
                                            count, 8,190 registers
ECO, GDS of revision C                      16 added, 4 removed, none resized or moved, 23 nets routed again and
                                            25 with other wiring than revision B's; DEF equal to the one that
                                            ``make revc`` gave at commit fc0357b
sign-off srg_revc, release bars             ``SIGNOFF PASS srg_revc: 31 passed``, equiv 6 of 6 items, record
                                            17 of 17
own checks at 60 ps, revision C             8 of 8 pass (insertion 2.516 to 3.146 ns, read race +0.044 ns)
new paths, revision C                       setup +4.500 ns to the ports, +4.850 ns from ``m_axis_tready``;
                                            hold at ff +0.229 ns and over, scan hops +0.294 and +0.328 ns
scan shift, equivalence, revision C         ``SCAN PASS: 8 chains, 2552 shift cycles``; netlist equal to the
                                            patched RTL
hand-off, revision C                        abstract, models (272 arcs with the index outputs), netlist, pin order
                                            against the DEF and revision A's
==========================================  ===========================================================

Every figure of report.json of srg, srg_revb and srg_100m equals the one recorded in runs/signoff.csv, as at
releases 1.1 and 1.2. Of srg_revc's figures only ``synth_cells`` moved, from 26,404 to 26,380 with the new
synthesis of the patched RTL. It was recorded with ``--only size --record`` on the layout of commit 51dcd56 and
committed in 21f1eb7, and every other figure equals release 1.2's. Sign-off's rtl check of revision C still
rests on 20,000 random cycles for 7 of its 25,107 compare points (the parity bits of macro A in levels 6 to 8
among them), as it did in release 1.2; its equiv check, which release 1.2 left open, now proves every point
(runs/revc_equivalence.rst). Nothing is pending in signoff/ or tb/. After 21f1eb7 only documents and run records
changed.
