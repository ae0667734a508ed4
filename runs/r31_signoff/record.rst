r31: make signoff for release 1.2
=================================

Run r31 is ``make signoff NUM_CORES=8`` in ``/var/cache/santolina-r31/repo``, a clone beside the specification's lock, started from an empty ``build/`` at commit 62f9954 on 28 December 2026. That commit holds every flow change of runs r29 and r30 and release 1.1's outline. The run went on in three parts, each kept by the stamps of the stages before it:

- 01:39 to 03:15 at 62f9954: synthesis to global route; stopped by the end of a session during detailed routing.
- 04:01 to 07:00 at 62f9954: global and detailed routing again, the final report and the routed repair. The make was stopped once the repair stage was stamped.
- 07:35 to 08:20 at e05d41b: the closing round, a new stage after the repair (``flow/route_close.tcl``, ``mk/close.mk`` and the stage in ``mk/signoff.mk``). Its routed result still had two pins over their slew limit, so the make was stopped during the stage's GDS step.
- from 08:31 at 288e630: the closing round again, with its choice of long wires changed, then sign-off's extraction, the views, the own checks and the base revision's sign-off beside the ECO.

Neither commit changes an input of an earlier stage (``git diff --stat 62f9954 288e630 -- rtl flow constraints design.json mk/flow.mk`` lists only the new script, which the earlier stages' inputs leave out), and every earlier stage was kept with its stamp.

Tree stage and global route
---------------------------

The floorplan is release 1.1's (``floorplan: die 2686.08 x 1689.66 um, cell area 1344051 um2 (estimate)``). Global placement took 18 minutes, the tree stage 46 and global route 10.

.. code-block:: text

   [INFO FLW-0960] 80 clock gates, 560 copies added, each gate with one buffer to its registers.
   [INFO FLW-0965] 8407 sg13g2_tiehi cells, 8407 loads, 1051 kept.
   [INFO FLW-0962] 1280 clock gate nets left out of the tree builder.
   [INFO FLW-0957] Moved 26 leaves to a closer branch.
   [INFO FLW-0952] clkbuf_0_reg_clk drove 16 loads, now 2 buffers of up to 8.
   [INFO RSZ-0032] Inserted 848 hold buffers.
   global route report_wns: wns max -0.65     report_tns: tns max -44.57    overflow 0

==================================  ==============  ==============  ==============
Figure                              r28             r30             r31
==================================  ==============  ==============  ==============
densest bin, tree stage             98.7%           76.9%           75.8%
bins over 70% / 75%, tree stage     250 / 146       14 / 2          11 / 3
cell area, tree stage (um2)         1,395,001       1,201,026       1,204,203
clock-tree buffers (um2)            173,841         31,761          32,380
clk skew, tree stage, estimate      0.544 ns        0.428 ns        0.529 ns
setup at the tree stage's end       -0.571 ns       -0.589 ns       -0.464 ns
global route WNS / TNS              -0.615 / -21.4  -0.44 / -46.4   -0.65 / -44.6
global route overflow               0               0               0
==================================  ==============  ==============  ==============

The skew estimate of the tree stage is set at the late end by TCM capture flops whose leaves in the bank channels are fed from branch buffers outside the column, 473 to 714 um away (up to +0.33 ns), and at the early end by gated entry registers (down to -0.20 ns). The leaf move found no closer branch of the same depth for those channel leaves. ``density_cts.png`` is the bin map of the tree stage's database.

Detailed routing and the routed repair
--------------------------------------

In the second part global route gave the same database again, and detailed routing took 82 minutes: 15 passes, 36,713 violations after the first, 0 after the antenna repair's passes (114 diodes, then 3 and 1), 6,150,257 um of wire. The final report read ``wns max -0.23``, ``tns max -0.60`` on its own estimate. The flow's extraction of the final layout and the two rounds of the routed repair read:

.. code-block:: text

   extraction of the final layout   worst slack max -0.531   min -0.060   tns max -6.889
   round 1 == after repair          worst slack max -0.391   min +0.030   tns max -29.267
   round 2 == after repair          worst slack max -0.235   min +0.011   tns max -0.835

Round 1 repaired slew on 157 nets, put 83 buffers at macro inputs and 42 at macro outputs, and then strung 22 ``sg13g2_buf_1`` in a row on one path of lane B's coalescing buffer (``u_lane_b/u_coal_buf/rebuffer47722`` to ``rebuffer47701``, each with one load, 2.3 ns in all). The valid and write_pending registers behind it read -0.39 ns, and TNS grew from -6.9 to -29.3 ns. Round 2 took six buffers out, put 12 in and sized 20 cells, which left four endpoints:

.. code-block:: text

   u_regs/both_applied[1]$_DFFE_PN0P_/D    8.65    8.89   -0.24 (VIOLATED)
   u_regs/both_applied[0]$_DFFE_PN0P_/D    8.65    8.86   -0.21 (VIOLATED)
   u_regs/inject_arm$_DFFE_PN0P_/D         8.62    8.83   -0.20 (VIOLATED)
   u_lane_b/log_inject$_DFF_PN0_/D         8.65    8.83   -0.18 (VIOLATED)

The path to ``u_regs/both_applied[1]`` starts at lane B's match address copy (``u_lane_b/u_coal_buf/match_address[0][53]``), runs through the buffer's hit logic and lane B's injection select, crosses the TCM column and ends in the register file. Its launch clock arrives at 1.820 ns and its capture clock at 1.635 ns, so the tree costs it 0.185 ns. Round 2 also left 24 pins over their slew limit by the flow's extraction, which sign-off reads the same way. The worst was ``u_compare/_3318_/A1`` at 1.95 ns against 1.2: its net ``u_compare/net43055`` carries 0.61 pF from a ``sg13g2_buf_4`` to two loads, routed around the TCM column, where repair_design's Steiner estimate saw a short wire. The others were three long TCM nets (1.26 to 1.37 ns) and tie nets to macro inputs, where round 1 had put one buffer in front of 28 pins along a bank's edge (``u_tcm/u_bank7/u_macro/A_DIN[47:44]`` at 0.65 ns, ``u_lane_a/u_log_hi/u_macro/B_BIST_BM[7:4]`` at 0.63 ns, against 0.6).

Closing round
-------------

The closing round (``flow/route_close.tcl``) works on the repaired layout and its extraction. Three trials on copies of that layout, in folders of their own, came before it:

- Runs of rebuffer cells were taken out with remove_buffers before the repair. On round 1's layout that took out 33 buffers in two runs, and after rerouting 72 nets setup read -0.199 ns with three endpoints left, the register file's three above. On round 2's layout the resizer then stopped on signal 11 three times, in ``grt::GlobalRouter::getPinGridPositions`` from its buffer removal and its buffering and in ``grt::GlobalRouter::addDirtyNet`` from its sizing. The round therefore takes no buffers out, and repairs setup by sizing alone.
- A buffer halfway along each net over the slew limit, as in revision B's mending round, took the tie nets to macro inputs from 0.63 to 1.04 ns, because their loads spread along a macro edge. The loads of such a net are now taken in groups of at most eight within 100 um, and a net with several groups gets a buffer at the centre of each.
- With both, the round read setup +0.021 ns and hold +0.049 ns on estimates, with no pin over its slew limit.

In the third part (e05d41b) the round found six nets over their limits and put 10 buffers on the five that repair_design left. Sizing took 16 cells up and left the four endpoints, and the later clocks then met them:

.. code-block:: text

   clknet_leaf_147_clk_regs: u_regs/both_applied[1], setup -0.216 to 0.130 ns, launched paths 3.033 to 2.654 ns.
   clknet_leaf_146_clk_regs: u_regs/both_applied[0] u_regs/inject_arm, setup -0.192 to 0.100 ns, launched paths 2.712 to 2.617 ns.
   clknet_leaf_144_clk_regs: u_lane_b/log_inject, setup -0.168 to 0.098 ns, launched paths 2.929 to 2.636 ns.
   clknet_leaf_635_clk_regs: u_lane_b/u_coal_buf/valid[12], setup 0.021 to 0.122 ns, launched paths 1.806 to 1.699 ns.
   clknet_leaf_639_clk_regs: u_lane_b/u_coal_buf/write_pending[12], setup 0.027 to 0.125 ns, launched paths 0.647 to 0.542 ns.
   [INFO FLW-0990] Inserted 12 clock buffers at registers short of setup.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0985] Rerouting 589 nets after closing.
   == after closing
   worst slack max 0.074
   worst slack min 0.038
   tns max 0.000
   u_tcm/u_bank4/u_macro/A_DIN[21]         0.60    0.65   -0.06 (VIOLATED)
   u_regs/_2619_/B                         1.20    1.20   -0.00 (VIOLATED)

