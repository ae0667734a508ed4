r24: the mending round with margins, on run r19's first round
=============================================================

Commit 6f1f38c changed the mending (second) round of ``flow/route_repair.tcl``: setup is repaired at endpoints within 0.1 ns of failing and hold within 20 ps, with pin swaps left out, and antenna diodes no longer count as loads of a clock buffer. The round was run once by hand (``LSC_REPAIR_DESIGN_ONLY=1``, 4 threads, about 35 minutes) on the layout and extraction that r19's first round wrote, so that it stands in the place of r19's second round. The result did not go through the final report, the GDS or sign-off. Figures are the script's own extraction, which read exactly what sign-off read on r19's layout (r19: own -0.043 / -0.014 ns, sign-off -0.0435 / -0.0153 ns).

.. code-block:: text

   == before repair   worst slack max -0.043   min +0.045   3 nets over slew or capacitance
   [INFO FLW-0948] 3 nets over their slew or capacitance limit.
   [INFO RSZ-0034] Found 1 slew violations.   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO FLW-0945] Inserted 4 buffers at macro inputs over 0.38 ns.
   [INFO FLW-0947] Inserted 3 buffers at macro outputs over 64.0 fF.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1 buffers.   [INFO RSZ-0051] Resized 3 instances: 3 up
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0940] Rerouting 1403 nets after repair.
   == after repair    worst slack max +0.095   min +0.046   no slew or capacitance violation

No FLW-0944 line: no clock buffer was copied, where r19's second round and r22's round 3 had split two clock leaves whose ninth load was an antenna diode.

====================================  ===================  =====================
Figure (own extraction)               r19, second round    r24, second round
====================================  ===================  =====================
setup, slow                           -0.043 ns            +0.095 ns
hold, fast                            -0.014 ns            +0.046 ns
TCM outputs over 64 fF                2                    0
pins over 1.2 ns                      0                    0
nets rerouted                         2,357                1,403
====================================  ===================  =====================

Worst setup endpoints after the round (slow corner): ``u_regs/count[33]`` +0.09, ``u_regs/count[40]`` +0.11, ``u_lane_a/u_coal_buf/class_has[8]`` +0.11, ``u_regs/count[34]`` +0.11, ``u_regs/inject_arm`` +0.11 ns. The new round is in run r23, the whole ``make signoff``.
