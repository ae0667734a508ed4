r26: make signoff at the release commit, both revisions in one run
==================================================================

``make signoff NUM_CORES=8`` ran on a fresh clone of commit 0ab707a with no ``build/`` at the start, from 17:55 to 23:27 (UTC, 26 December 2026), 332 minutes in all. The clone stood beside the specification's lock, so both sign-off runs compared it. No file changed in the clone during the run, and ``git status`` was clean at its end: ``make eco-counts`` wrote the same ``[frozen] except`` list into ``signoff/lsc_revb.toml``, and both sign-off runs wrote the same rows into ``runs/signoff.csv`` as the committed ones. Run r23's clone had moved from commit 6f1f38c to f70bab4 while it ran, and its recipe, read at 6f1f38c, lacked ``make revb-sdc``. This run read one commit from start to end. Since f70bab4 the files that ``make signoff`` reads changed in three places: ``make eco-counts`` also draws the ECO map (``scripts/eco_counts.py --map``), ``make signoff`` records revision B's figures as well, and two pending rows carry r23's figures.

The layouts are bit for bit those of run r23. The MD5 sums of the routed base database (``5_route.odb``), the repaired base netlist and DEF (``base_repair/6_final.v``, ``6_final.def``) and revision B's netlist and DEF (``base_revb/6_final.v``, ``6_final.def``) equal r23's, and so do ``final.png``, ``density_map.png`` and ``eco_changes.png`` in this folder. Every figure below is therefore also r23's, and the diagnosis of the repair and the ECO stands in ``runs/r23_signoff/record.rst`` and in the ECO record (Revision B: hold and transition ECO).

Flow
----

Synthesis and floorplan took 1 minute, placement 13, clock tree 21, global route 6, detailed route 56, final report 4, the routed repair 62, views and own checks 10, the base sign-off 38, the ECO 65, revision B's views and own checks 10, and revision B's sign-off 49. The repair read what r23's did:

.. code-block:: text

   globalroute__timing__setup__ws -0.615003
   extraction of the final layout   worst slack max -0.306   min +0.016
   round 1 == after repair          worst slack max -0.064   min -0.006
   round 2 == after repair          worst slack max +0.086   min +0.020

Base revision
-------------

``signoff run signoff/lsc.toml --record -j 8``: **SIGNOFF PASS lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record**, with the lock compared (``PASS lock 2 of 2``). DRC took 2,399 s with 0 violations.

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

Clock skew 0.522 ns, clock slew 77.5 ps, port skew 0.209 ns, IR drop 0.11% (1.37 mV) at 111.2 mW, utilization 57.26%, cell area 1,400,407 um2 (84,267 placed cells), die 4,538,562 um2, wire 6,093,825 um.

The own checks passed with their self-tests: ``check-clock`` (worst tree pin 0.450 ns, ``clk`` skew 0.513 ns slow), ``check-tm2``, ``check-final`` (57.26%, 1,193 hold buffers, 1.39%, 316 ports on their edges), ``scan-sim`` (eight chains) and ``xsim``. ``revb-figures`` read 73 nets over 0.8 ns, 2 func endpoints under 20 ps of fast-corner hold slack and a densest 50 um bin of 98.7% (255 of 1,449 bins over 70%). It reports figures and does not fail, and the unmet density headroom stands in ``signoff/pending`` as revb-density.

Revision B
----------

``make eco`` (21:23 to 22:28) gave the same ECO as r23's:

.. code-block:: text

   Added 239, resized 293, moved 154 (of them resized 154), removed 0
   PASS 532 cells added or resized, 0.63% of 84281, limit 8%
   154 names written under [frozen] except in signoff/lsc_revb.toml
   FIGURE eco_hold_func_fast_ns -0.0073 before, 0.0329 after (60 ps of hold uncertainty)
   FIGURE eco_nets_over_slew_func_slow 207 before, 0 after   eco_worst_slew_func_slow_ns 0.7964
   PASS revision B targets met in every mode at both corners

Revision B's own checks all passed: ``revb-sdc`` and its self-test, ``eco-counts`` and its self-test, ``eco-figures``, ``check-clock``, ``check-tm2``, ``check-final`` (57.41%, 1,201 hold buffers, 1.39%) and ``scan-sim`` on revision B's netlist.

``signoff run signoff/lsc_revb.toml --record -j 8`` inside the run (22:38 to 23:27): **SIGNOFF OPEN lsc_revb: 30 passed; open: faults; not applicable: rebuilt, levels, record**, with the lock compared and DRC 0 (2,461 s). Frozen passed (10 of 10 items, the 154 moved cells excepted), and so did slack and electrical with revision B's 60 ps and 0.8 ns.

.. code-block:: text

   OPEN  faults       0 of 2 items passed, 528 s
         fail revb_hold_uncertainty_40ps: no item of sdc went from pass to fail [open: tool: ...]
         fail revb_max_transition_1p2ns: no item of sdc went from pass to fail [open: tool: ...]
   SIGNOFF OPEN lsc_revb (not signed off): 30 passed; open: faults; not applicable: rebuilt, levels, record

============================  ==============================  ==============================
Sign-off figure               base revision                   revision B
============================  ==============================  ==============================
setup, func, slow/typ/fast    +0.086 / +1.905 / +2.410 ns     +0.115 / +1.902 / +2.406 ns
setup, shift, slow/typ/fast   +1.932 / +4.191 / +5.447 ns     +2.096 / +4.312 / +5.515 ns
hold, func, slow/typ/fast     +0.210 / +0.127 / +0.013 ns     +0.191 / +0.109 / +0.036 ns
hold, shift, slow/typ/fast    +0.210 / +0.127 / +0.069 ns     +0.191 / +0.108 / +0.041 ns
hold uncertainty              40 ps                           60 ps
transition limit              1.2 ns                          0.8 ns
utilization, hold buffers     57.26%, 1,193 (1.39%)           57.41%, 1,201 (1.39%)
verdict                       SIGNOFF PASS                    SIGNOFF OPEN, open: faults
============================  ==============================  ==============================

The faults check is open under the ``tool:`` row ``lsc_revb:faults``, and ``make revb-sdc`` stands in for it. ``make signoff`` ended with exit status 0: every miss of both revisions stands in ``signoff/pending``.

Release runs
------------

Both ``--release`` runs were made in the same clone at commit 0ab707a, on this run's build, each with an ``--out`` folder of its own (``runs/release_1.0/record.rst``):

- ``signoff run signoff/lsc.toml --release -j 4``, started when the base sign-off ended and run beside the ECO (25 minutes): **SIGNOFF PASS lsc: 30 passed**, lock and record included.
- ``signoff run signoff/lsc_revb.toml --release -j 4``, started when revision B's sign-off started and run beside it (36 minutes): **SIGNOFF FAIL lsc_revb: 31 passed; failed: faults**, record included. The faults check is the ``tool:`` row above, which ``--release`` does not accept.

