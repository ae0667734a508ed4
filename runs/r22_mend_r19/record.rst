r22: mending rounds on run r19's repaired layout, by hand
=========================================================

After r19's sign-off, ``flow/route_repair.tcl`` was changed so that its second (mending) round also repairs setup and hold where they fail, with no margin, and holds macro pins to their own limits. Two such rounds were run by hand (``LSC_REPAIR_DESIGN_ONLY=1``, 5 threads) outside the flow's folders, each from the routed and extracted result of the one before, starting from r19's round 2. Neither result went through the final report, the GDS or sign-off. Figures are the script's own extraction after each round, which read exactly what sign-off read on r19's layout.

.. code-block:: text

   round 3  [INFO FLW-0944] clknet_leaf_220_clk_regs: 5 of 9 loads moved to clkbuf_leaf_220_clk_regs_copy.
            [INFO FLW-0944] clknet_leaf_248_clk_regs: 5 of 10 loads moved to clkbuf_leaf_248_clk_regs_copy.
            [INFO FLW-0948] 2 nets over their slew or capacitance limit.
            [WARNING STA-0363] pin 'u_tcm/bank_capture\\[4\\]\\[9\\]$_DFF_P_/D' not found.
            [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
            [INFO RSZ-0094] Found 1 endpoints with setup violations.   [INFO RSZ-0032] Inserted 1 hold buffers.
            [INFO FLW-0940] Rerouting 727 nets after repair.
            == after repair   worst slack max -0.043   min +0.006   2 TCM outputs over 64 fF
   round 4  (commit 6ea08fa: macro output loads found through the timer)
            [INFO FLW-0947] Inserted 3 buffers at macro outputs over 64.0 fF.
            [INFO FLW-0940] Rerouting 32 nets after repair.
            == after repair   worst slack max -0.005   min +0.006   no slew or capacitance violation

Round 3 showed why the TCM outputs had stayed over 64 fF through r19: the database's names of the capture registers carry escaped brackets, ``get_pins`` found none of them, and ``insert_buffer`` left every output buffer out with a warning only, while the script counted it as inserted. With the loads found through the timer, round 4 buffered the outputs and rerouted 32 nets. Hold is met and no pin is over its slew or capacitance limit. One setup endpoint (``u_lane_a/u_coal_buf/class_has[8]``) stays 5 ps short, because the repair mends it with a pin swap that its estimate passes and the routed wire does not. Both clock leaves that round 3 split had an antenna diode as their ninth or tenth load.