Setup and hold were met, but a bank input and a register input were over their slew limits. The bank input had had a buffer halfway along its wire, which left the far half too long, and the register input had not been over its limit before the reroute. From 288e630 the round takes a net when a pin reads over 1.1 ns or a macro input over 0.38 ns at the slow corner (the macros' fast-corner limit, as the routed repair uses it), and a group of loads with a macro input gets its buffer at the group's centre. On the repaired layout and estimates it then took 13 nets with 20 buffers and read setup +0.076 ns and hold +0.049 ns, with the same later clocks.

From 288e630 the routed round read:

.. code-block:: text

   [INFO FLW-0991] 13 nets with long wires after repair_design, 20 buffers on them.
   [INFO FLW-0990] Inserted 12 clock buffers at registers short of setup.
   [INFO FLW-0985] Rerouting 958 nets after closing.
   == after closing
   worst slack max 0.079
   worst slack min 0.037
   tns max 0.000

No pin was over its slew or capacitance limit, and the worst setup endpoints were lane B's entry flags (``u_lane_b/u_coal_buf/valid[23]`` +0.07 ns).

Own checks on the closed layout
-------------------------------

``make signoff`` ran sign-off's extraction alone, the views, and the own checks on ``base_close``:

=====================  ========  ==================================================================
Check                  Result    Figures
=====================  ========  ==================================================================
check-tree-fanout      pass      no tree driver over 8 loads at the tree stage, no repair copy
check-clock            fail      clk skew 0.650 ns (insertion 1.533 to 2.183 ns), worst tree pin
                                 0.411 ns slow, 0 pins over 0.8 ns
revb-figures           fail      densest bin 75.9%, 4 of 1,449 bins over 75%, 15 over 70%; 76
                                 nets over 0.8 ns; 0 endpoints under 20 ps of fast hold
check-final            fail      utilization 53.05%; 853 hold buffers, 1.14% of cell area
check-tm2, scan-sim,   pass
xsim, checks-selftest
=====================  ========  ==================================================================

The latest registers are the four that the closing round clocks later (``u_regs/both_applied[1]`` at 2.183 ns, ``u_regs/inject_arm`` and ``both_applied[0]`` at 2.080, ``u_lane_b/log_inject`` at 2.037) and TCM capture flops (``u_tcm/bank_capture[4][16]`` at 2.131 ns). The earliest are gated entry registers of lane B's buffer (``write_group[0].write_entry[6].stored_data[28]`` at 1.533 ns). Utilization fell below the specification's 56% +/- 2% because the outline is release 1.1's and the cell area is about 187,000 um2 smaller. ``check-final`` had no pending row in the run's checkout, so the run itself fails on it; the row is added with this record. ``density_map.png`` is ``make revb-figures``'s map and ``final.png`` the layout picture (``make picture-6_final FLOW_VARIANT=base_close``), both of this layout.

Base revision's sign-off
------------------------

``signoff run signoff/lsc.toml --record -j 6`` ran beside the ECO. When this record was written every check up to ``rtl`` had reported, and DRC and the rest had not. Three failed:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 360 s
         fail pins: 1304 supply pins are on no net of their kind (global_connect ties cells that were added late): u_lane_b/u_coal_buf/write_group[4].write_entry[7].u_gate/u_cell_copy7_buffer/VDD, ...
   ERROR ir           0 of 1 items passed, 560 s
         error run: the current of u_lane_b/u_coal_buf/write_group[4].write_entry[7].u_gate/u_cell_copy7_buffer, ... and 649 more cannot be counted, since their supply pins are on no supply net
   FAIL  clocks       14 of 16 items passed, 1051 s
         fail slew/func/typ_1p20V_25C: 288.74 ps (at most 150), u_lane_a/u_coal_buf/write_group[2].write_entry[7].stored_data[15]$_DFFE_PP_/CLK; 598 of 9329 pins over

Slack (39 of 39), electrical (19 of 19), corners, routing, LVS, equiv, gatesim, coverage and mutants passed.

- Grid and IR drop: ``global_connect`` skips every dont_touch cell (``ODB-0383 ... is marked do not touch and will be skipped in global connections``). The 640 buffers of the split entry clock gates (``flow/gate_split.tcl``) and the closing round's 12 clock buffers are dont_touch, so their 1,304 supply pins stayed on no net. Taking the mark off for one ``global_connect`` and putting it back connects all of them (0 left, read on a copy of the closed layout). The closing round now does that.
- Clock slew: a split gate's buffer (``sg13g2_buf_4``) drives up to eight registers, but the split goes by count and not by distance, so a group can spread widely. ``u_cell_copy5_buffer`` of lane A's entry 7 in group 2 drives seven registers between x = 323 and 882 um and y = 176 and 524 um, and reads 288.7 ps at its farthest register at the typical corner (0.270 to 0.289 ns at every load). ``make check-clock`` holds the tree to 0.8 ns and passed; sign-off's limit is 150 ps. The fix belongs in ``flow/gate_split.tcl``: groups bounded by span as well as count, or a tree below each buffer.

The run then ended with ``SIGNOFF FAIL lsc (not signed off): 26 passed; failed: grid, ir, clocks; not applicable: frozen, rebuilt, levels, faults, record``, DRC included among the passes. The ECO ran on this layout: ``make eco-counts`` read 475 cells added or resized, 0.65% of 72,797, and ``make eco-figures`` read ``FAIL revision B targets missed in func slow, shift slow``. Revision B's sign-off and both ``--release`` runs were not run, and the ECO must run again on the layout that both fixes change.
