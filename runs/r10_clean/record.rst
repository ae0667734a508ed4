r10: make signoff from an empty build folder, flow of run r09
=============================================================

``make signoff NUM_CORES=6`` on a fresh clone of commit 2646617, whose flow is that of run r09, with ``build/`` absent at the start. It rebuilt synthesis, floorplan, placement, clock tree, routing and GDS, wrote the hand-off views, ran the project's own checks with their self-tests, and then ``signoff run signoff/lsc.toml``. It took 181 minutes, 96 of them in detailed routing.

.. code-block:: text

   SIGNOFF FAIL lsc (not signed off): 24 passed; failed: record; open: drc, slack, clocks, electrical
   make: *** [mk/signoff.mk:43: signoff] Error 1

``record`` failed because runs/signoff.csv held the figures of run r09, and this run's setup slack (-1.647 ns) is not within 0.15 ns of r09's (-2.942 ns). The Makefile now passes ``--record``, so that a ``make signoff`` writes its own figures.

Every own check passed: clock-tree slew (none over 0.8 ns), TopMetal2 spacing, utilization 56.08%, 245 hold buffers (0.29% of cell area), pin sides, the scan shift through all eight chains, the four-state check, and each self-test.

Why it differs from r09
-----------------------

The stages ran at 6 threads where r09 ran placement at 7, so the placement and everything after it differ. The misses are the same kind: the worst path ends at a TCM bank input behind a weak cell on a net that detours around the banks.

.. code-block:: text

   fail setup/func/slow_1p08V_125C : -1.6468 ns (at least 0), u_lane_a/u_coal_buf/pending_full$_DFFE_PN0P_/Q to u_tcm/u_bank7/u_macro/A_ADDR[6]; 1331 of 19342 endpoints miss, by 391.1 ns in all
        1  234.9126    2.9859    2.3492   11.1977 ^ u_tcm/_2848_/Y (sg13g2_a21oi_1)
   fail hold/func/fast_1p32V_m40C : -0.083725 ns (at least 0), u_lane_b/marker_sequence[6]$_DFFE_PP_/Q to u_lane_b/marker_sequence[15]$_DFFE_PP_/SCD; 26 of 19338 endpoints miss, by 0.8026 ns in all
   fail port_skew/func/slow_1p08V_125C/clk : 0.51717 ns (at most 0.5), sm_mismatch$_DFF_PN0_/CLK at 2.78, mean 2.263; 1 of 439 port registers over
   fail slew/func/typ_1p20V_25C : 560.44 ps (at most 150), u_tcm/bank_capture[1][4]$_DFF_P_/CLK; 3 of 9275 pins over
   fail slew/func/slow_1p08V_125C : 692 pins over; worst u_tcm/u_bank7/place33229/A 2.99 ns (at most 1.2), u_tcm/_2848_/Y 2.986 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C : 124 pins over; worst u_compare/_4475_/Y 424.8 fF (at most 300), u_lane_b/u_log_hi/u_macro/B_DOUT[26] 185.1 fF (at most 64)
   fail rule/NW.b1 : 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1347.52, 1566.09) in lsc, (1981.74, 1339.32) in lsc, (712.98, 1339.32) in lsc

==============================  ===========================  ===========================
Figure                          r09                          r10
==============================  ===========================  ===========================
setup, func, slow / typ / fast  -2.942 / +0.950 / +1.977 ns  -1.647 / +1.621 / +2.316 ns
setup TNS, func, slow           -930.4 ns                    -391.1 ns
hold, func, slow / typ / fast   -0.115 / -0.180 / -0.189 ns  -0.039 / -0.015 / -0.084 ns
hold, shift, fast               +0.033 ns                    -0.084 ns
clock slew at typical           218.5 ps                     560.4 ps
slew / capacitance pins, slow   707 / 107                    692 / 124
DRC markers                     3                            3
IR drop VDD / VSS               0.08% / 0.85%                0.08% / 0.87%
==============================  ===========================  ===========================

The three clock pins over 150 ps are TCM capture flops that the tree builder hung on branch nets far from their buffer, as in r09. The flow changes that follow from r09 and r10 are recorded in run r12.
