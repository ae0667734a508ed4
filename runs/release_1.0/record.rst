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

Verdicts as the README gave them
--------------------------------

Run r26 is the whole ``make signoff NUM_CORES=8`` from an empty ``build/`` at that commit (332 minutes, ``runs/r26_signoff/record.rst``). It built and signed off the base revision, made revision B by ``make eco`` on that database, and signed off revision B, with both revisions' own checks and views. It ended with exit status 0, and its layouts are bit for bit those of run r23.

- The base revision of ``lsc`` is signed off: ``SIGNOFF PASS lsc: 29 passed`` inside r26, and ``signoff run signoff/lsc.toml --release`` at 0ab707a read ``SIGNOFF PASS lsc: 30 passed`` (lock and record included; ``runs/release_1.0/record.rst``).
- Revision B, the hold and transition ECO, meets its own targets: setup +0.115 ns, hold +0.036 ns with 60 ps of uncertainty, no core pin over 0.8 ns, 0.63% of the cells added or resized, and clock tree, macros, pins and grid frozen. It is **not signed off** in release 1.0: inside r26, ``signoff run signoff/lsc_revb.toml`` read ``SIGNOFF OPEN lsc_revb: 30 passed; open: faults``, and ``--release`` at 0ab707a read ``SIGNOFF FAIL lsc_revb: 31 passed; failed: faults``, because its configuration then included the base revision's limits, which held its SDC to 40 ps of hold uncertainty and 1.2 ns of transition.

RTL changes after the freeze
----------------------------

The RTL was frozen at commit 6793398. From there on an RTL change needs a reason from a report, a review finding or a failing test. The last three changes before the freeze each came from a placement report (runs r06 to r08, see ``runs/``). One change has been made since, at commit 6efe5ec, with run r12 as its reason: setup at the slow corner missed by 1.184 ns on 306 forwarding-queue endpoints, about 30 cells from a buffer entry's tag through the forwarding lookup. The coalescing buffer now forms the forwarding byte classes in the match cycle and registers them (16 flops per lane). The change is meant to leave the forwarded bytes the same in every cycle. ``make bench`` and the sign-off bench, coverage and mutant checks pass on it, and a random co-simulation of the old and the new buffer over 200,000 cycles (64,869 forwarded lookups; a probe that is not kept in the repository) found no difference, where a copy without the merge of a coalesced entry's strobes gave 815. No formal equivalence was run between the two. A second change was made at commit 9d0e500, with run r15 as its reason: setup at the slow corner missed by 0.917 ns from the commit engine's queue head to the read enables of lane B's log macros (0.475 ns to lane A's), because the log chosen for a second-copy read was selected by the queue head in the same cycle and the path then ran through the compare's port arbitration and across the die. The commit engine now registers that log and the entry's index as it enters the reread state, one cycle before the read, so the read controls start at flops. The values registered are the ones that the old logic read in the next cycle, since the queue head and its entry cannot change in between. ``make bench`` passes, and a copy with the registered log choice inverted fails the ``errors`` run (a watchdog stop). ``make formal-commit-equiv`` proves the two commit engines equal at every output in every cycle from reset (SBY, k-induction, 52 s), under two assumptions on the compare's decisions, which ``make formal-commit-assume`` proves on the lanes, the compare and the commit engine (SBY, induction with five helper groups) and ``make bench-assume`` also checks over the bench, and one on equal power-up contents, which is argued only (Protocol models, sections Commit engine equivalence and Equivalence assumptions). Its self-test, a copy that rereads from the wrong log, fails. The RTL stands frozen at commit 9d0e500.
