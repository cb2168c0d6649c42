Synthesis margin and the size decision
======================================

The first full netlist (26,226 cells, 8,186 registers at ``FLOP_LEVELS = 6``) met 12.8 ns by the synthesis
estimate with 10 to 30 ps to spare. Synthesis spends any slack on area, so the 34-bit compares came out as ripple
chains of majority cells, about 0.65 ns a bit at ss. The worst paths were the forward and compare of level 5
into its node registers and the compare, order bit and lookahead into the level-8 and level-9 macro address pins.

We now synthesize clk with 3.4 ns of extra setup uncertainty. The netlist grew by 250 cells (26,474), and the
placed design meets the flow constraints with room for the clock tree:

==================  ===========  ==============  =====================
synthesis target    cells        placed WNS      placed worst slack
==================  ===========  ==============  =====================
12.8 ns             26,593       0.00 ns         +0.87 ns (run a1fix)
12.8 ns - 3.4 ns    26,474       0.00 ns         +1.59 ns
==================  ===========  ==============  =====================

The same script with ``FLOP_LEVELS = 5`` gives 23,190 cells (6,181 registers). Six flop levels come nearer to the
planned 36,000 cells once scan, the clock tree and repair are added, so ``FLOP_LEVELS`` stays at 6.
