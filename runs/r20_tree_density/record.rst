r20: make signoff with the tree fixes and a placement density of 0.50, stopped at global route
==============================================================================================

Run r20 was started from an empty folder at commit 556aadd, beside run r19 (commit 85ae3b4), with ``make signoff NUM_CORES=5``. It differs from r19 in two settings only: placement density 0.50 in place of 0.60, for revision B's room, and the tree fixes in ``flow/post_cts.tcl`` (registers on branch nets and late leaves moved to closer drivers, drivers over the fanout limit split, buffers in front of early entry clock gates). Both runs had the reread change of the commit engine and the TCM channel feeds.

.. code-block:: text

   [INFO FLW-0942] Moved 29 registers to a closer clock leaf.
   [INFO FLW-0957] Moved 10 leaves to a closer branch.
   [INFO FLW-0953] 80 clock gates over 4560 registers, ungated median arrival 2.606 ns over 4698 registers.
   [INFO FLW-0955] Added 89 buffers in front of clock gates.
   [INFO RSZ-0032] Inserted 1474 hold buffers.
   global route report_wns: wns max -0.79     report_tns: tns max -145.27

==================================  ==================  ==================
Figure (flow's own reports)         r19 (0.60, stage)   r20 (0.50, fixes)
==================================  ==================  ==================
placement setup, ideal clocks       +0.20 ns            +0.29 ns
clock-tree stage, end of repair     -0.571 ns, -2.4     -0.796 ns, -32.3
hold buffers at the tree stage      661                 1,474
global route demand, overflow       839,638, 0          855,103, 0
global route setup WNS, TNS         -0.62 ns, -21.35    -0.79 ns, -145.27
==================================  ==================  ==================

The worst endpoints of r20 at the tree stage were the event counters of the register file (``u_regs/count[34]``), which count load and log correction events from the lanes. At the lower density the lanes spread west and east and the path to the register file below the TCM column grows. The run was stopped at global route, before detailed routing, because its timing was not nearly met and r19's was better on every figure. Neither the tree fixes nor the density were routed, so their routed skew and density are not known. The flow went back to r19's settings at commit 302929f. A tree with the fixes at density 0.60 was not tried on this RTL; on r15's placement it read -0.738 ns at the tree stage's end against -0.205 ns (run r18's record).
