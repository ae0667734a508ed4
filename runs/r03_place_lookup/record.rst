r03: placement after the RTL fixes, stopped during setup repair
===============================================================

The same flow as r02 on commit 42ef7ba, 8 threads. The RTL differed from r02 only in the fixes of commit 11ea527 (retry count, both-logs injection, removed ports). Setup repair after global placement stayed for about 15 minutes at a worst slack of -1.23 ns and a TNS of about -210 ns over 1,019 endpoints, so the run was stopped there.

An STA run of our own on the global placement (slow corner, placement parasitics, ideal clocks) showed the cause before repair:

.. code-block:: text

   Startpoint: u_lane_b/stores_applied[0]$_DFFE_PN0P_ (clk)
   Endpoint:   u_lane_a/u_coal_buf/lookup_address[0][49]$_DFF_P_ (clk)
      0.44  u_lane_b/stores_applied[0] Q
      2.03  u_lane_b/_6352_/Y   load request of lane B (lookup due)
      4.74  u_tcm/_3138_/Y      bank arbiter, 0.18 pF of wire
      8.07  u_tcm/_3333_/Y      grant to lane A, 0.22 pF of wire
     10.26  u_lane_a/place32758 slot shift
     11.06  lookup_address[0][49] D
   slack -4.10 (before repair)

Lane B's request crosses the die to the arbiter in the TCM column and comes back as lane A's grant. Lane A then used the grant to shift its load slots and chose the next lookup address from the shifted slots, which fans out to five copies of the address beside the buffer groups. r02 met the same path only because its placement happened to put the logic closer.

The address of the next load to look up does not depend on the grant: a load that has not looked up is never granted, so the next one to look up is the first slot that has not, or the load at the port. Commit d0af41f takes the select from the slots before the shift. The bench passed all twelve runs with it. Run r04 repeats the flow on it.
