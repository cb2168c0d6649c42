Revision C: equivalence of the ECO layout with the patched RTL's netlist
=======================================================================

Sign-off's equiv check proves the final netlist equal to ``files.synth``, which for revision C is a synthesis of
the patched RTL. In release 1.2 it left four points undecided at its last proof limit of 50,000 conflicts, and
both items stood open as tool rows in signoff/pending:

::

    error registers: 2 of 8190 registers' next states are undecided: u_level7.win_a_q[31], u_level8.win_a_q[31]
    error macros: 2 of 460 macro inputs are undecided: u_level8.g_mem.u_mem_a.u_macro/din0[31],
                  u_level7.g_mem.u_mem_a.u_macro/din0[31]

A new run of ``signoff run signoff/srg_revc.toml --only equiv`` on release 1.2's files gave the same four points
(38 s). The cause lies in our reference netlist, not in the check, and the fix is in revision C's
files only.

The four points
---------------

All four are the same function. ``din0[31]`` of macro A is the parity bit of the heap word that a level writes,
and ``win_a_q`` keeps a copy of that word for the forward path. The bit is the XOR of the 31 bits of the chosen
child (``child[61:31]``), or of the record when it stops, with the parity injection and the clear applied after
it. The 31 inputs are themselves selects between the read registers and the winner register of the level above.

Revision A's synthesis built this XOR as a tree whose first level pairs the word's bits as (0,10), (1,26),
(3,13), (4,12) and so on. The layout keeps that logic, since the ECO touches only the egress corner. The patched
RTL's synthesis of release 1.2 paired them as (0,16), (2,27), (4,24), (6,21), with no pair in common at level 7.
Two trees with different pairings have no inner term in common. The prover therefore has to show the whole parity
equal, which it did with 1,000,000 conflicts but not within 50,000. Macro B's parity is built in bit order, (0,1),
(2,3) and so on, in both netlists, and is proved at once. Level 6 had the same mismatch and happened to be
decided.

