r23: make signoff from an empty build, SIGNOFF PASS on the base revision
========================================================================

``make signoff NUM_CORES=8`` ran on a fresh clone of commit 6f1f38c with no ``build/`` at the start, from 11:02 (UTC, 26 December 2026). The clone was fast-forwarded while the run went on: to commit 876b434 during the second repair round, which brought the ECO's mending round, the moved cells under ``[frozen] except`` and ``make revb-sdc`` (nothing that the base stages, the views or the base sign-off read), and to commit a84a4a1 while the own checks ran, which took the rows ``lsc:slack`` and ``lsc:electrical`` out of ``signoff/pending`` after the second round's own extraction read both met. The make recipe of ``signoff`` is read at the start, so revision B's own checks in this run are those of commit 6f1f38c, without ``make revb-sdc``.

Against run r19 the routed repair changed: its mending round keeps 0.1 ns of setup and 20 ps of hold margin, sizes and buffers without pin swaps, and no longer counts antenna diodes as clock-buffer loads (6f1f38c), and its macro output buffers find their loads through the timer (6ea08fa).

Flow
----

Synthesis and floorplan took 1 minute, placement 15, clock tree 25, global route 7, detailed route 56, final report 4, the routed repair 61 (extraction 1, round 1 34, round 2 23, report and GDS 4), views and own checks 8, and sign-off 38. Up to global route the flow read exactly what it read in r19 (``globalroute__timing__setup__ws`` -0.615 ns, TNS -21.35 ns, hold -0.379 ns, overflow 0).

.. code-block:: text

   extraction of the final layout   worst slack max -0.306   min +0.016   tns max -7.228
   round 1  [INFO FLW-0944] clknet_0_reg_clk: 8 of 16 loads moved to clkbuf_0_reg_clk_copy.
            [INFO RSZ-0034] Found 101 slew violations.   [INFO RSZ-0036] Found 30 capacitance violations.
            [INFO FLW-0945] Inserted 52 buffers at macro inputs over 0.34 ns.
            [INFO FLW-0947] Inserted 29 buffers at macro outputs over 51.2 fF.
            [INFO RSZ-0094] Found 339 endpoints with setup violations.
            [INFO FLW-0940] Rerouting 4591 nets after repair.   antennas: 52 nets, then 3, then 0
            == after repair   worst slack max -0.064   min -0.006
   round 2  [INFO FLW-0948] 2 nets over their slew or capacitance limit.
            [INFO FLW-0945] Inserted 4 buffers at macro inputs over 0.38 ns.
            [INFO FLW-0947] Inserted 1 buffers at macro outputs over 64.0 fF.
            [INFO RSZ-0094] Found 3 endpoints with setup violations.   Resized 2 instances: 2 up
            [INFO RSZ-0032] Inserted 3 hold buffers.
            [INFO FLW-0940] Rerouting 1050 nets after repair.   antennas: 3 nets, then 0
            == after repair   worst slack max +0.086   min +0.020   no slew or capacitance violation

In r19 the macro output buffers of both rounds had been left out with a warning (escaped register names), so round 1 here rerouted 139 nets more. Round 2 split no clock leaf (no FLW-0944 line), where r19's had split one whose ninth load was an antenna diode.

Sign-off
--------

``signoff run signoff/lsc.toml --record -j 8``: **SIGNOFF PASS lsc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record** (lock is not applicable in the clone, which has no specification lock beside it). DRC took 2,425 s with 0 violations.

=====================  ==================  ==================  ==================
Setup WNS (TNS)        slow                typical             fast
=====================  ==================  ==================  ==================
func                   +0.0864 (0)         +1.905 (0)          +2.410 (0)
shift                  +1.932 (0)          +4.191 (0)          +5.447 (0)
=====================  ==================  ==================  ==================

=====================  ==================  ==================  ==================
Hold WNS (TNS)         slow                typical             fast
=====================  ==================  ==================  ==================
func                   +0.210 (0)          +0.127 (0)          +0.0127 (0)
shift                  +0.210 (0)          +0.127 (0)          +0.0686 (0)
=====================  ==================  ==================  ==================

