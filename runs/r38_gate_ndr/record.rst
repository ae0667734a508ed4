r38: new layout of the RTL of 6821db1, tree rules off the coalescing-buffer clock nets
======================================================================================

Run r38 is the new layout of the RTL of commit 6821db1, which mends every port defect of design review R23 to R38 with the two of that commit (ready behind a store that merges while no buffer entry is free, and a load of the word of a store waiting aside in the retry hold or HOLD_UNC). It is ``make signoff NUM_CORES=8`` in a clone of 6821db1 on an empty ``build/``, started on 31 December 2026 at 16:37 UTC.

Cause and fix
-------------

Run r37 (``runs/r37_gate_buffers/record.rst``) did not converge in detailed routing: 101 to 106 Metal2 violations stayed over passes 13 to 17, all in lane B's coalescing buffer, 79 of 102 on entry clock gate nets, and the gate nets whose buffers the sizing step made ``sg13g2_buf_8`` or ``sg13g2_buf_16`` carried the tree builder's double-spacing rules. ``flow/pre_global_route.tcl`` now takes the tree builder's non-default rules off every clock net inside a coalescing buffer before global routing and prints how many it took off and kept (line ``LSC non-default rules ...`` of the global-route log). Those nets are short, one gate buffer to its group of entry registers, and the other clock nets keep their rules. The change was tried only on a small database made for the purpose (the rule is set and then cleared on one net), not on a routed layout before this run.

The rest of the flow is that of r37 (commit 2f2f346 and later), so the run also shows whether the RTL of 6821db1 changes the timing: the ready term of each lane now passes through the buffer match.

Placement
---------

Synthesis, floorplan and placement took 37 minutes (16:37 to 17:14 UTC). The placement's sizing step reported:

.. code-block:: text

   [INFO FLW-0961] Entry clock gate buffers: 347 sg13g2_buf_4, 266 sg13g2_buf_8, 62 sg13g2_buf_16, 35 groups halved, worst register clock slew 0.181 ns.

The placed database (``3_detailed_place.rpt``) reads WNS 0.00 ns, TNS 0.00 ns and a worst slack of +0.10 ns with ideal clocks, at a design area of 2,457,685 um2 (55%), which is 1,313,286 um2 of cells beside 1,144,399 um2 of macros (r37: 1,303,786 um2).

