r18: placement trials for the TCM pins, density headroom and the clock tree
===========================================================================

Run r17 closed setup and hold only in the routed repair, and left four classes open that begin before routing: the TCM write data on one net down the whole bank column, capture flops far from their macro outputs, placement density up to 98.3% in the coalescing buffers, and a clock skew of 0.673 ns. This trial took the RTL of commit 9d0e500 (the commit engine's reread change) through synthesis and placement with the fixes below, judged each at placement and at a global route of the placed database, and went on to the clock-tree stage for the variants that routed. It ran in clones outside the repository, 6 threads for the first variant and 3 to 5 for the others. No variant was routed in detail; runs r19 and r20 are the whole ``make signoff`` runs that followed.

Variants
--------

``flow/macro_pins.tcl`` runs before repair_design at placement. The first variant (t18) moved every flop that is the only load of a macro output beside its pin (488 flops) and gave each input net that reaches macro pins in more than one channel one buffer per channel (184 ``sg13g2_buf_4``), at a placement density of 0.50. The flops were stitched into the scan chains where global placement had left them, and in the final layout of run r15 the median capture flop stood 91 um from its pin (238 um after global placement). Moving all of them drew their scan, clock and reset nets into the TCM channels:

.. code-block:: text

   t18   [INFO FLW-0950] Moved 488 capture flops beside their macro outputs.
         [INFO FLW-0951] Inserted 184 channel feed buffers at macro inputs.
         global route of 3_place.odb: Total 2800369 877614 31.34%  8 / 3 / 906 overflow
         851 congested gcells, most between x = 1000 and 1600 um, y = 600 and 1000 um (TCM column)
         clock-tree stage: repair_design found 493 slew violations (r15: 191), took 616 s (r15: 121 s),
         setup repair began at -3.987 ns at u_tcm/u_bank6/u_macro/A_ADDR[1] and was stopped at -2.292 ns

The flop move was taken out. The channel feeds alone route as r15 did, at either density:

==========================  ==============  ==============  ==============  ==============
Figure                      r15             t18b            t18a            t18
==========================  ==============  ==============  ==============  ==============
placement density           0.60            0.60            0.50            0.50
capture flops moved         no              no              no              488
channel feeds               no              184             184             184
HPWL after detailed place   4,570,991 um    4,590,240 um    4,660,066 um    4,856,851 um
global route demand         760,907         760,734         776,657         877,614
global route overflow       0               0               0               906
densest 50 um bin, placed   69.9%           70.1%           61.9%           61.8%
==========================  ==============  ==============  ==============  ==============

The global routes were run with the flow's layers and adjustment on ``3_place.odb`` (``global_route -allow_congestion -congestion_iterations 30``). Placement setup with ideal clocks read +0.20 ns for t18 (r15: +0.19 ns); the worst endpoints are scan enable pins, which are free in the flow's constraints.

Clock tree on t18a
------------------

t18a went on through the clock-tree stage twice, once with the stage as it was (t18c) and once with the tree fixes that were made on r15's placement in the same session (``flow/post_cts.tcl`` of commit 556aadd: registers on branch nets and late leaves moved, drivers over the fanout limit split, buffers in front of early entry clock gates). Both were stopped in the stage's setup repair on global routes, when the runs r19 and r20 had to start:

.. code-block:: text

   t18c  setup repair from -2.348 ns (TNS -85.7), at iteration 1250 -2.046 ns at u_regs/count[34]/D
   t18a  [INFO FLW-0957] Moved 10 leaves to a closer branch.
         [INFO FLW-0955] Added 89 buffers in front of clock gates.
         setup repair from -2.689 ns (TNS -155.8), second pass at -0.796 ns (TNS -33.5) at u_regs/count[34]/D

For comparison, r15's stage began at -1.354 ns and ended at -0.205 ns. The counter paths into ``u_regs`` (a log or load correction event from a lane, through the register file's increment) are the worst in both variants at the lower density. On r15's own placement the tree fixes took the stage's ``clk`` skew from 0.594 to 0.268 ns and ``clkbuf_0_reg_clk`` from 16 loads to 2, but the stage's setup repair ended at -0.738 ns against -0.205 ns.

Decision
--------

The placement density of 0.50 gives revision B room at placement (61.9% in the densest bin against 70.1%) but costs the counter paths, and the tree fixes help those paths on the spread placement. Neither was routed. Two whole ``make signoff`` runs were therefore started side by side from empty folders: r19 at commit 85ae3b4 (channel feeds, density 0.60, the tree stage as in r15, the new routed repair) and r20 at commit 556aadd (the same with density 0.50 and the tree fixes).

Not done: no variant was routed in detail, no extraction was run, and t18a's and t18c's clock-tree stages did not finish.

Pictures: ``place_t18.png`` is the placed t18 variant (``make picture-3_place`` style), ``density_t18a.png`` the bin density of t18a's placement from ``scripts/revb_figures.py --map`` (blue under 50%, green to 70%, yellow to red above).
