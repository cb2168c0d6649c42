Release 1.0
===========

Release 1.0 is commit b8caf1e. We cloned it into an empty folder, linked an empty build folder, and ran
``make signoff`` once, with ``--release`` on both whole sign-off runs. It started at 09:01 and ended at 09:54 UTC
with exit 0. runs/release_1.0_b8caf1e.txt holds the check lines, figures and verdicts of its output.

==========================================  ===========================================================
step                                        result
==========================================  ===========================================================
synthesis, layout, GDS of revision A        built from the committed files; DEF equal to the earlier build
sign-off srg, release bars                  ``SIGNOFF PASS srg: 30 passed``, record 17 of 17
own checks, revision A                      8 of 8 pass (insertion, clock slew in both modes, SRAM slew,
                                            read race +0.063 ns, hold buffers 0.565%, pins, same-clock)
scan shift, four-state                      ``SCAN PASS: 8 chains, 2544 shift cycles``, ``FOURSTATE PASS``
hand-off, revision A                        abstract, timing models, netlist pass
limits, revision B                          revision B's limits equal revision A's but for 60 ps and 1.0 ns
sign-off srg_revb, release bars             ``SIGNOFF PASS srg_revb: 31 passed``, record 17 of 17
own checks at 60 ps, revision B             8 of 8 pass (read race +0.044 ns, hold buffers 0.564%)
hand-off, revision B                        abstract, timing models, netlist pass
==========================================  ===========================================================

Before it, ``signoff run --release`` of srg and of srg_revb ran on commit 57d2592 in their own output folders
(runs/release_srg_57d2592.txt, runs/release_srg_revb_57d2592.txt). Commit b8caf1e differs from 57d2592 in
documents and in the Makefile line that passes ``--release``. Every figure of report.json was equal between the
separate runs and the ``make signoff`` runs, revision by revision.

Nothing is pending in signoff/ or tb/, since no check fails. The open items of the README fail no check.
