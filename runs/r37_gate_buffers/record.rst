r37: entry clock gate buffers sized at placement, new layout of the mended RTL
===============================================================================

Run r37 is the new layout of the RTL of commit 76a4aa1, which mends the port defects of design review R23 to R38, with the flow changes of commit 2f2f346. It is ``make signoff NUM_CORES=8`` in a clone of 76a4aa1 on an empty ``build/``.

Cause and fix
-------------

Runs r35 and r36 (``runs/r35_tree_route/record.rst``, ``runs/r36_close_signoff/record.rst``) left register clock pins behind the split entry clock gates over sign-off's 150 ps at the typical corner, up to 403 ps on r35's routed layout. ``flow/gate_split.tcl`` forms the groups of eight registers on the first global placement, and gives each gate copy one ``sg13g2_buf_4``. An entry's registers sit with their bits across the buffer, so the final placement spreads a group over up to 1,200 um. Closing rounds that resized those buffers after routing moved the clocks of paths that the round before had repaired, and three rounds did not converge (r36).

The fix sizes the buffers where the groups are final, on the last global placement, before any timing repair has been judged on them:

- ``flow/gate_buffers.tcl``, sourced by ``flow/place_repair.tcl`` after the placement's resizing, propagates the clocks, gives each gate's clock pin an assigned transition of 0.2 ns, and takes for each gate buffer the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose estimated slow-corner slew at each of its registers is 0.18 ns or less;
- a group that ``sg13g2_buf_16`` cannot meet is halved along its longer side, and the far half gets a new gate copy and ``sg13g2_buf_16`` at its centre; the estimate is read again and the step repeated;
- the estimate's annotations are removed and the clocks set ideal again before the placement's setup repair, and the script reports its figures in message FLW-0961.

On r35's placement the estimate behind ``sg13g2_buf_4`` read 0.687 ns at the slow corner where the routed layout read 403 ps at the typical one, so the target of 0.18 ns stands for about 105 ps there.

The same commit keeps the closing rounds of ``flow/route_close.tcl`` from giving a later clock to a register behind an input port or ahead of an output port, which broke sign-off's port skew in r36 (0.521 ns at ``u_lane_a/record[16]``).

Trial on r35's placement
------------------------

Before the whole run, the flow of 2f2f346 ran from r35's build with its placement kept up to the detailed placement of the global placement's result, so that the new step ran on r35's placement, and then through the tree stage (NUM_CORES=4). FLW-0961 reported 387 ``sg13g2_buf_4``, 240 ``sg13g2_buf_8`` and 41 ``sg13g2_buf_16``, 28 groups halved, and a worst estimate of 0.180 ns. The placed database read a worst setup slack of -0.07 ns. The tree stage's hook took 3,034 s, and its report (``4_cts_final.rpt``) read WNS -0.75 ns and TNS -16.90 ns, where r35's read -0.75 ns and -31.65 ns.

The register clock pins of both tree-stage databases (``4_cts.odb``) were read with placement parasitics at the slow corner, by a short OpenROAD script run beside the trial:

==========================  ==========  ==========  =========  ===========  ===========  =========
Tree-stage database         clock pins  median      99th pct.  worst        over 0.25    setup WNS
==========================  ==========  ==========  =========  ===========  ===========  =========
r35 (``sg13g2_buf_4``)      9,947       0.053 ns    0.367 ns   0.686 ns     466          -0.12 ns
trial (sized, split)        9,947       0.050 ns    0.169 ns   0.185 ns     0            -0.22 ns
==========================  ==========  ==========  =========  ===========  ===========  =========

The worst hold slack of that estimate read +0.09 ns on r35's database and +0.03 ns on the trial's. These are estimates on placement parasitics, not sign-off figures. The trial's build folder, the script and its picture were on a machine that has since been replaced, and were not kept; the figures above are those read then.

First attempt
-------------

A first ``make signoff NUM_CORES=8`` at 76a4aa1 passed synthesis, floorplan, placement and the tree stage and was stopped in global routing when its machine was shut down. Its FLW-0961 line reported 360 ``sg13g2_buf_4``, 248 ``sg13g2_buf_8`` and 65 ``sg13g2_buf_16``, 33 groups halved, a worst estimate of 0.239 ns, and its placed database a worst setup slack of 0.00 ns with TNS 0. Nothing of that run was kept, so the run below starts again on an empty ``build/``.

