Revision B ECO
==============

Revision B tightens the hold uncertainty from 40 to 60 ps and the signal transition limit from 1.5 to 1.0 ns.
We first timed revision A's routed layout with revision B's constraints (revision A's mode files followed by
eco/srg_revb.sdc), on parasitics extracted with the kit's rules at each corner. Hold met the new uncertainty at
every corner, with +0.086 ns left at ff, and setup kept +2.426 ns at ss. The transition limit did not hold at
ss: 29 pins on 8 nets were over 1.0 ns, the worst at 1.068 ns, and 170 pins lay over 0.9 ns. At tt and ff the
worst signal transition was 0.633 and 0.441 ns. The nets over the limit are long single-driver wires of the
earlier timing repair, for example::

    net949   rebuffer949/Y  sky130_fd_sc_hd__inv_2  fanout 1   506 um tall  1.067 ns
    _04929_  _22802_/Y      sky130_fd_sc_hd__inv_2  fanout 11  540 um wide  1.018 ns
    net5100  max_cap5100/X  sky130_fd_sc_hd__buf_1  fanout 1   196 um wide  1.020 ns

So the ECO (eco/revb.tcl, ``make revb``) repairs transitions and only reports hold. It reads revision A's
``6_final.odb`` with its parasitics, removes the fill, repairs every net to 10% under the limit at all three
corners, places the new and resized cells with every other cell locked, takes out the wires of each net whose
pins changed and routes them again, and fills the rows. The margin keeps nets that were just under 1.0 ns
under it once rerouted and extracted again. The run takes about 10 seconds, and the router left no violation.

=====================================  ==================  ==================
figure                                 revision A          revision B
=====================================  ==================  ==================
worst signal transition, ss            1.068 ns (29 over)  0.925 ns
worst signal transition, tt and ff     0.633, 0.441 ns     0.583, 0.432 ns
setup slack, func, ss                  +2.426 ns           +2.427 ns
hold slack with 60 ps, ss, tt, ff      +0.413, +0.173,     +0.415, +0.172,
                                       +0.086 ns           +0.085 ns
read data race margin, 60 ps           not run             +0.044 ns
hold buffers, share of cell area       0.565%              0.564%
=====================================  ==================  ==================

Revision A's column comes from our own timing with revision B's constraints. Revision B's setup and hold figures
are sign-off's, and the transitions and the race margin are from our extraction and checks.

The note in ``build/revb/eco_note.txt`` counts the changes against revision A's 32,492 instances other than fill
and tap cells:

==========  =========  ======  ===========================================================
change      instances  share   cells
==========  =========  ======  ===========================================================
added       4          0.01%   repair buffers ``load_slew6877`` to ``load_slew6880``
resized     28         0.09%   inverters and buffers one drive strength up
moved       3          0.01%   ``_22802_``, ``rebuffer947``, ``rebuffer4633``, all resized
removed     0
==========  =========  ======  ===========================================================

The three moved cells grew, and each shifted by one row or up to two sites to find room. They are the only
exceptions to the frozen placement. The ECO routed 64 nets again, and the router also bridged antenna
violations on the new wires of 8 nets with jumpers, so sign-off counts 70 rerouted nets. No hold buffer was
added.

Shift-mode setup
----------------

Sign-off's worst shift-mode setup slack at ss fell from +13.58 ns on revision A to +13.03 ns on revision B, on
the path from ``paddr[5]`` to ``u_apb_regs.prdata[31]`` in both. The path runs through the APB read decode, whose
select ``_23182_`` (``and2_4``) drove 26 loads on 221 fF with a 0.990 ns transition at ss, over the ECO's repair
target of 0.9 ns. The ECO split that net and put 15 of the loads, ``prdata[31]``'s among them, behind the new
``load_slew6878`` (``buf_2``). From the ss setup reports of revision A (the run of commit f638d19 with
``--only slack,constrained,exceptions,sdc``) and revision B (the whole run of commit 77eba69)::

    revision A
    26  221.4661    0.9903    1.1505   25.5252 ^ _23182_/X (sky130_fd_sc_hd__and2_4)
     1    3.6062    0.1015    0.6723   26.1975 ^ _23275_/X (sky130_fd_sc_hd__a22o_1)
    revision B
    12  119.1590    0.5416    0.8450   25.2201 ^ _23182_/X (sky130_fd_sc_hd__and2_4)
    15  105.0487    0.8007    0.9534   26.1735 ^ load_slew6878/X (sky130_fd_sc_hd__buf_2)
     1    3.6062    0.1015    0.5776   26.7511 ^ _23275_/X (sky130_fd_sc_hd__a22o_1)

The select gains 0.306 ns and the next gate 0.095 ns, and the new buffer adds 0.953 ns, so the path arrives
0.553 ns later (26.450 against 27.003 ns). The same path is the worst ``pclk`` setup path in functional mode, where
its slack at ss falls from +4.581 to +4.028 ns. Both stay far positive, and the ECO was not changed.

Sign-off
--------

Sign-off first read revision A's locked limits and then signoff/srg_revb.limits.toml. The locked clock entries
matched first, so sign-off's SDC check held the hold uncertainty only to their 40 ps and the transition limit to
1.5 ns, and a trial with 50 ps and 1.2 ns still passed it. Putting revision B's file first binds its clock
entries, but not the transition limit, since ``timing.max_slew_ns`` can be set only once across included files
(``signoff validate`` refuses the second value).

