Release 1.8
===========

Release 1.8 is commit 8f39021. ``make signoff`` ran once on a fresh clone of it, with build/ empty and the lock
folder beside the clone from the start. It started at 23:16 and ended at 01:47 UTC after 151 minutes with exit 0;
CI ran beside it for its last 17 minutes and the hand-off targets now run the correlation harness, which is why it
took longer than release 1.7's 118 minutes. The pending list held only the project's own rows
(``timing_model_crpr_LEVEL``), so every level ran at the release bars, and all eight ended SIGNOFF PASS with
``--release``: ``srg: 30 passed``, ``srg_revb: 31``, ``srg_100m: 30``, ``srg_revc: 31``, ``srg_lp: 30``,
``srg_compact: 30``, ``srg_compact_m1: 31`` and ``srg_fl5: 30``, each level's lock item comparing its limits with
the lock. Every own check, limits check, gating checker, scan shift, four-state, equivalence, module comparison,
spare check, mask list, footprint comparison and hand-off check passed, and so did the correlation of all 24 timing
models, the read of each in synthesis and both timers, and the harness's own faults at every level.

The layouts did not change. The eight final DEFs have release 1.7's checksums. The eight GDS files differ from
release 1.7's only in the write times of their library and structure headers (3,036 to 4,168 bytes each); with
those set to zero (``scripts/gds_digest.py``) each has release 1.7's digest. The aim of equal bytes is therefore
missed for the GDS files, and signoff/pending lists it as ``release_gds_bytes``; that row was added after the run,
and the comparison reads only the ``timing_model_crpr`` rows, so it changes no result of the run.

============================  ==================================  ==================================
level                         final DEF (MD5)                     GDS without write times (MD5)
============================  ==================================  ==================================
srg                           939ace1492c04906f898c591de421cc8    c48f9c7481bb9ad216e55887795ead77
srg_revb                      47aded7e2db326298e16edfc4840efe7    700935b22a5e36ab350146de7bb5f9d4
srg_revc                      0b857fdaa15c19b32ce00b9b07826294    c657aaa4c1633a201580589cc3b65460
srg_100m                      cef0079346e0d4ff882a912f692df7bb    02c6a1fd59dc0777f4ac3d9c21139802
srg_compact                   8c9d8494b1c602243a7a6aae1c90da4a    e95f7632d8446cfb1c0505f5d7b8b90e
srg_compact_m1                ab19f12fcfd503750307e870bd6bf84b    6f400d7e266b940964abc10fcf070f7d
srg_fl5                       22d5fb4f8fb5ba9dbfe8a99fc1526079    a602ea8273f963d9b24c224433835f4e
srg_lp                        0077689d7ea01818031daa27e1ef2991    a5bc5abb558c333fbb32d35f767a5bf9
============================  ==================================  ==================================

The 24 correlation tables and the models equal those of run tm-record (runs/timing_models.rst) file for file.
runs/release_1.8_8f39021.txt holds the check lines, figures and verdicts of the whole run, with each hand-off's
correlation lines.

Correlation
-----------

The largest amount by which a model is kinder than the flat timing at any point of its stated ranges (bar 10 ps),
and more pessimistic at the budget point (bar 50 ps), with the port and check, at each level and corner. Every
pessimism over 50 ps is an output's and passed on its pending row, the flat run's reconvergence credit on that
port accounting for all but 50 ps of it; "listed" counts those checks.