The run
-------

The run started on 30 December 2026 at 20:47 UTC on eight threads. Its figures follow stage by stage below and in ``runs/README.rst``.

Synthesis, floorplan and placement took about an hour. The placement's FLW-0961 line repeats the first attempt's exactly (360, 248 and 65 buffers, 33 groups halved, 0.239 ns), and the placed database again reads a worst setup slack of 0.00 ns with TNS 0, at 2,448,185 um2 of cells and macros (55%).

The tree stage took about 95 minutes, of which 50 in the hook's first setup repair and 25 in its second. Its report (``4_cts_final.rpt``) reads WNS -0.66 ns and TNS -13.71 ns, against r35's -0.75 ns and -31.65 ns, at 2,547,538 um2 (57%). The hook's own incremental route still read -0.977 ns with its margin of 0.2 ns after both repairs, the worst at ``u_regs/count_event_stage[1]``.

Global routing took 5 minutes with no overflow (Metal2 50.1%, Metal3 60.7%, Metal4 22.6%, Metal5 21.8% of the resources). Its report (``5_global_route.rpt``) reads WNS -0.84 ns and TNS -61.68 ns, against r35's -1.62 ns and -110.99 ns, and a worst hold slack of -0.21 ns before any hold repair on routes, at 2,584,073 um2 (58%). The worst setup path runs from ``u_tcm/commit_read_data[3]`` to ``u_regs/count_event_stage[1]`` and ends on a 0.41 pF wire behind ``wire52470`` (``sg13g2_buf_16``) whose slew at the register's D pin reads 1.09 ns, so the library setup time there is 0.60 ns; the second runs from ``scan_en`` to ``u_reg_port/rp_rdata[25]`` (-0.52 ns), and the worst hold path from a coalescing-buffer entry of lane A to ``u_tcm/bank_capture[7][4]`` (-0.21 ns). These are the paths that the routed repair takes on.

Detailed routing started at about 23:30 UTC and did not converge. Counted from 0, as the router counts them, its pass 0 left 75,791 violations and took about 35 minutes, pass 1 38,766, pass 2 about 37,000 and pass 3 2,475; from pass 4 on each pass took 5 to 13 minutes, and passes 13 to 17 stayed at 101 to 106 violations, all on Metal2 (88 spacing and 14 shorts after pass 16). The run was stopped at 03:02 UTC in its 17th pass, so the final stage, the routed repair, the closing round, the views, the ECO and both sign-off runs did not run, and nothing after global routing has figures.

The violations of pass 15 (``5_route_drc.rpt-15.rpt``) all lie in lane B's coalescing buffer, and 79 of the 102 name an entry clock gate's net. The most named are ``clknet_0_u_lane_b/u_coal_buf/write_group[1].write_entry[1].entry_clk_leaf`` (37) and ``u_lane_b/u_coal_buf/write_group[4].write_entry[4].entry_clk_leaf`` (23):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clknet_0_u_lane_b\/u_coal_buf\/write_group\[0\].write_entry\[6\].entry_clk_leaf net:u_lane_b/u_coal_buf/_14847_
   	bbox = (1649.8300, 379.9550) - (1650.1400, 380.6700) on Layer Metal2

In the global-routed database (``5_1_grt.odb``) 649 nets carry a non-default rule of the tree builder, most of them two to a rule (``CTS_NDR_1`` to ``CTS_NDR_315``). Of five entry gate nets of lane B read there, the three whose buffer the sizing step made ``sg13g2_buf_8`` or ``sg13g2_buf_16`` carry such a rule (for example ``write_group[1].write_entry[1]``, ``sg13g2_buf_8``, ``CTS_NDR_280``) and the two left at ``sg13g2_buf_4`` carry none. The reading is that the tree builder now treats the larger gate buffers' nets as tree roots and gives them its double-spacing rule inside the densest block, where the router cannot meet it on Metal2. This was read from the reports and the database and not tried: the next layout should take the tree's non-default rules off the entry gate nets before global routing, and judge the result by a detailed route of lane B's coalescing buffer.

Run r37 is therefore stopped in detailed routing, and neither revision has a sign-off on it.