Worst setup endpoints (func, slow): ``u_regs/count[33]`` +0.0864, ``u_lane_a/u_coal_buf/class_has[8]`` +0.0902, ``u_lane_a/log_hi_capture[7]`` +0.0940, ``u_regs/count[40]`` +0.1018, ``u_regs/count[34]`` +0.1034 ns; the next group, ``path`` (register port, set_max_delay), starts at +1.93 ns. Worst hold endpoints (func, fast): lane A's frame macro (``u_lane_a/u_frame/u_macro``) +0.0127, +0.0259 and +0.0372, lane A's high log macro +0.0271, lane B's frame macro +0.0504 ns; ``reg_clk`` starts at +0.093 ns.

Other figures: clock skew 0.522 ns and latency 2.296 ns (sign-off's), clock slew 77.5 ps at the typical corner, port skew 0.209 ns, no slew, capacitance or fanout pin over its limit, IR drop 0.11% (1.37 mV) at 111.2 mW, utilization 57.26%, cell area 1,400,407 um2 (84,267 placed cells), macros 1,144,399 um2, die 2,686.08 x 1,689.66 um (4,538,562 um2 against at most 4,618,000), wire 6,093,825 um.

Own checks
----------

All passed with their self-tests: ``check-clock`` (0 tree pins over 0.8 ns, worst 0.450 ns slow and 0.405 ns fast at ``clkbuf_leaf_655_clk_regs/A``; ``clk`` insertion 2.217 to 2.730 ns, skew 0.513 ns slow, 1.027 to 1.412 ns, 0.385 ns fast; ``reg_clk`` 0.349 to 0.374 ns, 0.025 ns), ``check-tm2``, ``check-final`` (utilization 57.26%, 1,193 hold buffers, 1.39% of cell area, 316 signal ports on their edges), ``scan-sim`` (all eight chains), ``xsim`` (four-state). ``revb-figures``: 73 nets over 0.8 ns at the slow corner, 2 func endpoints under 20 ps of fast-corner hold slack (worst +0.007 ns at ``u_lane_a/u_frame/u_macro/A_ADDR[3]``), none in shift; densest 50 um bin 98.7%, 255 of 1,449 bins over 70% (194 of them in the two coalescing buffers; ``density_map.png``).

``final.png``: the final layout, macros in blue, standard cells in grey, Metal5 and TopMetal1 straps.

Revision B
----------

``make eco`` followed inside the same ``make signoff`` (14:38 to 15:50, 8 threads), then ``make views-revb`` and revision B's own checks, all of which passed: ``eco-counts`` (532 cells added or resized, 0.63% of 84,281; 154 moved, all of them resized) with its self-test, ``eco-figures`` ("PASS revision B targets met in every mode at both corners": setup +0.115 ns slow, hold with 60 ps +0.033 ns fast, no net over 0.8 ns, worst 0.796 ns), ``check-clock`` (worst tree pin 0.432 ns), ``check-tm2``, ``check-final`` (57.41%, 1,201 hold buffers, 1.39%) and ``scan-sim``. The ECO's steps and figures are in the ECO record (Revision B: hold and transition ECO, section "On run r23's layout, inside make signoff"), and ``eco_changes.png`` shows where its cells fell (macros grey, added cells red, resized cells blue; drawn by ``scripts/eco_counts.py --map``).

Revision B's sign-off inside the run read ``signoff/pending`` at its start, while it still held the rows ``lsc_revb:slack`` and ``eco-figures`` of the r21 trial (they were taken out at commit f70bab4 two minutes later). Its slack check failed on that row alone ("nothing fails under the pending row lsc_revb:slack: remove the row", 39 of 40 items passed), electrical and frozen passed, and the run was stopped during its DRC, so ``make signoff`` ended with exit status 2 after 296.9 minutes. Revision B's sign-off of record was then run at commit 180cec8 on the same layout (``runs/release_1.0/record.rst``).

``make revb-sdc`` and ``make revb-sdc-selftest`` were not in this run's recipe (read at 6f1f38c); both were run by hand at 180cec8 and passed.
