r05: placement at 133 MHz within the bound
==========================================

The flow on commit c94d085 (variant ``fix``), 4 threads: synthesis, floorplan, scan replacement and stitching, grid, global placement, setup repair and detailed placement.

Synthesis gave 61,306 cells, of which 9,263 flops and 14 macros. The floorplan script sized the core at 2,584.8 x 1,617.8 um (1.598:1). Placement reached 1,178,769 um2 of standard cells, 55.6% utilization before the clock tree. The floorplan check passed every item on the placed database (utilization, aspect, keep-outs with 76,611 cells clear of 19 keep-outs, pin sides of 316 ports, 14 macros, chains of 7 x 1,312 clk flops and 79 reg_clk flops, layers).

Setup at the slow corner after detailed placement (reports/3_place_setup.rpt, ideal clocks, placement parasitics, 5% derates, 225 ps uncertainty):

.. code-block:: text

   u_regs/count[36]$_DFFE_PN0P_/D                  6.90    6.86    0.03 (MET)
   u_regs/count[43]$_DFFE_PN0P_/D                  6.93    6.87    0.06 (MET)
   u_lane_b/forward_queue[3][15]$_DFFE_PP_/D       6.92    6.85    0.06 (MET)
   worst slack max 0.03
   tns max 0.00

The repair log at the end of resizing, with both corners loaded and before detailed placement, gave -0.13 ns. The two paths that failed in r03 and r04 now have slack. The worst paths left are the error counters of the register file and the forwarding queue of the load path.

.. image:: placed.png

Not judged here: clock tree, hold, routing. The run continues from this database.
