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


Clock tree and global route
---------------------------

The run went on from this database with 8 threads. After the clock tree and the repair in the post-tree hook (constraints read again, both corners), the repair log reported 0.002 ns of setup slack and 0.030 ns of hold slack over both corners, with 125 hold buffers inserted. The design area rose to 2,494,336 um2, 60% utilization, so cell area grew by a factor of 1.33 from the scan netlist to the clock tree, against the 1.18 that the floorplan script had assumed.

Global routing failed after 30 extra iterations (GRT-0116), with 36 overflows left:

.. code-block:: text

   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Metal2      514128   239612     46.61%      0 /  1 /  5
   Metal3      661148   367028     55.51%      1 /  0 / 11
   Metal4      515952   136984     26.55%      0 /  1 /  2
   Metal5      657299   178919     27.22%      1 /  0 / 18
   Total      2348527   922543     39.28%      2 /  2 / 36

The overflow markers of the final iteration lie at the two mouths of the TCM channel between banks 4 and 5 (x = 1,001 to 1,008 um and 1,548 to 1,598 um, y = 828 to 936 um) and at the west mouth of lane B's channel (x = 1,886 to 1,966 um, y = 1,440 to 1,490 um), one track short in each row. The channel-width formula counted only macro pins. Each bank input has three sources and each capture flop output leaves the channel, so the mouths carry more than the formula allowed. Run r06 widens the channel floor from 60 to 70 um and sizes the core with the measured growth of 1.34.
