r30: make signoff at 8e5579c, stopped after global route
=========================================================

``make signoff NUM_CORES=8`` was started at 00:59 (UTC, 28 December 2026) from an empty ``build/`` in a clone of commit 8e5579c, the first commit with all of run r29's placement and tree changes and the counters' event stage. It was stopped at 02:24, after the global route of the route stage, because its floorplan was not release 1.1's: the event stage moved the synthesis estimate from 1,344,051 to 1,343,215 um2, and the floorplan script made the die one site narrower (2,685.12 um in place of 2,686.08 um). Commit 62f9954 holds the outline at release 1.1's, and run r31 started from it. Global placement took 17 minutes, the tree stage 43 and global route 10, beside run r31's placement.

The tree stage and global route, against release 1.1's run r28 (same measures as in run r29's record):

==================================  ==============  ==============
Figure                              r28             r30
==================================  ==============  ==============
densest bin, placed                 70.1%           71.9%
densest bin, tree stage             98.7%           76.9%
bins over 70% / 75%, tree stage     250 / 146       14 / 2
cell area, tree stage (um2)         1,395,001       1,201,026
clock-tree buffers (um2)            173,841         31,761
hold buffers of the tree stage      661             764
clk skew, tree stage, estimate      0.544 ns        0.428 ns
setup at the tree stage's end       -0.571 ns       -0.589 ns
global route WNS / TNS              -0.615 / -21.4  -0.44 / -46.4
global route overflow               0               0
==================================  ==============  ==============

.. code-block:: text

   [INFO FLW-0962] 1280 clock gate nets left out of the tree builder.
   [INFO FLW-0957] Moved 26 leaves to a closer branch.
   [INFO FLW-0952] clkbuf_0_reg_clk drove 16 loads, now 2 buffers of up to 8.
   global route report_wns: wns max -0.44     report_tns: tns max -46.42

With both corners' global-route estimate, 94 endpoints missed setup at the slow corner, led by lane B's load slots (``slot_address``, ``load_address``, ``slot_stamp``, up to -0.40 ns), lane B's frame pending bits (30, up to -0.22 ns), the counters' new event stage (``u_regs/count_event_stage``, -0.60 ns) and ``sm_corrected`` (-0.59 ns). The event paths still cross the TCM column, but they now end at a flop, and the saturating increment runs in the next cycle. The register file sits west of the column and lane B east of it, so its injection and event paths to lane B cross it too (``u_regs/both_applied``, ``u_lane_b/log_inject``). Hold at the fast corner read -0.14 ns.

The densest bins of the tree stage now hold flops (43.8%), logic (13.3%), placement repair buffers (5.5%) and hold buffers (4.3%), no longer the gate trees (``density_cts.png``). No stage after global route ran, so neither the final density nor the final skew of this layout is known.
