r19: make signoff from an empty build, with the reread change, channel feeds and two repair rounds
===================================================================================================

``make signoff NUM_CORES=6`` ran on a fresh clone of commit 85ae3b4 with no ``build/`` at the start. The clone was fast-forwarded twice while the run went on, to commit 4348522 during detailed routing and to commit 5cbe795 while the hand-off views were written. Between 85ae3b4 and 4348522 nothing changed that the stages up to the final report read. The routed repair of 4348522 has the targeted second round (``flow/route_repair.tcl``), and the bench of 4348522 prints its trace in place of writing a file, which sign-off's design check requires. Commit 5cbe795 changed only ``signoff/pending`` and the README, and the pending rows for slack and electrical come from the second repair round's own extraction, read before sign-off started. The make recipes were those of 85ae3b4, read at the start, so revision B was not part of this run.

Against run r15 the design changed in three places: the commit engine registers the log and index of a second-copy read (commit 9d0e500), each TCM channel gets its own buffer on the write data at placement (``flow/macro_pins.tcl``, 175 buffers), and the routed repair buffers macro outputs over 51.2 fF and macro inputs over 0.34 ns and runs a second round on the first round's extraction.

Flow
----

Synthesis took 0.7 minutes, floorplan 0.5, global placement 9.6, the placement repair 1.9, detailed placement 1.7, clock tree 25.0, global route 8.0, detailed route 72.9, final report 4.0 (6 threads). The die is 2,686.08 x 1,689.66 um (4,538,467 um2, against the goal of at most 4,618,000 um2).

.. code-block:: text

   [INFO FLW-0951] Inserted 175 channel feed buffers at macro inputs.
   placement (ideal clocks)      worst slack max 0.20
   clock-tree stage, final       -0.571 ns, TNS -2.4 ns, 661 hold buffers
   global route                  wns max -0.62   tns max -21.35   overflow 0
   final report (flow)           wns max -0.03   tns max -0.04

Global route read -0.62 ns and TNS -21.35 ns against r15's -0.63 ns and -55.86 ns. The path that r15 missed by 0.917 ns at sign-off, from the commit engine's queue head to lane B's log read enables, no longer appears among the worst.

Routed repair
-------------

.. code-block:: text

   extraction of the final layout   worst slack max -0.306   min +0.016   tns max -7.228
   round 1  [INFO RSZ-0034] Found 101 slew violations.   [INFO RSZ-0036] Found 30 capacitance violations.
            [INFO FLW-0945] Inserted 52 buffers at macro inputs over 0.34 ns.
            [INFO FLW-0947] Inserted 29 buffers at macro outputs over 51.2 fF.
            [INFO RSZ-0094] Found 339 endpoints with setup violations.
            [INFO FLW-0940] Rerouting 4452 nets after repair.   antennas: 44 nets, 56 diodes; 1 net, 1 diode; 0
            == after repair   worst slack max -0.043   min +0.045   tns max -0.043
            fanout47788/X 1.76 ns slew, with four antenna diodes on its net; 2 TCM outputs over 64 fF
   round 2  [INFO FLW-0944] clknet_leaf_126_clk_regs: 5 of 9 loads moved to clkbuf_leaf_126_clk_regs_copy.
            [INFO FLW-0948] 3 nets over their slew or capacitance limit.
            [INFO FLW-0945] Inserted 19 buffers at macro inputs over 0.34 ns.
            [INFO FLW-0947] Inserted 29 buffers at macro outputs over 51.2 fF.
            [INFO FLW-0940] Rerouting 2357 nets after repair.   antennas: 15 nets, 18 diodes; 0
            == after repair   worst slack max -0.044   min -0.014   tns max -0.044

