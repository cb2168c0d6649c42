First whole sign-off of revision A
==================================

The first routed layout (commit a10211c, about two minutes from netlist to GDS) went through the whole sign-off
run in 25 minutes, 19 of them in DRC and LVS. Every check that reads the final netlist stopped at the same line::

    Cannot add cell `\scan_en_tree_0_0'

The scan stitching script gave each buffer of the scan enable tree the same name as the net it drives. The
layout database allows that, but a netlist reader takes both as one identifier. rtl, structure, crossings,
equiv, power, ir, gatesim and parasitics (584 nets) failed on it, and record failed because runs/signoff.csv had
no row yet.

With the nets renamed ``<buffer>_net`` in a local copy, only two items were left: the reserved output bits
``m_axis_tdata[63:60]``, which are constant and were not listed, and the missing record. We committed the net
names (b650f49) and the ``[[allow]]`` entry (433acd2), and the run of commit 97ae5c6 from a clean checkout gave
``SIGNOFF PASS srg: 29 passed`` and wrote runs/signoff.csv.

======================================  ==================  ==================
figure (sign-off report)                a10211c             97ae5c6
======================================  ==================  ==================
verdict                                 FAIL, 9 checks      PASS
setup slack, func, ss_100C_1v60         +2.425 ns           +2.425 ns
hold slack, ff_n40C_1v95                +0.105 ns           +0.105 ns
router violations, DRC markers          0, 0                0, 0
placed cells (no tap or fill)           32,484              32,484
utilization                             46.1%               46.1%
======================================  ==================  ==================

Not judged by this run: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and DRC
leaves the density rules out. SRAM paths rest on the macros' typical view with 10% derate, so their slack is an
estimate.