signoff/srg_revb.limits.toml is now a whole limits file of its own: revision A's locked limits with 60 ps hold
uncertainty on every clock in both modes, ``max_slew_ns = 1.0`` and the ECO's own goals (at most 974 instances
added and 649 moved). The outline goal and every other bar stay those of revision A, and ``make limits``
(tests/check_revb_limits.py, a step of CI and of ``make revb-signoff``) compares the two files and fails on any
other difference. It was seen to fail on a copy with a larger outline goal, on one with a 1.2 ns transition
limit, and on one without the moved-cells goal. Sign-off's lock check still holds revision A's copy to the
locked file, and notes that srg_revb includes no locked file.

``signoff run signoff/srg_revb.toml --only sdc`` on the revision B layout, with the new limits file:

=================================================  =============================================================
eco/srg_revb.sdc                                   sdc check
=================================================  =============================================================
as committed (60 ps, 1.0 ns)                       PASS, 23 of 23 items
trial copy with 50 ps and 1.2 ns                   FAIL, 19 of 23 items
=================================================  =============================================================

The trial's four failing items::

    fail uncertainty/func: clk hold, pclk hold: 0.05 ns (above 0 and at least 0.06)
    fail limits/func: set_max_transition: 1.2 (at most 1)
    fail uncertainty/shift: clk hold, pclk hold: 0.05 ns (above 0 and at least 0.06)
    fail limits/shift: set_max_transition: 1.2 (at most 1)

The whole sign-off run of commit 77eba69 (runs/signoff_revb_77eba69.txt, with ``--record``) ended in
``SIGNOFF PASS srg_revb: 30 passed``, with frozen, goals and the new limits among them, and wrote revision B's
figures to runs/signoff.csv. An earlier whole run of the same layout and configuration, started by mistake from
``make -n revb-signoff`` (make runs a recipe line that calls make even then), had passed every check but record,
which wants a row for srg_revb. ``make revb-checks`` passes on the same layout with 60 ps (read-data race margin
+0.044 ns at ff, clock transitions at most 0.417 ns, insertion at most 3.146 ns, hold buffers 0.564%), and
``make revb-handoff`` writes and checks revision B's views in build/handoff/srg_revb.

SRAM paths rest on the macros' typical view with 10% derate, so their slack is an estimate. DRC leaves the
density rules out, as for revision A.

The ECO goals' bounds
---------------------

Before the change recorded here, tests/check_revb_limits.py took the ``cells_added`` and ``cells_moved`` goals out of
revision B's and revision C's files and checked only that each appeared once, so a copy of revision B's file with
both bounds raised to 32,492 passed ``make limits``. It now compares each bound with the figure it stands for:
3% and 2% of revision A's 32,492 instances rounded down (974 and 649) for revision B, and the specification's
325 and 162 for revision C. On copies with both of revision B's bounds at 32,492, with its ``cells_added`` at 975,
and with revision C's ``cells_added`` at 326, it fails (exit 1) and names each goal with the bound it should have;
on the files as committed it passes. signoff/srg_revb.limits.toml is also a locked file now, so sign-off's lock
check compares it as well.

The bounds of 950 and 633 (run revb-bounds)
-------------------------------------------

The locked limits of revision B took the ECO's bounds, 974 added and 649 moved, from release 1.0's layout of
revision A with 32,492 instances; the layout that revision B now starts from has 31,671, so the bounds were looser
than the requirements' 3% and 2% by 24 and 16, and signoff/pending listed the difference as ``revb_eco_bounds``
from release 1.9 to release 1.10. The locked file now gives 950 and 633, 3% and 2% of 31,671 rounded down. At
commit 46a340a the project's copy was taken from the lock unchanged, tests/check_revb_limits.py compares revision
B's bounds with 3% and 2% of 31,671, and the pending row was taken out.

``make limits`` passes on the committed files. On scratch copies of revision B's file with its bounds at 974 and
649, at 949 and 632, at 950 and 632 and at 949 and 633, and of revision C's with ``cells_added`` at 317, it fails
(exit 1) and names each goal that differs with the bound it should have.

Run revb-bounds, at commit ee61624 on release 1.10's layout of revision B (no layout was run):
``signoff run signoff/srg_revb.toml --only lock,bench,placement,frozen,goals`` gave ``SIGNOFF PARTIAL srg_revb:
5 passed``, with lock (26 locked files equal) and goals (``cells_added`` 2 of at most 950, ``cells_moved`` 5 of at
most 633, throughput 39.062 M records/s, die area at its bound). Bench, placement and frozen ran because goals
reads their figures; a first run with only lock and goals ended in error for want of them. Excerpt:
runs/revb_bounds_signoff.txt. ``python3 scripts/check_eco_share.py`` on the layout's ECO note passes (2 of at most
950, 5 of at most 633).

Run revb-bounds-release, on the same layout at the same commit: ``signoff run signoff/srg_revb.toml --release``
gave ``SIGNOFF PASS srg_revb: 31 passed`` (rebuilt, levels and faults not applicable, as in release 1.10), so
revision B stays signed off at the release bars under the new bounds and with the present RTL, whose only change
since its layout is the comment above ``u_core_ready_sync``. Its check lines stand in the same excerpt.

CI (run ci-revb-bounds): ``.ci/run`` on a clean clone of commit 341d004 with an empty HOME, beside that sign-off
run, passed 41 steps with 0 failed in 17.4 minutes. CI (run ci-final-revb-bounds) on a clean clone of commit
e924fa9, which adds the records of these runs, with an empty HOME and nothing beside it: 41 passed, 0 failed in 14.2
minutes.
