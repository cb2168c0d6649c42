Release 1.2
===========

Release 1.2 is commit 5a95877. We cloned it into an empty folder beside the project's lock, left build/ empty,
and ran ``make signoff`` once. A first run on commit c1edc25 was stopped after about a minute, before any result,
to add the spare-cell sentence to revision C's ECO note, which the hand-off delivers. It started at 17:41 and ended at 19:12 UTC with exit 0.
runs/release_1.2_5a95877.txt holds the check lines, figures and verdicts of its output. Revisions A and B and the
grade ran at the release bars. Revision C has two open rows in signoff/pending, so make ran its sign-off without
those bars, and it ended SIGNOFF OPEN.

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
synthesis, layout, GDS of revision A        built from the committed files; DEF equal to release 1.1's
sign-off srg, release bars                  ``SIGNOFF PASS srg: 30 passed``, record 17 of 17
own checks, revision A                      8 of 8 pass (read race +0.063 ns, hold buffers 0.565%)
scan shift, four-state                      ``SCAN PASS: 8 chains, 2544 shift cycles``, ``FOURSTATE PASS``
hand-off, revision A                        abstract, timing models, netlist and pin order pass
limits, revisions B and C                   B's equal A's but for 60 ps and 1.0 ns; C's equal B's but for its goals
sign-off srg_revb, release bars             ``SIGNOFF PASS srg_revb: 31 passed``, record included
own checks at 60 ps, revision B             8 of 8 pass (read race +0.044 ns, hold buffers 0.564%)
hand-off, revision B                        abstract, models, netlist, pin order against the DEF and revision A's
synthesis, layout, ECO, GDS of the grade    built from the committed files; the same figures as release 1.1
sign-off srg_100m, release bars             ``SIGNOFF PASS srg_100m: 30 passed``, record included
own checks, equivalence, scan, hand-off     all pass (insertion 2.277 to 3.137 ns, read race +0.039 ns)
of the grade
synthesis of the patched RTL, revision C    26,404 cells by sign-off's count, 8,190 registers
ECO, GDS of revision C                      16 added, 4 removed, none resized or moved, 23 nets routed again
sign-off srg_revc, without release bars     ``SIGNOFF OPEN srg_revc: 30 passed; open: equiv``, record 17 of 17
own checks at 60 ps, revision C             8 of 8 pass (insertion 2.516 to 3.146 ns, read race +0.044 ns)
new paths, revision C                       setup +4.500 ns to the ports, +4.850 ns from ``m_axis_tready``;
                                            hold at ff +0.229 ns and over, scan hops +0.294 and +0.328 ns
scan shift, equivalence, revision C         ``SCAN PASS: 8 chains, 2552 shift cycles``; netlist equal to the
                                            patched RTL
hand-off, revision C                        abstract, models (272 arcs with the index outputs), netlist, pin order
                                            against the DEF and revision A's
==========================================  ===========================================================

Every figure of report.json of srg, srg_revb and srg_100m equals the one recorded in runs/signoff.csv, as at
release 1.1, and srg_revc's equals the one recorded from its run with ``--record`` at commit aff7feb, whose layout
the clean build repeated. The two open items of srg_revc are the equivalence items of signoff/pending: two
registers and two macro inputs of levels 7 and 8 that sign-off's proof leaves undecided (runs/revc_eco.rst).
Nothing else is open, and tb/pending is empty. Commit 5a95877 differs from aff7feb in its ECO note's wording, in
documents and in run records; after 5a95877 only documents, run records and the ECO picture's script and make
target changed.
