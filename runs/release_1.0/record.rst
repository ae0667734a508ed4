Release 1.0
===========

The release commit is 180cec8. Its layouts are those of run r23 (``runs/r23_signoff/record.rst``), the whole ``make signoff`` from an empty ``build/``: the base revision's and, from the ECO inside the same run, revision B's. The runs below were made in the project's checkout at commit 180cec8 (beside the specification's lock, so the lock check ran), with ``build/`` pointing at r23's build folder, each with an ``--out`` folder of its own. Commits after 180cec8 add only run records, ``runs/signoff.csv`` rows and the README.

Base revision
-------------

``signoff run signoff/lsc.toml --release -j 4`` at 180cec8 (22 minutes):

.. code-block:: text

   PASS lock; PASS design, size, structure, placement, antenna, crossings, bench, grid, equiv, parasitics,
   electrical, slack, corners, coverage, clocks, constrained, exceptions, sdc, routing, macros, gatesim,
   power, lvs, drc, mutants, ir, rtl, goals, record; N/A rebuilt, frozen, levels, faults
   SIGNOFF PASS lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command at commit 0ba2562 (runs/signoff.csv of r23 just committed) read the same: SIGNOFF PASS lsc, 30 passed. Figures: setup +0.08638 ns, hold +0.012728 ns, die 4,538,562 um2, cell area 1,400,407 um2, 111.19 mW, 41,395 timed endpoints, 10 exceptions.

Revision B
----------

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
