Release 1.5
===========

Release 1.5 is commit f8bc681. ``make signoff`` ran once on a fresh clone of it in an empty folder, with build/
empty. It started at 07:53 and ended at 10:16 UTC after 142 minutes with exit 0. Nothing was
pending, so all six levels ran at the release bars and all six ended SIGNOFF PASS with ``--release``:
``srg: 30 passed``, ``srg_revb: 31``, ``srg_100m: 30``, ``srg_revc: 31``, ``srg_compact: 30`` and
``srg_compact_m1: 31``, each with its record check (17 of 17 items for M1). Every own check, limits check, scan
shift, four-state, equivalence, module comparison, spare check, mask list and hand-off check of the six passed.

An earlier run of the same kind, on a clean clone of commit 62d97db, started at 05:13 and ended at 07:32 UTC after
139 minutes with exit 2. Its first five levels ended SIGNOFF PASS with the figures above, but M1's sign-off failed
on four items that read its reference netlist::

    ERROR size         0 of 1 items passed
            error run: files.synth: there is no file build/compact_m1/synth/srg.v
    ERROR equiv        0 of 1 items passed
    ERROR gatesim      12 of 13 items passed
    FAIL  record       15 of 16 items passed
    SIGNOFF FAIL srg_compact_m1 (not signed off): 27 passed; failed: gatesim, size, equiv, record

``make m1-signoff`` ran M1's sign-off before anything had built that netlist. In the working tree it was left over
from earlier runs, so the record run had it. Commit f8bc681 makes the netlist a prerequisite of ``m1-signoff`` and
changes nothing else that a build reads. In that clone, pulled to f8bc681, ``make m1-signoff`` alone then built the
netlist (byte-identical to the one that the record run read) and passed with ``SIGNOFF PASS srg_compact_m1: 31
passed``, exit 0 after 21 minutes; the whole run above followed on a fresh clone.

runs/release_1.5_f8bc681.txt holds the check lines, figures and verdicts of the whole run at f8bc681.

``.ci/run`` on a clean clone of commit f549697 (this record and the README on top of f8bc681), with HOME empty,
ended ``25 passed, 0 failed`` in 13.8 minutes. A first attempt, started with the whole environment cleared rather
than HOME alone, ended ``7 passed, 18 failed``: synthesis and the four-state run stopped on the kit's unset
variable. That was an error in starting it, not a result of the commit; both runs have rows in the run table
(ci-release-1.5-try, ci-release-1.5).

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
revisions A, B, C and the grade             ``SIGNOFF PASS srg: 30 passed``, ``srg_revb: 31``, ``srg_100m: 30``,
                                            ``srg_revc: 31``, records included; DEFs equal to release 1.4's
compact derivative                          ``SIGNOFF PASS srg_compact: 30 passed``; DEF equal to release 1.4's
limits                                      every file holds; M1's equal the derivative's but for its four goals
M1, ECO stage and GDS                       35 spares taken, 0 cells added, removed, resized or moved; DEF equal
                                            to the record run's (commit 056032d)
M1, own checks at 60 ps                     8 of 8 pass, the derivative's figures
M1, new paths, scan, chains, spares         budgets met (``m_axis_tready`` to the index registers +1.469 ns at
                                            ss); 8 chains, 2,550 shift cycles; chain check 0 failures; 733
                                            untaken spares and 35 taken pass
M1, four-state, equivalence, comparison     pass; EQUIVALENT; only the top, the egress and its counter differ
M1, masks, note, hand-off                   only mcon, met1 to met4 and vias 1 to 3 differ; note and spare list
                                            equal to the committed ones; views pass
==========================================  ===========================================================

The DEFs of revisions A, B and C, the grade and the derivative have release 1.4's checksums, and M1's has the
checksum of the layout that its record run signed off (commit 056032d); the run at 62d97db built the same six DEFs.
After f8bc681 only documents and run records changed.