The ready flops were read on the placed database with placement parasitics at the slow corner and ideal clocks, by a short OpenROAD script run beside the flow (``report_checks -to`` each lane's ``rec_ready`` flop). Their worst paths start at the record port, not at the buffer match:

======  ============================  ===========
Lane    Worst path to ``rec_ready``   Slack
======  ============================  ===========
A       ``a_rec_data[54]``            +0.704 ns
B       ``b_rec_data[55]``            +0.657 ns
======  ============================  ===========

.. image:: placed.png
   :width: 800

The picture is ``make picture-3_place`` on the placed database: macros in blue, standard cells in grey, Metal5 and TopMetal1 straps.

Tree stage
----------

The tree stage took 94 minutes (17:14 to 18:48 UTC), 90 of them in the hook ``flow/post_cts.tcl``. Its report ``4_cts_final.rpt`` was written at 17:17, before the hook's repairs, and reads WNS -0.92 ns and TNS -8.72 ns. The hook's second setup repair, on its own incremental route with a setup margin of 0.2 ns, ended at WNS -0.328 ns (TNS -9.6 ns, 426 endpoints under the margin), the worst at ``u_tcm/u_bank7/u_macro/A_DIN[33]``; r37's hook ended at -0.977 ns on the same terms. Its hold repair then started from -0.544 ns at ``u_lane_a/u_log_lo/u_macro/A_DIN[31]`` against its margin of 0.1 ns.

Global routing at 0.25
----------------------

``make signoff`` stopped in global routing at 19:06 UTC (18 minutes) with GRT-0116. The global-route log printed ``LSC non-default rules taken off 328 coalescing-buffer clock nets, kept on 352 other nets``. The congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal2          616949        294861           47.79%             0 /  0 /  0
   Metal3          786176        483017           61.44%             1 /  0 /  5
   Metal4          618029        137269           22.21%             0 /  0 /  0
   Metal5          781744        186050           23.80%             1 /  0 /  2
   Total          2802898       1101197           39.29%             2 /  0 /  7
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%

All seven gcells over (``congestion.rpt``) are horizontal, each one track over (capacity 23, usage 24, or 2 and 3), and lie in two columns of gcells, at x = 1,101.6 to 1,108.8 um and 1,526.4 to 1,533.6 um, the channels at the two edges of the TCM column, between y = 886 and 1,548 um. Their nets are TCM read data, compare and lane B nets that cross the column's edges.

Commit 61f967c sets the adjustment to 0.25 on Metal2, 0.20 on Metal3 and 0.15 on Metal4 and Metal5, and stops naming the routing hooks in the tree stage's stamp. The routing stage then ran again from this run's tree-stage database with ``make route FLOW_VARIANT=base NUM_CORES=8`` in the same clone, checked out at 61f967c, outside ``make signoff``. Its stages up to the tree stage are therefore those of 6821db1; with 61f967c's files, ``make signoff`` would run the tree stage again, since that stage's stamp lists other files from 61f967c on.

Global routing at 0.20 on Metal3
--------------------------------

The first rerun, at 61f967c from 19:10 UTC, stopped again with GRT-0116 after 13 minutes, with 2 gcells over, both on Metal3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal2          616949        287418           46.59%             0 /  0 /  0
   Metal3          835742        485849           58.13%             1 /  0 /  2
   Metal4          674415        129250           19.16%             0 /  0 /  0
   Metal5          894364        172702           19.31%             0 /  0 /  0
   Total          3021470       1075219           35.59%             1 /  0 /  2

Both are horizontal, one track over (capacity 24 and 25), at x = 1,101.6 to 1,108.8 um and y = 1,504.8 to 1,555.2 um, in the channel below bank 0 at the column's west edge. Commit b6ecc19 sets 0.15 on Metal3 as well, and the routing stage ran again from the same tree-stage database at 19:29 UTC.

Global routing at 0.15 on Metal3 to Metal5
------------------------------------------

The second rerun, at b6ecc19, routed globally with no overflow in 15 minutes, antenna repair included (387 and then 5 diodes, no violation left):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal2          616949        290164           47.03%             0 /  0 /  0
   Metal3          899972        498804           55.42%             0 /  0 /  0
   Metal4          674415        126268           18.72%             0 /  0 /  0
   Metal5          894364        151151           16.90%             0 /  0 /  0
   Total          3085700       1066387           34.56%             0 /  0 /  0

Its report (``5_global_route.rpt``) reads WNS -0.42 ns and TNS -9.26 ns (r37: -0.84 ns and -61.68 ns), at a design area of 2,596,650 um2 (58%), 1,452,251 um2 of cells. The worst setup path runs from ``u_lane_a/u_coal_buf/write_tag[0][12]`` to ``u_lane_a/u_coal_buf/full_of_tag[6]``. The worst hold path, at the fast corner, runs from ``u_compare/deferred_valid`` to ``u_lane_a/u_log_hi/u_macro`` at -0.43 ns: the macro's ``B_CLK`` hangs on a leaf net of 0.27 pF and reads a slew of 0.71 ns there, so its hold time is 0.87 ns. The tree stage had warned of that pin (FLW-0936, 0.240 ns after the median register clock arrival, no closer leaf). The same pin reads 1.00 ns of slew at the slow corner against the macro's limit of 0.60 ns, and lane A's ``A_CLK`` of that macro 0.79 ns; 37 pins exceed their slew limit before the routed repair, the worst at 1.94 ns against 1.20 ns on ``u_commit/place37954/A``. These are for the routed repair and the closing round to mend: the sign-off clock slew limit is 150 ps, and the closing round gives long tree wires a buffer.

Detailed routing
----------------

Detailed routing started at 19:44 UTC, after its pin access, on eight threads. Its passes (counted from 0, as the router counts them):

=====  ===========  ============  ===============================================================
Pass   Minutes      Violations    Largest kinds
=====  ===========  ============  ===============================================================
0      about 45     80,906        \
1      35           44,408        Metal2 shorts 25,152, Metal2 spacing 14,428, Metal3 shorts 3,875
2      31           41,170        Metal2 shorts 23,309, Metal2 spacing 13,335, Metal3 shorts 3,626
3      16           3,416         \
4      6            1,181         \
5      4            745           Metal2 710, Metal3 26, Metal4 8, Metal5 1 (552 spacing, 193 shorts)
6      \            536           \
7      \            371           \
8      7            303           \
9      17           280           \
10     10           256           Metal2 248 (196 spacing and 60 shorts over all layers)
=====  ===========  ============  ===============================================================

r37's passes 0, 1, 2 and 3 left 75,791, 38,766, about 37,000 and 2,475, as read from its log then (its record counts the passes from one and leaves out pass 2), so r38 falls at the same pace so far.

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``) was read by a short script that counts the violations by 300 um square and the nets they name. 296 of the 745 lie in the square from (1,500, 300) to (1,800, 600) um, in lane B's coalescing buffer, and 148 in the square from (900, 300), in lane A's. Of the 1,397 net names in the report, 777 are coalescing-buffer nets and 560 entry clock gate nets, the most named ``clknet_0_u_lane_a/u_coal_buf/write_group[4].write_entry[1].entry_clk_copy8_leaf`` (61) and ``clknet_0_u_lane_b/u_coal_buf/write_group[1].write_entry[0].entry_clk_leaf`` (53). The global-routed database holds no net inside a coalescing buffer with a non-default rule (352 nets elsewhere keep theirs), so the entry gate nets lead the violations with the rules taken off as well.

The same report's violations were also set beside the cells of the global-routed database by a second short OpenROAD script, which names the standard cells whose outline lies within 0.5 um of each violation's box. Of the 745, 251 lie at an ``sg13g2_nand2_1``, 167 at an ``sg13g2_nor2_1``, 141 at an ``sg13g2_a22oi_1``, 130 at an ``sg13g2_nand3_1``, 76 at an ``sg13g2_buf_1`` and 16 at an ``sg13g2_buf_16``; no scan flop is among the fifteen most named. So the tail lies in the coalescing buffers' small logic cells, whose Metal1 pins are reached on Metal2, where entry clock gate nets cross them, not at the gate buffers or the entry registers. This is a reading of the reports, not a tried fix: the next change to judge is to keep the entry gate nets off Metal2 between their pins, or to spread that logic, and to judge it by the detailed route of both coalescing buffers.

After pass 10 (``5_route_drc.rpt-10.rpt``, the same counting script), 132 of the 256 lie in lane B's square from (1,500, 300) um and 72 in lane A's from (900, 300) um, and 205 of the 491 net names are entry clock gate nets and 268 other coalescing-buffer nets. The run was still in pass 11 at 22:55 UTC, and the machine's stop ends it there: the final stage, the routed repair, the closing round, the views, the ECO and both sign-off runs did not run on this layout.

