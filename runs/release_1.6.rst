Release 1.6
===========

Release 1.6 is commit 82029a5. ``make signoff`` ran once on a fresh clone of it, with build/ empty. It started at
13:48 and ended at 16:19 UTC after 151 minutes with exit 0. Nothing was pending, so all seven levels ran at the
release bars and all seven ended SIGNOFF PASS with ``--release``: ``srg: 29 passed``, ``srg_revb: 31``,
``srg_100m: 30``, ``srg_revc: 31``, ``srg_compact: 30``, ``srg_compact_m1: 31`` and ``srg_fl5: 30``, each with
its record check. Every own check, limits check, scan shift, four-state, equivalence, module comparison, spare
check, mask list and hand-off check of the seven passed.

The final DEFs of revision A, the grade, the compact derivative and M1 have release 1.5's checksums, and the five
flop levels derivative's DEF is byte-identical to the layout of commit 9469781 that its record run (fl5-record,
commit 586c3b0) signed off, so its figures are those of that run.

srg counts 29 and not 30 because its lock item was not applicable: the clone had no lock folder beside it when the
run started. The folder was put beside the clone during the run, so the six later levels compared their limits
with it, and ``signoff run signoff/srg.toml --only lock`` in the same clone then passed 3 of 3 items (SIGNOFF
PARTIAL, by design of ``--only``).

runs/release_1.6_82029a5.txt holds the check lines, figures and verdicts of the whole run at 82029a5.

``.ci/run`` on a clean clone of commit 82029a5 with HOME empty ended ``33 passed, 0 failed`` in 13.4 minutes (run
ci-fl5): the 25 steps of release 1.5 and the derivative's 8, which run beside them at 4 threads. The release run
was running on the same machine at the time, so the figure is an upper bound. On commit f6d8fce (this record and the
README on top of 82029a5), with nothing else running, it ended ``33 passed, 0 failed`` in 12.8 minutes (run
ci-release-1.6).

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
revisions A, B, C and the grade             ``SIGNOFF PASS srg: 29 passed``, ``srg_revb: 31``, ``srg_100m: 30``,
                                            ``srg_revc: 31``; DEFs equal to release 1.5's
compact derivative and M1                   ``SIGNOFF PASS srg_compact: 30 passed``, ``srg_compact_m1: 31``;
                                            DEFs equal to release 1.5's; 35 spares, 8 masks changed
five flop levels derivative                 ``SIGNOFF PASS srg_fl5: 30 passed``; setup +2.370 ns, hold at ff
                                            +0.103 ns, 154.32 mW, 2.41 m of wire; closing ECO chose seven
                                            read ports again (0 cells added, 30 resized, 12 moved)
derivative's own checks                     insertion 2.525 to 3.414 ns, clock transition 0.387 ns, SRAM
                                            inputs 0.156 ns, read race +0.129 ns, hold buffers 0.595%
derivative's placed paths, spares           level 4 to 5 +2.813 to +3.787 ns, level 5 to 6 +2.269 to
                                            +2.702 ns; 115 groups, reach 227.8 um
derivative's scan, equivalence, hand-off    8 chains, 1,974 shift cycles; equivalent; abstract, models,
                                            netlist and pin order pass, spare list equal to the committed one
limits                                      pass, five times (once in each derivative's and revision's run)
==========================================  ===========================================================

Nothing failed and nothing was left out.
