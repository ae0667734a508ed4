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
global route               18 and 14   6
detailed route             127         56
final report               8           4
routed repair              91          62
=========================  ==========  =======

A CI trial at 4 threads ran beside placement and the clock tree, and the bench builds of ``make bench-assume`` beside the clock tree.

First part, 09:13 to 12:36
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route read exactly what runs r19, r23 and r26 read:

.. code-block:: text

   globalroute__timing__setup__ws    -0.615003
   globalroute__timing__setup__tns   -21.3495
   globalroute__timing__hold__ws     -0.378651
   Total overflow 0 on every layer; Metal2 39.17%, Metal3 47.24%, Metal4 15.84%, Metal5 16.57% of resources used
   Total wirelength: 7634181 um, 83548 nets routed

Stamps written (``build/lsc/stamps``): synth ``cd48f78e``, floorplan ``b807617b``, place ``e616d8dc``, cts ``4f7e5baa``. The run was stopped in the first pass of detailed routing when the machine's sitting ended.

Second part, from 13:33
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` was started again in the same clone at the same commit. It kept the four stamped stages ("stage synth: kept, built from the same inputs") and began at route, whose ORFS target ran global routing again (14 minutes) to the same database (``5_1_grt.odb`` has the same MD5 sum as in the first part). Detailed routing took 127 minutes: ten passes to 0 violations (53,847 after the first), then the router's antenna repair and four more passes to 0 again, with 6,132,690 um of wire. The final report and GDS took 8 minutes. The routed repair then read r26's figures at every step:

.. code-block:: text

   extraction of the final layout   worst slack max -0.306   min +0.016   tns max -7.228
   round 1 == after repair          worst slack max -0.064   min -0.006   tns max -0.064
   round 2 == after repair          worst slack max +0.086   min +0.020   tns max 0.000

Round 1 found 52 antenna net violations after its first detailed routing, as r26's did. Once the repair stage was stamped (17:36), the run was stopped and started again in the same clone at commit 4492f61. That commit changes how ``make signoff`` goes on after the flow (the views from sign-off's extraction, and the base checks beside the ECO), but no file that a flow stage or the ECO reads (``git diff --stat 9faddbb 4492f61`` lists none of ``rtl/``, ``flow/``, ``constraints/``, ``eco/``, ``design.json``, ``mk/flow.mk``, ``mk/eco.mk``, ``scripts/eco_counts.py``, ``scripts/stage.sh`` or the two sign-off files of the base revision). All seven stages were kept by their stamps, and sign-off's extraction, the views and the ECO ran at the new commit.

MD5 sums of the databases of r28 at 8 threads, for a later rebuild to compare with:

.. code-block:: text

   eb552009571defbc0514c759deed5bef  results/ihp-sg13g2/lsc/base/3_place.odb
   d8f8f7d1fdc94bc9b44feba429c8c385  results/ihp-sg13g2/lsc/base/4_cts.odb
   5893bbc8999a19d5e5bdee8a20f384dc  results/ihp-sg13g2/lsc/base/5_1_grt.odb
   1a043b181ed396220759c2fa224f155e  results/ihp-sg13g2/lsc/base/5_route.odb
   4ba43f1f477f9bbc8857d73df4e49a6f  results/ihp-sg13g2/lsc/base/6_final.odb
   e244ea1d021a7883eef23fc7a7fd1ee6  results/ihp-sg13g2/lsc/base/6_final.gds
   5d1421ab6e56057fd794ebe2b25d5e34  results/ihp-sg13g2/lsc/base_repair/6_final.v
   89515f117eb88f3725d28454db06ffef  results/ihp-sg13g2/lsc/base_repair/6_final.def
   8e8479e80720b8b21f408aa87c9cd5cd  results/ihp-sg13g2/lsc/base_repair/6_final.odb
   8c732d87b4ae90b9f45a90e5600a5438  results/ihp-sg13g2/lsc/base_repair/6_final.gds
   aa63dcb19a5d2cff7ab32c5e622ac8be  results/ihp-sg13g2/lsc/base_repair/6_final.spef

Runs r23 and r26 did not write their sums down, so these cannot be compared with them directly. ``density_map.png``, which ``make revb-figures`` draws from the repaired database, has the same MD5 sum as r26's committed copy (``6aaddd0a9684744c9c5bc815f53739b0``), and every figure of the repair above is r26's.

Base revision's checks
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction alone (``signoff run signoff/lsc.toml --only parasitics``) took 143 s and wrote ``parasitics/slow_1p08V_125C.spef`` and ``parasitics/fast_1p32V_m40C.spef`` under its own folder, the same extraction with ``*C_UNIT 1.12 PF`` and ``0.88 PF``. The views took about 4 minutes. All nine own checks passed beside the ECO, with r26's figures: ``check-clock`` (worst tree pin 0.450 ns slow, 0.405 ns fast, at ``clkbuf_leaf_655_clk_regs/A``), ``check-final`` (57.26%, 1,193 hold buffers, 1.39%, 316 signal ports), ``revb-figures`` (densest bin 98.7%, 255 of 1,449 bins over 70%, 2 func endpoints under 20 ps of fast hold), ``check-tm2``, ``scan-sim``, ``xsim`` and the three self-tests.

Base revision's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lsc.toml --record -j 6``, beside the ECO and the own checks: **SIGNOFF PASS lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record**, with the lock compared (``PASS lock 2 of 2``). DRC took 3,372 s with 0 violations. It wrote to ``runs/signoff.csv`` the rows already committed, so ``git status`` in the clone stayed clean. Every figure is r26's:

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

Clock skew 0.522 ns and latency 2.296 ns, clock slew 77.5 ps at the typical corner, port skew 0.209 ns, IR drop 0.11% (1.37 mV) at 111.2 mW, utilization 57.26%, cell area 1,400,407 um2, wire 6,093,825 um. The base revision's release run, ``signoff run signoff/lsc.toml --release -j 4 --out build/signoff/lsc_release``, was started on the same layout once this run had passed, beside the ECO, and read **SIGNOFF PASS lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults** after 33 minutes (record 19 of 19, DRC 0 in 1,979 s, "the kit's extra rules were not run: this is a release of over 10,000 cells").

Before the restart, the extraction and views of commit 2e4238a were tried on the unrepaired final layout of this run (``base/6_final.odb``), in a scratch clone: the extraction alone took 238 s at 4 threads, and the fast model's first clock-to-output arc read 1.327 ns at the smallest load with sign-off's fast extraction, against 1.368 ns with the flow's extraction at the platform rules.

Not reached when this record was written: the end of the ECO (in its mending round at 18:51), revision B's checks, its sign-off and views, and revision B's ``--release`` run. So revision B's sign-off with its own limits file, and both faults of ``signoff/lsc_revb.toml`` on a routed layout, have not run.