``make revc-cones`` (scripts/compare_parity_cones.py) gives this as a count. It simulates both netlists on 512
random patterns, with registers, macro outputs and ports of the same name taking the same values, and counts the
XOR and XNOR gates in the bit-31 cones of the winner registers of levels 6 to 9 whose function no gate of the
layout's cone has. For release 1.2's netlist the count is 77 (25, 20 and 29 in macro A's cones of levels 6, 7 and
8, none in macro B's). For revision A's own netlist it is 0.

Why the patched synthesis differs
---------------------------------

The two closing notes:

==========================  ===================================  ==================================================
figure                      revision A (release script)          patched RTL, release 1.2
==========================  ===================================  ==================================================
cells, registers            26,474, 8,186                        26,412, 8,190
area                        2,002,580.9 um2                      2,002,159.2 um2
clock by the estimate       met with 0.04 ns to spare            missed by 0.005 ns
latest path                 ``u_level6.hit_l_q`` to macro B's    ``u_egress.run_index[0]`` to ``m_axis_tdata[60]``,
                            ``addr0[1]``, slack +0.039 ns        arrives 1.067 ns, needed 1.063 ns
==========================  ===================================  ==================================================

The index register drives its port and its own increment, which puts 0.043 pF on a ``dfrtp_2`` where
``m_axis_tvalid``'s register in revision A drives 0.024 pF. So the estimate was missed by 5 ps, and the first
guess was that the synthesis then aimed the whole design at another slack and built the heap anew. Syntheses of
scratch variants, each measured by the count above against revision C's layout, showed otherwise:

================================================================  ========================  ==========
synthesis                                                         clock by the estimate     XOR count
================================================================  ========================  ==========
revision A's RTL, release script                                  met, +0.04 ns             0
revision A's RTL, ``m_axis`` output budgets 1 ns looser           met, +0.001 ns            10
patched RTL, release 1.2                                          missed by 0.005 ns        77
patched RTL, index output budgets 0.1 ns looser                   met, +0.000 ns            76
patched RTL, ``m_axis`` output budgets 1 ns looser                met, +0.05 ns             78
patched RTL, ``-like`` revision A's choices                       met, +0.006 ns            81
patched RTL, effort high                                          met, +0.000 ns            143
patched RTL, ``-provable``                                        met, +0.04 ns             154
patched RTL, counter stepped by ``m_axis_tready`` alone           met, +0.08 ns             79
patched RTL, counter stepped in every cycle                       met, +0.007 ns            82
patched RTL, counter moved to the top module or renamed           missed by 0.005 ns        77
patched RTL, ``srg_egress`` built as a module of its own          missed by 0.44 ns (1)     83
patched RTL, counter built as a module of its own                 missed by 0.92 ns (1)     11
================================================================  ========================  ==========

(1) With a module built apart, the closing note times the whole netlist with longer wires and less repair, and
names a 32-bit counter of the register block as its latest path. The estimate itself misses only the four index
outputs (below).

Meeting the estimate changes nothing. New budgets on revision A's own text change the type or inputs of three quarters
of the gates (by a scratch comparison) but keep the parity trees (10). Any change of the flat logic draws them anew,
even a counter that reads no existing signal (82), and the synthesis tool's manual says as much (section synthesize,
option ``-seed``). What matters is that the logic that synthesis builds as one flat design stays revision A's. Built
as a module of its own, the counter leaves the flat part with revision A's logic and one more load on three egress
signals, and the parity trees come back (11, of which level 8's macro A cone has none).

Attempts
--------

Each was judged by ``signoff run signoff/srg_revc.toml --only equiv`` with its own ``--out``.

1. ``synthesize -like`` with the operator choices of revision A's run. The tool's manual gives this for a
   netlist that is to be proved against an old one or its layout, and with it the patched synthesis meets its
   estimate (+0.006 ns). It builds all 6 operators as revision A did, but those are sums and compares, not the
   parity trees. Equiv was worse, with 3 registers and 3 macro inputs undecided, now in levels 6, 7 and 8 (38 s).
   Rejected.
2. The counter as a module of its own (``srg_run_index`` in eco/srg_revc_rtl.patch, the same function), which
   revision C's synthesis script (tools/synth_revc.tcl) keeps apart. Equiv passed, 6 of 6 items, with every point
   decided at the first proof limit of 1,000 conflicts (20 s). The netlist was first judged against release 1.2's
   layout, whose index registers still had their old names, and passed in 19 s, since the check pairs renamed
   registers. The ECO now names the registers as the netlist does, and the implemented attempt passed again.

No third attempt was needed. Both tool rows are removed from signoff/pending.

What changed
------------

- eco/srg_revc_rtl.patch: ``srg_egress`` instantiates ``srg_run_index`` (``u_run_index``), whose 4-bit register
  steps on ``entry_valid[0] && entry_last[0] && m_axis_tready``. The model and bench patches are unchanged by this.
- tools/synth_revc.tcl: revision A's script with ``srg_run_index`` kept as a module. Revision A's netlist from the
  changed synthesis rule is the same file as before (same checksum).
- eco/revc.tcl: the register names come from the kept module (``u_egress.u_run_index.index[N]``). Cells, places and
  routed nets are those of release 1.2. The note now also counts the nets whose wiring differs from revision B's.
- signoff/srg_revc.toml: the frozen exceptions name the new registers. scripts/report_run_index_paths.tcl finds them
  by the new name.

The new synthesis has 26,388 cells, 8,190 registers and 2,002,813.6 um2. Its estimate misses the four index
outputs by 0.331 ns, timed from the kept module's border (0.932 ns) through an output buffer, while the counter
module meets the times it was given at its ports (+0.165 ns). Every other path meets the estimate, with +0.081 ns
at worst. This netlist is only the reference for equivalence and the gate-level bench. The layout's index paths
keep +4.500 ns at ss.

Checks after the change, on the layout of commit fc0357b: ``make revc-checks``, ``revc-paths``, ``revc-scan``,
``revc-equivalence`` (proof, exit 0), ``revc-handoff`` and ``revc-early`` pass with the figures of release 1.2.
``make revc-bench`` passes with 100% of lines, 99.6% of branches and mutants 29 of 30 and 18 of 20. A counter
mutant (bit 2 of the increment inverted) is caught. The whole sign-off run of revision C is in runs/release_1.3.rst.

Nets routed again
-----------------

The ECO note of release 1.2 counted 23 nets routed again, and sign-off's frozen table counted 25
(``nets_rerouted``). A comparison of the wiring of revision B's and revision C's DEF, net by net, gives the
difference. One of the 23, ``m_axis_tdata[61]``, came back with exactly its old wires. The detailed router moved
three neighbours whose pins did not change: ``m_axis_tdata[28]``, ``net438`` and ``net446``. 23 - 1 + 3 = 25.
The ECO now records revision B's wiring before it starts and writes the same count into its note:

::

    Of these, 1 came back with revision B's wires (m_axis_tdata[61]), and the detailed router moved the wires of 3
    neighbours whose pins are unchanged (m_axis_tdata[28], net438, net446), so the wiring of 25 nets differs from
    revision B's.

Not kept
--------

The scratch syntheses in the table were run outside the repository and are not reproduced by make. Only the
release script's netlists of revision A and of the patched RTL, before and after the fix, come from make.
``make revc-cones`` fails on a netlist whose cone differs from the layout's on the random patterns. It was seen
to fail on a copy of the patched netlist with one XOR of level 7's macro A cone made an XNOR
(runs/own_checks.rst). Any later change of revision C's flat logic will need the same care, because a new draw
can again split the parity trees.
