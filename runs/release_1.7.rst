Release 1.7
===========

Release 1.7 is commit 579f681. ``make signoff`` ran once on a fresh clone of it, with build/ empty and the lock
folder beside the clone from the start. It started at 19:39 and ended at 21:37 UTC after 118 minutes with exit 0.
Revision A's line of levels (revisions A, B and C, the 100 MHz grade, revision C's power by group and the low-power
stepping) ran beside the compact derivative, M1 and the five flop levels derivative, which is why the run took less
time than release 1.6's with one level more. Nothing was pending, so all eight levels ran at the release bars and
all eight ended SIGNOFF PASS with ``--release``: ``srg: 30 passed``, ``srg_revb: 31``, ``srg_100m: 30``,
``srg_revc: 31``, ``srg_lp: 30``, ``srg_compact: 30``, ``srg_compact_m1: 31`` and ``srg_fl5: 30``, each level's
lock item comparing its limits with the lock (in release 1.6 revision A's had no lock folder to compare with). Every
own check, limits check, gating checker, scan shift, four-state, equivalence, module comparison, spare check, mask
list, footprint comparison and hand-off check passed.

The final DEFs of the first seven levels have release 1.6's checksums, and the low-power stepping's DEF is the one
that its record run (lp-record, layout of commit 9ebe335) signed off, so its figures are those of that run.

runs/release_1.7_579f681.txt holds the check lines, figures and verdicts of the whole run at 579f681.

``.ci/run`` on a clean clone of commit de0fc9f with HOME empty ended ``40 passed, 0 failed`` in 13.2 minutes (run
ci-lp), with nothing else running: the 33 steps of release 1.6 and the stepping's 7, which run beside them at 4
threads. The commits from de0fc9f to 579f681 change documents only. On commit c5a9add (this record and the
README on top of 579f681) it ended ``40 passed, 0 failed`` in 13.5 minutes (run ci-release-1.7).

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
revisions A, B, C and the grade             ``SIGNOFF PASS srg: 30 passed``, ``srg_revb: 31``, ``srg_100m: 30``,
                                            ``srg_revc: 31``; DEFs equal to release 1.6's
compact derivative, M1 and five flop        ``SIGNOFF PASS srg_compact: 30 passed``, ``srg_compact_m1: 31``,
levels derivative                           ``srg_fl5: 30``; DEFs equal to release 1.6's
low-power stepping                          ``SIGNOFF PASS srg_lp: 30 passed``; 113.75 mW, setup +1.987 ns,
                                            hold at ff +0.130 ns, 2.20 m of wire; DEF equal to lp-record's
stepping's own checks                       insertion 2.558 to 3.414 ns, clock transition 0.422 ns, SRAM
                                            inputs 0.145 ns, read race +0.015 ns, hold buffers 0.993%
stepping's gating checker                   12 of 12 runs, 0 faults; ports clocked on 69.6% and phase
                                            gates on 50.6% of their cycles
stepping's scan, four-state, equivalence    8 chains, 2,546 shift cycles; four-state passes; equivalent
stepping's hand-off                         abstract, models, netlist and pin order pass; footprint, pins
                                            and places equal to revision C's, south pins 0.005 um deeper
power by group                              ``make lp-breakdown`` on the run's revision C and
                                            ``make lp-power-groups`` on the stepping: pass, the same tables
                                            as runs/lp_breakdown.rst and the record run
limits                                      pass, six times (once in each derivative's and revision's run)
==========================================  ===========================================================

Nothing failed and nothing was left out.
