Metal revision M1: the cell map
===============================

M1's function fitted in the first map, and its equivalence, frozen table, goals, DRC and LVS passed from the start.
The work went into the transitions and into one path that the first maps slowed. Each map below is a version of
``eco/srg_compact_m1.tcl`` run on the compact derivative's final database (commit 1e67a53's layout, unchanged since
release 1.4) and judged on its own extraction at ss with revision B's constraints, then by sign-off. The stage's
estimate on placement wires stayed between 0.81 and 0.93 ns for every map, so the routed figures decided.

First map: three valid registers across to group 03
---------------------------------------------------

Group 04 masked the index registers' next state, and groups 03 and 11 held the marks. The valid registers of FIFO
entries 0, 1 and 2 each drove two or three gates in group 03, about 320 um away, on top of their own FIFO logic.
Sign-off of that layout (make m1 before commit 056032d) passed every check but two::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 21 pins over; worst spare_g03_a21oi_1_0/B1 1.06 ns (at most 1)
    ERROR record       runs/signoff.csv has no row for srg_compact_m1

The 21 pins were the three valid nets: ``valid[2]`` 1.059 ns, ``valid[1]`` 1.051 ns, ``valid[0]`` 1.025 ns. A
flip-flop's Q with its own loads and 320 um of wire carries about 80 fF. Setup slack was +0.170 ns, hold +0.128 ns
(the derivative's own), equivalence and the frozen table passed.

Routing attempts
----------------

Two attempts kept the map and changed the routing of every changed net whose pins span more than 150 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - routing of the long changed nets
     - ``valid[0]``
     - ``valid[1]``
     - ``valid[2]``
   * - plain (first map)
     - 1.025 ns
     - 1.051 ns
     - 1.059 ns
   * - on met3 and met4 (typed as clock while routed)
     - 1.054 ns
     - 1.160 ns
     - 1.087 ns
   * - at twice the spacing on met1 to met4
     - 1.143 ns
     - 1.090 ns
     - 1.069 ns

Both made the nets longer or heavier, since the wire's capacitance, not its resistance, limits a weak driver over
300 um. Neither was kept.

Repeaters and receivers
-----------------------

Group 04 is the only group within 200 um of both the index registers and the valid registers, and the index needs
four gates there that can drive about 180 um back to the registers (``a22o_1``, ``buf_2``, ``inv_2``, ``inv_1``).
That leaves no strong cell of group 04 for the valid nets.

- With ``inv_1`` and ``nand2_1`` of group 04 repeating ``valid[1]`` and ``valid[2]``, the valid nets fell to
  0.966 to 0.978 ns, but bit 3 of the index then ended on a ``nor2_1``, whose 32 to 37 fF of wire gave 0.977 ns in
  one routing and 1.121 ns in the next.
- Single receivers at group 03's near edge (``valid[0]`` on a ``nand2_1``, ``valid[1]`` on a ``nor2_1``, ``valid[2]``
  on an ``inv_1``), with the other gates fed from them, left every valid net under 1.0 ns (0.998, 0.993 and
  0.968 ns) and gave bit 3 an ``inv_1`` behind a mux and an XOR of the index bit's complement. That map cut the slack
  from ``m_axis_tready`` to the index registers to +0.104 ns. The far loads of ``pop`` and of the counter's nets had
  slowed their drivers: ``pop``'s ``inv_4`` took 0.846 ns in place of 0.202 ns, and the path that had +3.877 ns in
  the derivative (its own extraction, same constraints) kept +0.104 ns.
- The final map hangs the far loads of ``pop`` on its buffered copy that drives the FIFO's record shift, and group 11
  makes ``pop``'s complement for group 03. Slack from ``m_axis_tready`` to the index registers came back to
  +1.469 ns. The index bit behind the ``a22o_1`` at the end of the carry moved to ``nand2_1`` and ``inv_2``, and the
  early bit 0 took the ``a22o_1``.

Sign-off of that layout passed electrical (19 of 19) but failed a goal::

    FAIL  goals        5 of 6 items passed
            fail cells_removed: 1 (at most 0)

Group 03's second tie cell had lost both its nets, and a cell without connections drops out of the netlist that
sign-off compares. The stage now keeps a tie net that is its cell's last connection. Commit 056032d holds that
stage; its layout is M1's, and its sign-off with ``--record`` (run m1-record) wrote M1's row of runs/signoff.csv::

    PASS  electrical   19 of 19 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    figures: ... power_mw=131.15 setup_slack_ns=1.4669 hold_slack_ns=0.12777 ...
    SIGNOFF PASS srg_compact_m1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first map
     - final map (056032d)
     - limit
   * - worst transition at ss
     - 1.059 ns
     - 0.996 ns
     - 1.0 ns
   * - setup slack at ss (sign-off)
     - +0.170 ns
     - +1.467 ns
     - 0
   * - ``m_axis_tready`` to the index registers
     - +0.170 ns
     - +1.469 ns
     - path 4.79 of 6.8 ns
   * - spares taken
     - 4 flip-flops, 28 gates
     - 4 flip-flops, 31 gates
     -
   * - cells added, removed, resized, moved
     - 0
     - 0
     - 0

The final map's thinnest margins are the transitions of ``valid[0]`` and ``valid[1]`` at group 03 (0.996 and
0.995 ns). They hold because the stage, the router and the extraction give the same result at the same thread
count; any change of the map or of the derivative's layout near the egress needs them measured again.
