r35: tree stage, route and routed repair of r34's placement
============================================================

Run r35 is ``CTS_SNAPSHOTS=1 make signoff-flow NUM_CORES=8`` in a clone of commit fbd850f, started on 29 December 2026 from a copy of run r34's ``build/``. Synthesis, floorplan and placement were kept by their stamps, so the placed database is r34's (+0.10 ns after detailed placement). The tree stage ran with fbd850f's hook, which writes a database and a congestion report after each of its global routes and keeps strings of rebuffer cells that stand 50 um or more apart. The tree stage took about 2 hours, global and detailed routing 71 minutes, the routed repair about an hour and the closing round 38 minutes.

Tree stage
----------

The hook's repair on global routes behaved exactly as in r34. No string of rebuffer cells was 50 um apart, so the new rule kept none and 22 buffers were taken out, as in r34:

.. code-block:: text

   0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -2.946 | -187.7 | -713.5 | 2112 | u_regs/count_event_stage\[2\]$_DFF_PN0_/D
   final |  1 | 1242 | 277 | 0 | 256 | +0.4% | -1.078 |  -22.8 |  -27.8 |  180 | u_regs/count_event_stage\[2\]$_DFF_PN0_/D
   [INFO FLW-0950] Taking out 22 buffers in strings of three or more.
   [WARNING GRT-0115] Global routing finished with congestion.
   0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -3.141 |  -89.9 | -539.1 |  836 | u_lane_b/slot_address\[14\]$_DFFE_PP_/D
   final |  0 |  166 |  61 | 0 |  42 | +0.1% | -2.860 |  -84.2 | -372.5 |  703 | u_lane_b/slot_address\[14\]$_DFFE_PP_/D
   Took 4295 seconds: repair_timing ... -setup -setup_margin 0.2 -verbose

The jump from -1.078 to -3.141 ns comes from the estimate, not from the layout. The database saved after the first repair (``4_1_setup1.odb``) was routed again in a session of its own, with a full global route and the flow's layer settings. It read -0.94 ns and TNS -54.75 ns, where the hook's incremental route of the same database read -3.141 ns. So the second repair spent 72 minutes on nets whose incremental routes detour around congestion that a full route does not have. On the full route the path to ``u_lane_b/slot_address[14]`` reads -0.38 ns. It runs from a copy of the commit queue's head pointer (``u_commit/_8185_``) through the bank arbiter in the TCM column to lane B's load slots, and its launching flop is clocked 0.25 to 0.28 ns after the capturing one.

The full route after the tree had overflow 1 in two gcells only, at x = 1,102 to 1,109 um and y = 1,490 to 1,534 um. That is the west mouth of the channel between TCM banks 0 and 1. The nets there are lane A's frame and log read data, TCM read data and compare nets. The placer put the compare in the east corridor (median x = 1,920 um), so lane A's reads for the compare cross the TCM column through that channel.

In a trial, ``remove_buffers`` after a full global route in the same session stopped on signal 11 in the global router's net removal (``grt::GlobalRouter::removeNet``). So the hook cannot simply replace its incremental routes with full ones.

Route and final
---------------

The route stage's global route had no overflow. Detailed routing ended with no DRC violation and no antenna violation.

.. code-block:: text

   Metal2          616949        291786           47.29%             0 /  0 /  0
   Metal3          786176        451815           57.47%             0 /  0 /  0
   Total          2802898       1046262           37.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9393019 um

========================  ==========  ============  ====================
Figure                    tree stage  global route  final, flow's RC
========================  ==========  ============  ====================
setup worst slack (ns)    -0.75       -1.62         -1.258
setup TNS (ns)            -31.65      -110.99       -35.60
hold worst slack (ns)     -1.54       -0.50         -0.333 (7 endpoints)
standard-cell area (um2)  1,338,880   1,371,210     1,374,600
utilization               55.9%       56.6%         56.7%
========================  ==========  ============  ====================

The tree stage's figures are on placement parasitics, after the hook's repairs. The final report also lists 123 pins over the 1.2 ns transition limit, the worst at 1.96 ns (``u_commit/_7710_/A2``).

Routed repair
-------------

``make repair`` extracts the final layout and runs two rounds of ``flow/route_repair.tcl``, each on the extraction of the layout before it. The figures are the flow's extraction at the start of each round and after the second:

================================  ========  ========  ========
Figure                            final     round 1   round 2
================================  ========  ========  ========
setup worst slack (ns)            -1.748    -0.550    -0.947
setup TNS (ns)                    -83.27    -2.009    -17.645
hold worst slack (ns)             -0.242    +0.019    +0.024
================================  ========  ========  ========

The first round repaired 404 setup endpoints, worst ``u_regs/count_event_stage[2]``, and its routed result read -0.550 ns. The second round mends slew and capacitance and repairs setup only near the limit. Its own estimate ended at -0.177 ns (worst ``u_lane_a/second[2]``), but once routed and extracted the layout read -0.947 ns, worse than after the first round. Run r16 saw the same kind of loss in a second round.

Closing round
-------------

``make close`` (``flow/route_close.tcl``) ran on the repaired layout and took 38 minutes. Its own extraction after the round reads:

.. code-block:: text

   == after closing
   worst slack max -0.062
   worst slack min 0.031
   tns max -0.262

The flow's final report of the closed layout (``6_report``) reads setup +0.172 ns with TNS 0, hold -0.053 ns at 2 endpoints (TNS -0.074 ns), no pin over the transition limit, 1,384,650 um2 of standard cells and 56.9% utilization. The two extractions differ by 0.23 ns in setup, so the closed layout is near its limits but not shown to meet them. Sign-off was not run on it.


``final.png`` is the final layout before the routed repair.

Next
----

- Find which nets change between two global routes of nearly the same layout. A trial on the tree stage's database (``4_cts.odb``), in a session of its own, repaired slew, capacitance and setup on a full global route. Its estimate went from -0.94 ns (TNS -98.34 ns) to -0.49 ns (TNS -23.90 ns), but a fresh full route of the result, after detailed placement, read -1.17 ns (TNS -111.78 ns). Moving the repair from the tree hook's incremental routes to a full route therefore does not hold by itself.
- Shorten the cross-die paths that stay: the commit queue's head pointer and interval count to both lanes' load slots and to the top banks' data, ``u_regs/canon_len_stored`` to both lanes' record and frame registers, and the lanes' log captures to the register file's event stage.
- Keep the compare out of the east corridor, or give lane A's reads another way across the TCM column.

Not run: sign-off, the hand-off views and the ECO.
