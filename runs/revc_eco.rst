Revision C ECO
==============

Revision C puts the run index into ``m_axis_tdata[63:60]``. The RTL change is a 4-bit counter in a module of its own
inside ``srg_egress`` (``u_egress.u_run_index``), stepped at the ``m_axis`` transfer with TLAST and driving the four
outputs from its flip-flops (eco/srg_revc_rtl.patch). The layout change is eco/revc.tcl on revision B's routed
database, run by ``make revc``. It finds the head registers, their clock leaf net, the core reset net,
``m_axis_tready`` behind its input buffer, the tie cells of the four outputs and the scan chains by query, builds the
counter from 16 cells, removes the four tie cells, joins the registers to chain 0 and routes the changed nets again.
The run takes a few seconds.

What failed on the way
----------------------

- The first trial named the new nets after their gates. Sign-off's netlist reader refused the layout (``Cannot
  add cell revc_carry_1 because a signal with the same name was already created``), so the gates now have names
  of their own (``revc_and_*``, ``revc_xor_next_*``).
- Names with brackets were first written without the escapes that the flow's own names carry, so write_verilog
  printed ``\u_egress.run_index [0]`` as a bit of a bus. The scan chain tracer then found a buffer without an
  input. The ECO now escapes the brackets, and the tracer also skips buffers whose output is unconnected (the
  router's antenna loads, ``antload74``), which it had read as chain links.
- The frozen table without exceptions failed exactly as review finding C-4 expects: ``clock_tree: 4 changes``
  (the four index registers, added) and ``placement: 4 changes`` (the four tie cells, removed). These eight
  cells are the table's only exceptions.
- The first ECO also routed the other nets of the chain register after the index registers, among them the clock
  leaf net ``clknet_leaf_5_clk_tap_10_net``, which gained no sink. It now routes only the nets whose pins changed,
  23 instead of 26.
- A make target that passed another synthesis folder to the equivalence rule rebuilt revision A's layout from the
  patched RTL's netlist. The equivalence rule now takes its netlist, RTL and synthesis stages by variables of its
  own, and revisions A and B were rebuilt, with the same DEF as release 1.1.
- Sign-off's equivalence check left two registers (``u_level7.win_a_q[31]``, ``u_level8.win_a_q[31]``) and two
  macro inputs (``din0[31]`` of macro A in levels 7 and 8) undecided at its last proof limit of 50,000 conflicts,
  first in the sign-off run of the layout of commit 6c77ba7 and in every run up to release 1.2, where they stood
  open as tool rows. The patched RTL's synthesis had drawn the heap's parity trees anew. The counter is now a
  module of its own that synthesis builds apart, and the check decides every point (runs/revc_equivalence.rst).

Before and after
----------------

=====================================  ==================  ==================
figure                                 revision B          revision C
=====================================  ==================  ==================
instances other than fill and taps     32,496              32,508
setup slack, func, ss                  +2.427 ns           +2.427 ns
hold slack with 60 ps, worst           +0.085 ns           +0.085 ns
clock insertion at ss                  2.516 to 3.146 ns   2.516 to 3.146 ns
clock transition at ss                 0.417 ns            0.417 ns
register clock pin transition at tt    113.1 ps            138.0 ps
read data race margin, 60 ps           +0.044 ns           +0.044 ns
hold buffers, share of cell area       0.564%              0.564%
scan chain 0                           1,144 flip-flops    1,148 flip-flops
=====================================  ==================  ==================

Revision B's column is sign-off's record of release 1.1 and ``make revb-checks`` of the same layout. Revision C's
comes from its sign-off run with ``--record`` at commit aff7feb and ``make revc-checks``. ``make signoff`` of releases
1.2 and 1.3 built revision C's layout from a clean clone and gave the same figures (runs/release_1.2.rst,
runs/release_1.3.rst). Between the two only the index registers' names changed, not cells, places or wires. The
register clock pin transitions come from the release 1.3 run. The worst one in revision C is at
``u_egress.u_run_index.index[3]``, one of the four sinks that the ECO added to the leaf net of the head registers,
12 ps inside sign-off's limit of 150 ps.

The new paths (``make revc-paths``, scripts/report_run_index_paths.tcl, revision B's constraints read last):

=================================  ========  ===============  ===============
path                               budget    setup at ss      hold at ff
=================================  ========  ===============  ===============
index register to the ports        6.0 ns    +4.500 ns        +0.321 ns
``m_axis_tready`` to the register  6.8 ns    +4.850 ns        +0.229 ns
head registers to the register     11.9 ns   +9.367 ns        +0.469 ns
index register to register         11.9 ns   +9.932 ns        +0.347 ns
scan hops into the registers       shift     +37.784 ns       +0.294 ns
scan hop out of the registers      shift     +37.814 ns       +0.328 ns
=================================  ========  ===============  ===============

The ECO note counts 16 instances added, none resized or moved and 4 removed, against revision B's 32,496, and 23
nets routed again. One of these came back with its old wires and the detailed router moved three neighbours, so
the wiring of 25 nets differs from revision B's, which is sign-off's ``nets_rerouted``. All 20 instances are
base-layer cells. The base layers hold no spare cells, so this change needs new base masks, and so will any later
one.

The bench patch keeps the twelve runs. Its coverage is 100% of lines and 99.6% of branches, and mutants 29 of 30 (one
proved equivalent) and 18 of 20 in control logic. The mutant drawn in the new counter is caught (its step condition
inverted in release 1.2, bit 2 of its increment inverted since the counter became a module). The three survivors are
in frozen logic and change nothing at a port. Each bad counter in a scratch copy fails the bench
(runs/own_checks.rst).

Not run: a gate-level bench of revision C's netlist with delays (sign-off's gatesim runs without delays), and
chip-level timing with the new models.