The second round mended the diode-loaded net of round 1 (1.76 ns, the same fault as r17's 1.352 ns), but its macro pin buffers rerouted 2,357 nets, and it has no timing repair. A clock leaf had a ninth load after round 1, an antenna diode on ``clknet_leaf_126_clk_regs``, and the fanout mend split that leaf in round 2. The run ended with one setup endpoint at -0.044 ns (``u_lane_a/u_coal_buf/class_has[8]``, the next endpoint at +0.06 ns), one hold endpoint at -0.014 ns at the fast corner (``u_lane_a/u_log_hi/u_macro/B_ADDR[7]``) and two TCM outputs just over 64 fF.

Own checks
----------

All passed, self-tests included. The clock report gives ``clk`` 2.206 to 2.733 ns at the slow corner (skew 0.527 ns, r17 0.673 ns) and 1.027 to 1.416 ns at the fast corner (0.389 ns), ``reg_clk`` a skew of 0.025 ns, and a worst tree slew of 0.457 ns with no pin over 0.8 ns. Utilization is 57.27% (1,400,479 um2 of cells), with 1,190 hold buffers (1.39% of cell area). Scan shift passes through all eight chains, and the four-state check passes. Revision B figures: 74 nets over 0.8 ns of 83,741, 5 endpoints under 20 ps of fast-corner hold slack in func and none in shift, placement density up to 98.7% with 254 of 1,449 bins over 70% (``density_map.png``), most of them in the two coalescing buffers (193) and the compare engine (25).

Verdict
-------

The whole run took 245.9 minutes (05:32 to 09:38) and ended in ``SIGNOFF OPEN``, DRC included (2,394 s):

.. code-block:: text

   SIGNOFF OPEN lsc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  slack        37 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.043517 ns, u_lane_a/u_coal_buf/write_address[0][46]$_DFFE_PP_/Q to u_lane_a/u_coal_buf/class_has[8]$_DFF_PN0_/D; 1 of 19426 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.015349 ns, u_compare/deferred_index[7]$_DFFE_PP_/Q to u_lane_a/u_log_hi/u_macro/B_ADDR[7]; 2 of 19422 endpoints miss, by 0.01934 ns in all
   OPEN  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tcm/u_bank6/u_macro/A_DOUT[4] 69.23 fF (at most 64), u_tcm/u_bank3/u_macro/A_DOUT[15] 67.13 fF
   PASS  goals        bench_record_rate_pct 100, latencies 5 / 5 / 5, die_area_um2 4.5386e+06 (at most 4.618e+06)

Sign-off read the figures that the repair's own extraction had read (setup -0.044 ns, hold -0.014 ns, the same two outputs), so the pending rows matched. Lock is not applicable because the clone lies outside the project folder, as in runs r15 and r17. No slew pin is over its limit at any corner, macro inputs included, and the fanout check passes.

===============================  ===========================  ===========================
Figure                           r17 (r15 + repair by hand)   r19
===============================  ===========================  ===========================
setup, func, slow / typ / fast   +0.013 / +1.793 / +2.349 ns  -0.044 / +1.901 / +2.422 ns
setup, shift, slow / typ / fast  +1.997 / +4.271 / +5.489 ns  +1.899 / +4.172 / +5.437 ns
hold, func, slow / typ / fast    +0.182 / +0.117 / +0.067 ns  +0.209 / +0.116 / -0.015 ns
hold, shift, slow / typ / fast   +0.237 / +0.138 / +0.072 ns  +0.209 / +0.126 / +0.069 ns
slew pins, slow / typ / fast     11 / 2 / 4                   0 / 0 / 0
capacitance pins, slow           2                            2
clk skew, slow (own report)      0.673 ns                     0.527 ns
cell area, utilization           1,388,638 um2, 57.17%        1,400,479 um2, 57.27%
placed cells                     83,308                       84,261
hold buffers                     1,225, 1.44%                 1,190, 1.39%
die                              2,684.16 x 1,685.88 um       2,686.08 x 1,689.66 um
IR drop VDD / VSS                0.08% / 0.07%                0.09% / 0.11% (1.38 mV)
port skew, typical clock slew    0.186 ns, 100.4 ps           0.208 ns, 77.6 ps
revision B: nets over 0.8 ns     83                           74
densest 50 um bin                98.3%                        98.7%
===============================  ===========================  ===========================

Cause and next step
-------------------

Each repair round ends with a reroute of every net on a cell that it added, resized or moved, and the reroute moves setup and hold by a few tens of picoseconds that the round no longer sees. Round 2 had no timing repair and added 48 macro pin buffers, whose legalization moved enough cells to reroute 2,357 nets. The fanout mend also split a clock leaf whose ninth load was an antenna diode. The macro output buffer is judged on a net's load before the reroute, so two outputs whose nets were rerouted afterwards are over 64 fF again. The repair is therefore still where the last picoseconds are made, which is what the closure work set out to avoid.

The flow was changed after this run so that the mending round also repairs setup and hold where they fail, with no margin, and holds macro pins to their own limits. A third round of that kind was run by hand on r19's repaired layout as a check (see the runs table).
