Release 1.4
===========

Release 1.4 is commit b9ae211. We cloned it into an empty folder beside the project's lock, left build/ empty,
and ran ``make signoff`` once. It started at 00:35 and ended at 02:33 UTC with exit 0.
runs/release_1.4_b9ae211.txt holds the check lines, figures and verdicts of its output. Nothing was pending, so
all five levels ran at the release bars, and all five ended SIGNOFF PASS.

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
synthesis, layout, GDS of revision A        built from the committed files; DEF equal to release 1.3's
sign-off srg, release bars                  ``SIGNOFF PASS srg: 30 passed``, record included
own checks, scan, four-state, hand-off, A   all pass (read race +0.063 ns, hold buffers 0.565%)
limits                                      B's equal A's but for 60 ps and 1.0 ns; C's equal B's but for its
                                            goals; the derivative's equal C's but for the die area and the goals
sign-off srg_revb, release bars             ``SIGNOFF PASS srg_revb: 31 passed``; DEF equal to release 1.3's
own checks and hand-off of revision B       all pass
synthesis, layout, ECO, GDS of the grade    DEF equal to release 1.3's
sign-off srg_100m, release bars             ``SIGNOFF PASS srg_100m: 30 passed``
own checks, equivalence, scan, hand-off     all pass
of the grade
ECO, GDS of revision C                      DEF equal to release 1.3's
sign-off srg_revc, release bars             ``SIGNOFF PASS srg_revc: 31 passed``
own checks, new paths, scan, equivalence,   all pass
hand-off of revision C
synthesis of the compact derivative         kept modules, the committed border times; 27,744 cells by sign-off's
                                            count, 8,191 registers
layout, closing ECO, GDS of the derivative  48 spare groups; ECO: 5 read ports chosen again, 28 cells resized,
                                            11 moved, 49 nets routed again; DEF equal to the one that the record
                                            run signed off (commit 1e67a53's build)
sign-off srg_compact, release bars          ``SIGNOFF PASS srg_compact: 30 passed``, record 17 of 17
own checks at 60 ps, derivative             8 of 8 pass (insertion 2.606 to 3.196 ns, read race +0.030 ns at ff,
                                            hold buffers 0.932%)
spares, scan, four-state, equivalence of    48 groups, 768 cells, 2.19%; scan shift passes through 8 chains in
the derivative                              2,546 cycles with the 96 spare flip-flops off them; four-state
                                            passes; placed netlist equal to the patched RTL
hand-off of the derivative                  abstract, models (272 arcs with the index outputs), netlist, pin order
                                            against the DEF and revision A's; spare list equal to the committed
                                            one
==========================================  ===========================================================

All five levels pass sign-off's record check against runs/signoff.csv (17 of 17 items each). The DEFs of
revisions A, B and C and the grade have release 1.3's checksums: the changes to shared flow files for the
derivative (the level-6 column's channel as a setting, spare cells left off the chains by name) leave them as they
were. srg_compact's DEF is the one that its record run signed off.
Nothing is pending in signoff/ or tb/. After b9ae211 only documents and run records changed.
