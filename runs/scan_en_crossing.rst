Placement: scan_en bound across clocks
======================================

Runs a1 and a1fix, global route after the stock clock tree, ss_100C_1v60 with 5% OCV and 0.4 ns setup
uncertainty, netlist of 26,593 cells (8,157 flops).

The committed flow constraints missed the placement goal by far. Every failing endpoint was the scan enable pin
of a clk flop, about 7,000 of them, with scan_en's 10 ns pclk input delay as the start and the 12.8 ns
crossing bound as the requirement.

The flow SDC times scan_en against both clocks, so that repair buffers its tree for the shift paths of each
chain. The crossing bound between pclk and clk (12.8 ns) then also applied to scan_en's pclk budget (10 ns), which
left 2.8 ns to reach flops up to 3.6 mm from the pin. That path does not exist in any mode: each clock's budget
holds only for that clock's own flops.

We added two false paths, from pclk through scan_en to clk and the reverse, each with its reason.

=========  =============  =============  ==========  ========
run        placed WNS     GRT setup      GRT hold    overflow
=========  =============  =============  ==========  ========
a1         -1.72 ns       -0.34 ns       -0.61 ns    1 track
a1fix      0.00 ns        +1.00 ns       +0.11 ns    0
=========  =============  =============  ==========  ========

Static IR drop on run a1fix after global route (1.60 V, 8 mW per macro, fed at both ends of every met5 strap)
was 8.2 mV on VDD and 8.5 mV on VSS, against 32 mV. That figure uses a default activity and is only a first look.