============== ====== ============================================ ============================================ ======
level          corner kinder                                       more pessimistic at the budget point         listed
============== ====== ============================================ ============================================ ======
srg            ss     3.5 ps, m_axis_tdata[52] output_min_rise     94.1 ps, s_axis_tready setup_rise            316
srg            tt     2.0 ps, m_axis_tdata[9] output_min_rise      54.4 ps, m_axis_tdata[35] setup_rise         20
srg            ff     1.3 ps, m_axis_tdata[52] output_min_rise     37.8 ps, m_axis_tdata[35] setup_rise         0
srg_revb       ss     3.5 ps, m_axis_tdata[52] output_min_rise     94.1 ps, s_axis_tready setup_rise            316
srg_revb       tt     2.0 ps, m_axis_tdata[9] output_min_rise      70.2 ps, m_axis_tdata[35] setup_rise         20
srg_revb       ff     1.3 ps, m_axis_tdata[52] output_min_rise     48.9 ps, m_axis_tdata[35] setup_rise         0
srg_100m       ss     4.0 ps, m_axis_tdata[53] output_min_rise     136.7 ps, m_axis_tdata[49] setup_rise        396
srg_100m       tt     2.3 ps, m_axis_tdata[38] output_min_rise     90.1 ps, m_axis_tdata[38] setup_rise         40
srg_100m       ff     1.5 ps, m_axis_tdata[8] output_min_rise      54.2 ps, m_axis_tdata[39] setup_rise         40
srg_revc       ss     3.5 ps, m_axis_tdata[52] output_min_rise     121.6 ps, s_axis_tready setup_rise           332
srg_revc       tt     2.0 ps, m_axis_tdata[63] output_min_rise     54.4 ps, m_axis_tdata[42] setup_rise         20
srg_revc       ff     1.3 ps, m_axis_tdata[24] output_min_rise     37.7 ps, m_axis_tdata[33] setup_rise         0
srg_compact    ss     3.4 ps, m_axis_tdata[39] output_min_rise     119.6 ps, scan_out[6] setup_fall             336
srg_compact    tt     1.9 ps, m_axis_tdata[2] output_min_rise      67.4 ps, m_axis_tdata[55] setup_rise         72
srg_compact    ff     1.3 ps, m_axis_tvalid output_min_rise        46.6 ps, m_axis_tdata[46] setup_rise         0
srg_compact_m1 ss     3.4 ps, m_axis_tdata[39] output_min_rise     119.6 ps, scan_out[6] setup_fall             336
srg_compact_m1 tt     1.9 ps, m_axis_tdata[2] output_min_rise      67.4 ps, m_axis_tdata[55] setup_rise         72
srg_compact_m1 ff     1.3 ps, m_axis_tvalid output_min_rise        46.6 ps, m_axis_tdata[46] setup_rise         0
srg_fl5        ss     4.1 ps, m_axis_tdata[37] output_min_rise     106.7 ps, prdata[20] setup_rise              440
srg_fl5        tt     2.4 ps, m_axis_tdata[29] output_min_rise     159.0 ps, m_axis_tdata[42] setup_rise        316
srg_fl5        ff     1.7 ps, m_axis_tdata[1] output_min_rise      74.4 ps, m_axis_tdata[1] setup_rise          282
srg_lp         ss     3.9 ps, m_axis_tdata[59] output_min_rise     216.5 ps, m_axis_tdata[39] setup_rise        440
srg_lp         tt     2.3 ps, m_axis_tdata[58] output_min_rise     104.5 ps, m_axis_tdata[33] setup_rise        32
srg_lp         ff     1.5 ps, m_axis_tdata[11] output_min_rise     47.5 ps, m_axis_tdata[33] setup_rise         0
============== ====== ============================================ ============================================ ======

The ports untimed on both sides are 37 in revisions A and B and the grade and 33 in the other levels, where
``m_axis_tdata[63:60]`` is driven. The harness failed, as it must, on the writer's models at every level and corner
(4,210 to 5,369 misses), on each level's ss model without the setup arc of ``s_axis_tdata[0]`` and without the
reference register's arrivals.

CI
--

``.ci/run`` on a clean clone of commit 0e45dc7 (the release commit with the documents and the GDS digest script on
top) with HOME empty ended ``40 passed, 0 failed`` in 17.4 minutes (run ci-release-1.8), with the release run's
last levels beside it. On commit 6b6c4d6 (this record and the README on top) it ended ``40 passed, 0 failed`` in
15.0 minutes with nothing beside it (run ci-record-1.8). The harness needs routed layouts, so it runs in ``make signoff`` and not in CI.

Not checked
-----------

The harness compares ports in the functional mode at table points only. The writer's models of release 1.7 were
compared with the rebuilt writer's output at one corner and level (line count and values), not file for file,
because the release 1.7 hand-off folder was written over by run tm-record.
