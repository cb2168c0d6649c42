Power of revision C by group
============================

Before the low-power stepping's RTL took its gates, we split revision C's 129.94 mW into the groups that the plan
estimates. The figures come from sign-off's power check in the release 1.6 run (commit 82029a5, ``srg_revc``): the
workload run's activity on the routed netlist, ss 1.60 V 100 C, mode ``func``, with 8 mW added to each macro. The
script ``scripts/report_power_groups.py`` (``make lp-breakdown`` after ``make revc-signoff``) reads the figures of
``report.json`` and the per-instance list ``power/instances.tsv``, takes the clock nets and the enable muxes from
the routed netlist, and fails where the groups do not add up to sign-off's total or more than 1% of the cell power
is left unclassified. On a copy of the list cut to 380,000 of its 394,141 lines it failed ("the instances (11.689
mW) and 0 macro adders don't make power_mw 129.937").

Measured groups
---------------

Leakage is a row of its own, every other row is internal and switching power. The clock tree rows and the
register rows together equal sign-off's clock (10.19 mW) and sequential (14.17 mW) figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - group
     - count
     - mW
     - plan
   * - macro adder, fixed
     - 8
     - 64.00
     - 64
   * - macro port clocks, ``clk0`` and ``clk1``
     - 16
     - 26.61
     - 26.6
   * - macro read data switching
     -
     - 0.25
     -
   * - clock tree cells and nets (trunk, leaves, read and pin buffers, node gates and their subtrees)
     - 1,347
     - 10.19
     -
   * - gated node registers, levels 1 to 5
     - 3,844
     - 1.04
     -
   * - step registers, levels 1 to 9
     - 2,223
     - 6.81
     - about 2,500 registers
   * - SRAM read registers, levels 6 to 9 (stay ungated)
     - 512
     - 1.63
     -
   * - other registers (order bits 1.71, APB 1.13, egress 0.70, ingress 0.55, root, parity, sequencer)
     - 1,611
     - 4.55
     -
   * - repair buffers (``rebuffer``, ``max_cap``, ``load_slew``, antenna)
     - 3,537
     - 8.28
     -
   * - logic of levels 1 to 9
     - 15,258
     - 5.30
     -
   * - other logic, SRAM pin, hold, port and scan buffers
     - 4,092
     - 0.96
     -
   * - leakage
     -
     - 0.33
     -
   * - total
     -
     - 129.94
     - 129.94

The cells draw 39.33 mW with the macros' data switching and leakage, as the plan gives (39.3 mW). The step
registers by level draw 0.82, 0.85, 0.90, 0.95 and 1.07 mW in levels 1 to 5 and 0.54 to 0.57 mW in each SRAM
level. Of the clock tree, 4.47 mW feeds the step registers, 3.08 mW the other registers, 1.17 mW the node gates,
1.10 mW the SRAM read registers and 0.37 mW the macro pins (each tree cell shared out by the registers below it).

Estimates of the planned gates
------------------------------

These are first estimates from the measured groups. The macro figures rest on the SRAMs' typical-only Liberty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - measured estimate
     - plan
   * - a gate at each ``clk1``
     - 6.91 mW (``csb1`` high in 51.9% of cycles on all eight macros)
     - 6.7 to 6.9 mW
   * - a gate at each ``clk0``
     - 1.26 mW (``csb0`` high in 4.9, 6.1, 8.8 and 15.5% of cycles on levels 6 to 9)
     - about 1.25 mW
   * - phase gates over the step registers
     - 4.90 mW (half of 5.42 mW of clock pins and 4.47 mW of tree), up to 6.87 mW with the enable muxes and the
       nets that carry ``step`` to them
     - about 4.4 mW
   * - total
     - 13.07 mW, 3.1 mW over the 9.94 mW needed
     - about 12 mW
   * - SRAM read registers left on the free clock (L1)
     - 1.18 mW given up
     - about 0.9 mW

Where the data differs from the plan
------------------------------------

- The step registers are not ``sedfxtp_1``. Synthesis maps every register to ``dfxtp`` or ``dfrtp`` and scan
  makes them ``sdfxtp`` and ``sdfrtp``, with the enable built as logic in front (mostly ``a22o_1``). A clock pin
  draws about 2.44 uW, not 3.1 uW, but the removed muxes and the every-cycle nets that feed them add up to 2 mW.
- There are 2,223 step registers outside the SRAM read registers, not about 2,500.
- The plan counted the clock net of the step registers in its 4.4 mW. The measured tree share is larger, so the
  phase gates come out about 0.5 mW above the plan.
- Repair buffers draw 8.28 mW, of which 2.55 mW sit on nets that change in every cycle and carry ``step`` and
  ``phase`` to the enable muxes. The phase gates take those loads away.
- The order bits (566 registers, 1.71 mW) are the largest group that no planned gate touches.

The planned gates reach the goal with about 3 mW to spare on these estimates, so the RTL takes exactly the planned
gates (the port gates and the phase gates of levels 1 to 9), and no further gate. The order bits would be the next
group to gate.
