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

Sign-off
--------

signoff/srg_revb.toml includes revision A's locked limits and signoff/srg_revb.limits.toml. The locked clock
entries match first, so sign-off's SDC check holds the hold uncertainty to their 40 ps and the transition limit to
1.5 ns. A trial with 50 ps and 1.2 ns in an extra SDC still passed that check. The revision B values are
therefore set by eco/srg_revb.sdc, which every mode reads last, and slack and electrical time with them (the
effective SDC shows 0.06 ns and 1.0 ns). The limits file adds the ECO's own bounds as goals: at most 974
instances added and 649 moved.

The whole sign-off run of commit 77eba69 (runs/signoff_revb_77eba69.txt, with ``--record``) ended in
``SIGNOFF PASS srg_revb: 30 passed``, with frozen, goals and the new limits among them, and wrote revision B's
figures to runs/signoff.csv. An earlier whole run of the same layout and configuration, started by mistake from
``make -n revb-signoff`` (make runs a recipe line that calls make even then), had passed every check but record,
which wants a row for srg_revb. ``make revb-checks`` passes on the same layout with 60 ps (read-data race margin
+0.044 ns at ff, clock transitions at most 0.417 ns, insertion at most 3.146 ns, hold buffers 0.564%), and
``make revb-handoff`` writes and checks revision B's views in build/handoff/srg_revb.

SRAM paths rest on the macros' typical view with 10% derate, so their slack is an estimate. DRC leaves the
density rules out, as for revision A.
