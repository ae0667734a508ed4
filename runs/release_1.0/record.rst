Release 1.0
===========

The release commit is 0ab707a. Run r26 (``runs/r26_signoff/record.rst``) is the whole ``make signoff`` from an empty ``build/`` at that commit: it built the base revision, signed it off, made revision B by ``make eco`` on that database and signed it off. Both ``--release`` runs below were made at the same commit, in r26's clone (beside the specification's lock, so the lock check ran) and on r26's build, each with an ``--out`` folder of its own. The commits after 0ab707a up to 1d6afa9 add run records, the README's figures and the commit engine's equivalence proof (``make formal-commit-equiv``), and change nothing that ``make signoff`` reads. Later commits do change it, starting with revision B's own limits at 94b389e.

Base revision
-------------

``signoff run signoff/lsc.toml --release -j 4 --out build/signoff/lsc_release`` at 0ab707a, started when r26's base sign-off ended (20 minutes):

.. code-block:: text

   PASS lock, design, size, structure, placement, equiv, grid, antenna, electrical, parasitics, slack, corners,
   crossings, exceptions, constrained, clocks, sdc, macros, routing, bench, coverage, power, lvs, gatesim, ir,
   drc, mutants, rtl, goals, record; N/A rebuilt, frozen, levels, faults
   SIGNOFF PASS lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.08638 ns at the slow corner, hold +0.012728 ns at the fast corner, die 4,538,562 um2, cell area 1,400,407 um2, 111.19 mW, 41,395 timed endpoints, 10 exceptions.

Revision B
----------

``signoff run signoff/lsc_revb.toml --release -j 4 --out build/signoff/lsc_revb_release`` at 0ab707a, started when r26's revision B sign-off started (36 minutes):

.. code-block:: text

   FAIL  faults       0 of 2 items passed, 845 s
         fail revb_max_transition_1p2ns: no item of sdc went from pass to fail [open: tool: ...]
         fail revb_hold_uncertainty_40ps: no item of sdc went from pass to fail [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL lsc_revb (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

Every other check passed, lock, frozen (154 moved cells under ``except``), slack, electrical, DRC, LVS, antenna and record among them. Figures: setup +0.114915 ns at the slow corner (typical +1.902, fast +2.406; shift +2.096, +4.312, +5.515), hold with 60 ps +0.036088 ns at the fast corner (slow +0.191, typical +0.109; shift fast +0.041), clock skew 0.505 ns, clock slew 76.3 ps, port skew 0.215 ns, IR drop 0.11% (1.35 mV) at 111.3 mW, cell area 1,406,960 um2, 84,506 placed cells.

Revision B is therefore not signed off. Its one failed check is the faults check, which sign-off cannot pass for this configuration (the pending row ``lsc_revb:faults``, whose reason starts with ``tool:``): the locked clock entries bind before revision B's, and the locked ``timing.max_slew_ns`` cannot be set again, so neither fault's copy fails the sdc check. ``make revb-sdc`` passes in its place and fails on both copies (``make revb-sdc-selftest``), and it ran inside r26. Without ``--release``, inside r26, the same configuration read ``SIGNOFF OPEN lsc_revb: 30 passed; open: faults``.

Earlier release runs at commit 180cec8
--------------------------------------

Release 1.0 was first named at commit 180cec8, on run r23's layouts, which are bit for bit those of r26. Those runs are kept below. The record check of revision B failed there because ``runs/signoff.csv`` had no revision B row yet.

Base revision at 180cec8
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lsc.toml --release -j 4`` at 180cec8 (22 minutes):

.. code-block:: text

   PASS lock; PASS design, size, structure, placement, antenna, crossings, bench, grid, equiv, parasitics,
   electrical, slack, corners, coverage, clocks, constrained, exceptions, sdc, routing, macros, gatesim,
   power, lvs, drc, mutants, ir, rtl, goals, record; N/A rebuilt, frozen, levels, faults
   SIGNOFF PASS lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command at commit 0ba2562 (runs/signoff.csv of r23 just committed) read the same: SIGNOFF PASS lsc, 30 passed. Figures: setup +0.08638 ns, hold +0.012728 ns, die 4,538,562 um2, cell area 1,400,407 um2, 111.19 mW, 41,395 timed endpoints, 10 exceptions.

Revision B at 180cec8
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lsc_revb.toml --release -j 5`` at 180cec8 (35 minutes):

.. code-block:: text

   FAIL  faults       0 of 2 items passed, 893 s
         fail revb_hold_uncertainty_40ps: no item of sdc went from pass to fail [open: tool: ...]
         fail revb_max_transition_1p2ns: no item of sdc went from pass to fail [open: tool: ...]
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for lsc_revb: run once with --record, and commit it
   SIGNOFF FAIL lsc_revb (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels

Every other check passed, lock, frozen (154 moved cells under ``except``), slack, electrical, DRC, LVS and antenna among them. Figures: setup +0.114915 ns at the slow corner (typical +1.902, fast +2.406; shift +2.096, +5.515), hold with 60 ps +0.036088 ns at the fast corner (slow +0.191, typical +0.109; shift fast +0.041), clock skew 0.505 ns, clock slew 76.3 ps, port skew 0.215 ns, IR drop 0.11% (1.35 mV) at 111.3 mW, cell area 1,406,960 um2, 84,506 placed cells.

A run without ``--release`` started at the same time was killed by the kernel for memory (three sign-off runs side by side; the record of that attempt is its log only). It was run again alone with ``--record``: ``signoff run signoff/lsc_revb.toml --record -j 8`` at 180cec8 (58 minutes, DRC 2,510 s).

.. code-block:: text

   OPEN  faults       0 of 2 items passed, 533 s
         fail revb_max_transition_1p2ns: no item of sdc went from pass to fail [open: tool: ...]
         fail revb_hold_uncertainty_40ps: no item of sdc went from pass to fail [open: tool: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lsc_revb (not signed off): 30 passed; open: faults; not applicable: rebuilt, levels, record

Revision B is therefore not signed off. Its one open check is the faults check, which sign-off cannot pass for this configuration (the pending row ``lsc_revb:faults``, whose reason starts with ``tool:``); ``make revb-sdc`` passes in its place and fails on both faults' copies.
