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
