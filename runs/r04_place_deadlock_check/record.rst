r04: placement after the lookup fix, stopped after the clock tree
=================================================================

The flow on commit d0af41f, 8 threads. The lookup path of r03 was gone, but placement ended at -0.67 ns at the slow corner (3_place_setup.rpt), beyond the 5% bound of -0.376 ns:

.. code-block:: text

   u_lane_a/u_coal_buf/full_of_open$_DFF_PN0_/D   6.86   7.53   -0.67 (VIOLATED)
   u_lane_b/u_coal_buf/full_of_open$_DFF_PN0_/D   6.93   7.04   -0.11 (VIOLATED)
   u_regs/count[33]$_DFFE_PN0P_/D                 6.92   6.88    0.04 (MET)

The path starts at the buffer match registers, runs through the 40-entry tag compare and hit reduction, into the lane's record hold, which decides whether a marker takes effect, and from there through the next open tag into a second 40-entry tag compare that feeds the deadlock check (every entry of the open interval). Two entry-wide compares in one cycle do not fit.

The deadlock check only needs the next open tag as a select. Commit c94d085 reduces the entries once for each of the four tag values and lets the next open tag choose among the four results at the end. The bench passed all twelve runs with it, and run r05 repeats placement. The clock tree of r04 ended with 463 endpoints still failing setup, and the run was stopped there because its RTL was already superseded.
