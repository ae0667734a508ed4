r02: first placement at COAL_DEPTH 40
=====================================

Synthesis, floorplan, scan replacement and stitching, power grid, global placement, setup repair and detailed placement of the full design at depth 40, on 4 threads. The RTL is commit d3c08f2. The floorplan and channel blockage scripts were the working copies of that time, later committed with the post-placement stages.

Synthesis gave 61,088 cells (9,273 flops, 14 macros) and 935,100 um2 of standard cells. The floorplan script sized the core at 2,585.8 x 1,614.1 um (1.602:1) for a cell area after scan, tree and repair of 1,192,992 um2. Placement reached 1,192,429 um2, so utilization is 56.0% before the clock tree. The floorplan check passed on the placed database: utilization, aspect, keep-outs (77,597 cells clear of 19 keep-outs), pin sides of all 316 signal ports, 14 macros, eight chains (seven of 1,313 or 1,314 clk flops and one of 79 reg_clk flops), layers.

Setup at the slow corner after detailed placement, from reports/3_place_setup.rpt (ideal clocks, placement parasitics, 5% derates, 225 ps uncertainty):

.. code-block:: text

   Endpoint                                                   Required  Actual  Slack
   u_lane_b/u_coal_buf/pending_index[5]$_DFFE_PP_/D             6.93    6.93    0.00 (VIOLATED)
   u_lane_b/u_coal_buf/pending_index[2]$_DFFE_PP_/D             6.93    6.93    0.00 (MET)
   u_lane_b/u_coal_buf/pending_data[27]$_DFFE_PP_/D             6.92    6.91    0.01 (MET)
   u_regs/count[32]$_DFFE_PN0P_/D                               6.92    6.91    0.01 (MET)
   worst slack max -0.00
   tns max -0.00

The worst path runs from a buffer match address copy through the entry match and allocate select into the pending-update register, with a chain of 20 single buffers that the setup repair inserted. The repair log at the end of resizing, with both corners loaded, gave -0.07 ns and -0.86 ns TNS before detailed placement. Both are within 5% of the period (-0.376 ns), the bound for this stage.

Not run yet: clock tree, hold repair, routing. The picture shows the placed cells; the region under the TCM column is left mostly empty by the placer, and the compare and commit engines spread into the corridors.

.. image:: placed.png
