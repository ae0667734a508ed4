r14: wire capacitance per corner, trial to global route
=======================================================

A trial of ``flow/layer_rc.tcl`` on a fresh clone of the r13 flow (commit bf12f12 with the new file and its ``LAYER_PARASITICS_FILE`` line in ``flow/config.mk``, landed afterwards as commit f288d20), run with ``make synth floorplan place cts`` and then the stock flow's ``5_1_grt.odb`` target, at 6 threads. It stops at global route; nothing of it was routed in detail or signed off.

Reason: in run r13 the flow's final report read setup -0.16 ns and TNS -2.35 ns where sign-off read -0.654 ns and -58.4 ns on the same layout. Sign-off's corners check notes that the kit's extraction rules are nominal and that its slow and fast corners take wires at 1.12 and 0.88 times their capacitance, while the platform's values that the flow estimates with are nominal at every corner. ``flow/layer_rc.tcl`` reads the platform's values and sets them for each corner with the capacitance scaled the same way. On r13's clock-tree database, with placement estimates, it moved the worst setup slack from -0.08 to -0.41 ns. On a copy of the platform's file with one unknown command it stops with FLW-0961.

Results, from the flow's logs and reports (a different thread count from r13, so the placements differ):

.. code-block:: text

   placement, after repair        worst slack max -0.01, tns max -0.01
   clock-tree hook, setup repair  -0.217 ns, 209 violations; after the second repair -0.205 ns, 128 violations (u_regs/count[43])
   buffer strings taken out       25, then 7
   hold repair                    1,223 hold buffers (r13: 1,035)
   global route report            worst slack max -0.63, tns max -55.86 (r13: -0.65, -63.76 on nominal wires)
   congestion                     Metal2 38.93%, Metal3 47.70%, Metal4 15.48%, Metal5 17.28%, no overflow

Stage times: global placement 8.6 minutes, resize 1.7, detailed placement 1.6, clock tree 19.4, global route 6.7.

The worst path at global route runs from lane A's log read capture into ``u_regs/count`` (-0.63 ns), as in r13's global route report. Whether the scaled estimates close the gap to sign-off can only be told from a routed and signed-off run, which was not made.
