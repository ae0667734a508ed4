r11: repair on global routes in the clock-tree stage, two stops
================================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 7999575, the first flow with slew, capacitance and setup repaired on a global route inside the clock-tree hook, the far-register move and the 3 um macro keep-out. It was meant as the release run, and it stopped in the clock-tree stage. Synthesis, floorplan and placement completed (placement repair ended at +0.01 ns, against -0.042 ns in r09).

Before it, the repair had been tried on the clock tree of r09 in a session of its own (``make run`` on ``4_cts.odb``). There it took the global-route estimate of setup from -1.605 to -0.179 ns, and once the changed nets were routed again to -0.671 ns, which is why setup is repaired twice. The same trial found 1,249 hold misses at -0.594 ns on the global-route estimate, where the sign-off run of r09 had found 32, so hold stays on placement parasitics.

First stop
----------

The hook routed the block once to balance the macro clock pins, moved four of them, and then routed the whole block a second time for the repair:

.. code-block:: text

   [INFO FLW-0938] Moved 5 macro clock pins.
   [WARNING EST-0026] Missing route to pin u_lane_a/rec_ready$_DFF_PN0_/SCD in net net10913.
   [WARNING EST-0026] message limit (1000) reached. This message will no longer print.
   repair_design -verbose -match_cell_footprint
   [ERROR EST-0104] inconsistent parasitics state

One global route now serves both, and the moved pins' nets are routed again incrementally (commit bcf2d5a).

Second stop
-----------

The clock-tree stage was run again in the same clone with that hook, and stopped at the same command without the missing routes:

.. code-block:: text

   [INFO FLW-0938] Moved 4 macro clock pins.
   repair_design -verbose -match_cell_footprint
   [ERROR EST-0104] inconsistent parasitics state

A short script on the r09 tree reproduced it: an estimate, one clock pin reconnected, and ``repair_design`` stops on EST-0104; with a placement estimate between the reconnection and the repair it runs. A pin moved after an estimate marks its net stale, and the global-route estimate does not clear the mark. The hook now makes a placement estimate after the moves and before the global-route estimate (commit 6c22cec). With it the clock-tree stage ran through in the same clone:

.. code-block:: text

   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 174 buffers in 179 nets.
   [INFO RSZ-0094] Found 2077 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0094] Found 250 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 779 hold buffers.

That stage was not taken further in this clone, because run r12 repeated it from an empty build folder.
