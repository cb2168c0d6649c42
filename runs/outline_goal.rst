Outline goal
============

The locked limits of srg carry the outline fixed at RTL freeze as a goal: ``die_area_um2`` at most 4,761,152 um2
(2,760.92 x 1,724.48 um). The project's copy was taken unchanged from the locked file in a commit of its own.

``signoff run signoff/srg.toml --only lock,goals`` alone stops with an error, since the goals check reads figures
that other checks measure::

    ERROR goals        0 of 2 items passed, 0 s
            error bench_throughput_mrps: this run measured no figure bench_throughput_mrps; it has none
            error die_area_um2: this run measured no figure die_area_um2; it has none

So the run took the checks that measure them as well, ``--only lock,bench,placement,goals``, on the layout of
commit f638d19::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  goals        2 of 2 items passed, 0 s

    goals bench_throughput_mrps   39.062 (at least 39)
    goals die_area_um2            4.7612e+06 (at most 4.7612e+06)

The die measures 4,761,151.3 um2 (sign-off's figure ``die_area_um2``), under the goal by 0.7 um2. The whole
release runs of both revisions pass the same goals (runs/release_1.0_b8caf1e.txt), and revision B's limits file
carries the goal too.
