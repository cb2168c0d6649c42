Redundant clear terms
=====================

The implementation review found three clear terms in the heap RTL that change no behavior: the ``~clr`` in the
hit compare and the clear branch of the hit flags, in both ``srg_flop_level`` and ``srg_sram_level``, and the
``~clr`` on ``held_q`` in ``srg_order_bits``. The RTL is frozen, so we removed them in a scratch copy only::

    -  assign hit = act_q & ~clr & (pos_r[LEVEL-1:1] == look_pair);
    +  assign hit = act_q & (pos_r[LEVEL-1:1] == look_pair);
    -    end else if (clr) begin
    -      hit_l_q <= 1'b0;
    -      hit_r_q <= 1'b0;
         end else if (step) begin
    -      held_q <= update & ~clr;
    +      held_q <= update;

``make synth`` on the copy, against the same target on commit f638d19:

==========================  ==============  ==============
figure                      frozen RTL      without terms
==========================  ==============  ==============
cells                       26,474          26,233
registers                   8,186           8,186
area (synthesis estimate)   2,002,581 um2   2,001,562 um2
==========================  ==============  ==============

The cell mix moved far more than three terms account for: 146 fewer ``nand2_1``, 128 fewer ``a22o_1`` and 62
fewer ``nor2_1``, against 92 more ``a22oi_1`` and 65 more ``o22ai_1``, among others. Much of the net difference of
241 cells is therefore synthesis mapping the neighboring logic differently, which we did not separate out.
``signoff run signoff/srg.toml --only bench`` passed on the copy (16 of 16 items, 39.062 M records/s). The copy was
not proved equal to the frozen RTL and was not laid out. The netlist is not the same, so the removal is an open
item for the first area job after the release.
