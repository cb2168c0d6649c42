Release 1.1
===========

Release 1.1 is commit 8f878b8. We cloned it into an empty folder beside the project's lock, left build/ empty,
and ran ``make signoff`` once, with ``--release`` on all three whole sign-off runs. It started at 14:00 and
ended at 15:15 UTC with exit 0. runs/release_1.1_8f878b8.txt holds the check lines, figures and verdicts of its
output.

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
synthesis, layout, GDS of revision A        built from the committed files; DEF equal to release 1.0's
sign-off srg, release bars                  ``SIGNOFF PASS srg: 30 passed``, record 17 of 17
own checks, revision A                      8 of 8 pass (read race +0.063 ns, hold buffers 0.565%)
scan shift, four-state                      ``SCAN PASS: 8 chains, 2544 shift cycles``, ``FOURSTATE PASS``
hand-off, revision A                        abstract, timing models, netlist and pin order pass
limits, revision B                          revision B's limits equal revision A's but for 60 ps and 1.0 ns
sign-off srg_revb, release bars             ``SIGNOFF PASS srg_revb: 31 passed``
own checks at 60 ps, revision B             8 of 8 pass (read race +0.044 ns, hold buffers 0.564%)
hand-off, revision B                        abstract, models, netlist, pin order against the DEF and revision A's
synthesis, layout, ECO, GDS of the grade    built from the committed files; the same figures as the run of 2467dda
sign-off srg_100m, release bars             ``SIGNOFF PASS srg_100m: 30 passed``, record included
own checks at 60 ps, grade                  8 of 8 pass (insertion 2.277 to 3.137 ns, read race +0.039 ns)
equivalence, scan shift, grade              placed netlist equal to the RTL; ``SCAN PASS: 8 chains, 2544 shift cycles``
hand-off, grade                             abstract, models, netlist, pin order against the DEF and revision A's
==========================================  ===========================================================

Every figure of report.json of srg and srg_revb equals the recorded one of release 1.0 (runs/signoff.csv), and
srg_100m's equals the one recorded from the whole run of commit 2467dda, whose layout the clean build repeated.
Commit 8f878b8 differs from 2467dda in documents and run records only. Nothing is pending in signoff/ or tb/.
