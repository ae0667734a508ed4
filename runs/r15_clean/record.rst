r15: make signoff from an empty build folder, wire capacitance per corner
=========================================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 23d7cd8 (RTL of commit 6efe5ec, flow of commit f288d20), with no ``build/`` at the start. It ran as one command to its verdict in 160.5 minutes, the first such run since r10. Against r13 the flow changed in one place: ``flow/layer_rc.tcl`` gives each corner the platform's wire values with the capacitance scaled as sign-off scales its extraction (1.12 slow, 0.88 fast).

Synthesis took 0.8 minutes, floorplan 0.6, placement 13.2 (global placement 9.1), clock tree 19.8, global route 5.9, detailed route 69.5, final report and GDS 4.2. The flow's stages before routing gave the same figures as trial r14: setup repair in the clock-tree hook ended at -0.205 ns with 128 endpoints, 1,223 hold buffers, and global route read -0.63 ns and TNS -55.86 ns with no overflow (Metal2 38.9%, Metal3 47.7%, Metal4 15.5%, Metal5 17.3%). The flow's final report read -0.47 ns and TNS -0.80 ns.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN lsc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. code-block:: text

   fail setup/func/slow_1p08V_125C : -0.91743 ns (at least 0), u_commit/queue_head[1]$_DFFE_PN0P_/Q to u_lane_b/u_log_hi/u_macro/B_MEN; 48 of 19410 endpoints miss, by 7.369 ns in all
   fail hold/func/typ_1p20V_25C : -0.047174 ns (at least 0), u_lane_a/load_address[6]$_DFFE_PP_/Q to u_lane_a/u_frame/u_macro/B_ADDR[6]; 1 of 19402 endpoints miss
   fail hold/func/fast_1p32V_m40C : -0.10775 ns (at least 0), u_lane_a/load_address[6]$_DFFE_PP_/Q to u_lane_a/u_frame/u_macro/B_ADDR[6]; 1 of 19402 endpoints miss
   fail slew/func/slow_1p08V_125C : 90 pins over; worst u_compare/place40070/A 1.753 ns (at most 1.2), ANTENNA_22/A 1.753 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C : 4 pins over; worst u_tcm/u_bank5/u_macro/A_DOUT[10] 69.57 fF (at most 64)
   fail fanout/func/slow_1p08V_125C : 1 pins over; worst clkbuf_0_reg_clk/X 16 (at most 8)
   fail slew/func/fast_1p32V_m40C : 2 pins over; worst u_tcm/u_bank7/u_macro/A_DIN[15] 0.3881 ns (at most 0.38)

DRC (2,443 s), LVS, antennas, routing, the grid, IR drop (0.08% per rail), clocks (typical clock slew 92.0 ps, port skew 0.164 ns), equivalence, crossings, the gate-level bench, coverage and mutants pass.

Setup endpoint groups at the slow corner in func, from sign-off's ``sta.tsv``:

======================================================================  ==========  =========
Endpoints, from start points                                            worst (ns)  endpoints
======================================================================  ==========  =========
lane B log macros' read enable (B_MEN) from ``u_commit/queue_head``       -0.917      4
lane A log macros' read enable from ``u_commit/queue_head``               -0.475      3
lane A ``class_has`` from ``lookup_address``                              -0.201      2
register file controls from ``canon_len_stored``                          -0.195      4
``u_regs/count`` from lane A ``log_lo_capture``                           -0.178      30
======================================================================  ==========  =========

The scaled wire estimates made the flow's repairs see most of what sign-off sees: TNS fell from -58.4 to -7.4 ns and the failing endpoints from 391 to 48. The worst paths now run from the commit engine's queue head across the die to the read enables of lane B's log macros. The flow's final report still reads better than sign-off (-0.47 against -0.92 ns), because the flow estimates the nets that repair changes and extracts with nominal capacitance.

The reg_clk root buffer drives all 16 leaf buffers of its tree, against the Liberty fanout limit of 8. This is new against r13 and was not traced to its cause in the tree builder.

Own checks
----------

All passed, self-tests included: scan shift through all eight chains (1,318 or 1,319 flops in each ``clk`` chain, 79 in the ``reg_clk`` chain), the four-state check, utilization 57.10%, 1,223 hold buffers (1.44% of cell area), pin sides (316 ports), no TopMetal2 shape. The clock report gives ``clk`` an insertion of 2.101 to 2.717 ns at the slow corner (skew 0.616 ns, r13 0.411 ns) and 0.952 to 1.420 ns at the fast corner, and a worst tree slew of 0.459 ns with no pin over 0.8 ns. Revision B figures: 159 nets over 0.8 ns, 1 endpoint under 20 ps of fast-corner hold slack in func (-0.109 ns) and none in shift, placement density up to 98.3% with 221 of 1,453 bins over 70%.

===============================  ===========================  ===========================
Figure                           r13                          r15
===============================  ===========================  ===========================
setup, func, slow / typ / fast   -0.654 / +1.872 / +2.493 ns  -0.917 / +1.561 / +2.121 ns
setup endpoints, TNS, slow       391, -58.4 ns                48, -7.4 ns
hold, func, slow / typ / fast    +0.177 / +0.077 / -0.016 ns  +0.093 / -0.047 / -0.108 ns
hold, shift, slow / fast         +0.197 / +0.054 ns           +0.237 / +0.073 ns
slew / capacitance pins, slow    179 / 16                     90 / 4
fanout pins                      0                            1 (clock root)
hold buffers                     1,035, 1.23%                 1,223, 1.44%
cell area, utilization           1,371,480 um2, 56.78%        1,385,714 um2, 57.10%
placed cells                     82,340                       83,089
IR drop VDD / VSS                0.08% / 0.08%                0.08% / 0.08%
===============================  ===========================  ===========================

The core and die are as in r13 (core 2,664.00 x 1,663.20 um, die 2,684.16 x 1,685.88 um). The routed repair was not part of ``make signoff`` at this commit; it was run on this layout as run r16.
