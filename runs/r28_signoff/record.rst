r27 and r28: make signoff after revision B's own limits, on a slower machine
=============================================================================

Both runs were ``make signoff NUM_CORES=8`` on a fresh clone with an empty ``build/``, beside the specification's lock, on 27 December 2026 (UTC). Neither finished: the machine of these runs ran the flow between three and four times slower than the one of runs r23 and r26 (15 cores of an AMD EPYC of family 23, 48 GB), and a whole ``make signoff`` would take about 16 hours on it, against 332 minutes for r26.

r27, commit 94b389e
-------------------

Started at 07:23 and stopped by hand at 09:11, in the clock-tree stage. Placement took 37 minutes (13 in r26), beside a flow through global placement at 4 threads and a CI trial; the clock-tree stage had run 66 minutes when it was stopped (21 in r26). It was stopped so that the flow could start again at a commit whose ``make signoff`` goes on where it stopped (commit bac5c0e): without it, the run could not finish on this machine in one sitting. Nothing of r27 is kept.

r28, commit 9faddbb
-------------------

Started at 09:13:50 in ``/var/cache/santolina-r28/repo``, a clone that sits in the cache folder so that a later start of ``make signoff`` can go on with it, with its ``build/`` inside. Commit 9faddbb has the same flow scripts (``flow/``, ``eco/``), constraints, RTL and ``design.json`` as r26's commit 0ab707a (``git diff --stat 0ab707a 9faddbb`` lists none of them). What differs in ``make signoff`` is revision B's own limits file (94b389e), a typical-corner timing model among the views, the stamped stages (``scripts/stage.sh``, bac5c0e and 9faddbb), and the stage targets of ``mk/flow.mk``, which now build a missing input database only, where they asked ORFS to bring it up to date; in a run from an empty build both do the same.

Stage times from the flow's logs, against r26:

=========================  ==========  =======
Stage                      r28 (min)   r26
=========================  ==========  =======
synthesis and floorplan    4.6         1
placement                  42.5        13
clock tree                 82          21
global route               18          6
detailed route             running     56
=========================  ==========  =======

A CI trial at 4 threads ran beside placement and the clock tree, and the bench builds of ``make bench-assume`` beside the clock tree.

Global route read exactly what runs r19, r23 and r26 read:

.. code-block:: text

   globalroute__timing__setup__ws    -0.615003
   globalroute__timing__setup__tns   -21.3495
   globalroute__timing__hold__ws     -0.378651
   Total overflow 0 on every layer; Metal2 39.17%, Metal3 47.24%, Metal4 15.84%, Metal5 16.57% of resources used
   Total wirelength: 7634181 um, 83548 nets routed

MD5 sums of the stage databases of r28, for a later rebuild at 8 threads to compare with (no earlier run recorded its sums at these stages):

.. code-block:: text

   eb552009571defbc0514c759deed5bef  results/ihp-sg13g2/lsc/base/3_place.odb
   d8f8f7d1fdc94bc9b44feba429c8c385  results/ihp-sg13g2/lsc/base/4_cts.odb
   5893bbc8999a19d5e5bdee8a20f384dc  results/ihp-sg13g2/lsc/base/5_1_grt.odb

Stamps written (``build/lsc/stamps``): synth ``cd48f78e``, floorplan ``b807617b``, place ``e616d8dc``, cts ``4f7e5baa``. The route stage was still in detailed routing when this record was written, and it was stopped there; a ``make signoff NUM_CORES=8`` in the same clone at the same commit keeps the four stamped stages and starts again at route.

Not reached: detailed route, the final report, the routed repair, the views, the own checks, sign-off's extraction for the ECO, both sign-off runs, the ECO and both ``--release`` runs. So revision B's sign-off with its own limits file, and both faults of ``signoff/lsc_revb.toml`` on a routed layout, have not run.
