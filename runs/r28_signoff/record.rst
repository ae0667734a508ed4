r27 and r28: make signoff after revision B's own limits, on a slower machine
=============================================================================

Both runs were ``make signoff NUM_CORES=8`` on a fresh clone with an empty ``build/``, beside the specification's lock, on 27 December 2026 (UTC). The machine of these runs (15 cores of an AMD EPYC of family 23, 48 GB) ran the flow two to four times slower than the one of runs r23 and r26, so a whole ``make signoff`` takes longer than the machine is held for one sitting (332 minutes for r26). r27 was stopped and discarded. r28 ran in three parts in one clone, each going on from the stages that the one before had stamped, and built both revisions' layouts with r26's figures. Both revisions read SIGNOFF PASS on them, in both sign-off runs inside ``make signoff`` and in both ``--release`` runs.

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

Revision B
~~~~~~~~~~

The ECO ran from 17:43 to 19:31 inside the run and was stamped. It made r26's changes: 239 cells added, 293 resized, 154 moved, 0.63% of 84,281 (``make eco-counts``, limit 8%), and ``eco_changes.png`` has the same MD5 sum as r26's (``f55d05fd8ff60b9dd6db395dbbc5ab7a``). ``eco-figures``: "PASS revision B targets met in every mode at both corners" (setup +0.115 ns slow, hold +0.033 ns fast with 60 ps, worst slew 0.796 ns). ``check-final``: 57.41%, 1,201 hold buffers. MD5 sums:

.. code-block:: text

   cd3a24ffae97275ce05d87efb508868c  results/ihp-sg13g2/lsc/base_revb/6_final.v
   95fd45cf36a1058f84aa04f9539ad811  results/ihp-sg13g2/lsc/base_revb/6_final.def
   83bcf9fa2ad903123a23b643d6302abe  results/ihp-sg13g2/lsc/base_revb/6_final.odb
   01e8ded24e5c00b233d617193fcabc90  results/ihp-sg13g2/lsc/base_revb/6_final.gds
   dfa10049131950e06c264f49aef7233e  results/ihp-sg13g2/lsc/base_revb/6_final.spef

Revision B's release run, ``signoff run signoff/lsc_revb.toml --release -j 4 --out build/signoff/lsc_revb_release``, was started at 19:31, once ``make eco-counts`` had written the ``[frozen] except`` list (the same 154 names as committed, so ``git status`` stayed clean). It ran beside the run's own revision B sign-off on the same layout and read **SIGNOFF PASS lsc_revb: 32 passed; not applicable: rebuilt, levels** after 66 minutes. The lock check noted "this configuration includes no locked \*.limits.toml, so its limits are its own". Faults passed 2 of 2 in 1,596 s, each fault a copy of the project with one sed:

.. code-block:: text

   revb_hold_uncertainty_40ps   FAIL sdc 21 of 23: uncertainty/func, uncertainty/shift
                                "clk hold, reg_clk hold: 0.04 ns (above 0 and at least 0.06)"
   revb_max_transition_1p2ns    FAIL sdc 21 of 23: limits/func, limits/shift
                                "set_max_transition: 1.2 (at most 0.8)"
   clean copy                   PASS sdc 23 of 23

=====================  ==================  ==================  ==================
Revision B             slow                typical             fast
=====================  ==================  ==================  ==================
setup func             +0.115 (0)          +1.902 (0)          +2.406 (0)
setup shift            +2.096 (0)          +4.312 (0)          +5.515 (0)
hold func (60 ps)      +0.191 (0)          +0.109 (0)          +0.036 (0)
hold shift (60 ps)     +0.191 (0)          +0.109 (0)          +0.041 (0)
=====================  ==================  ==================  ==================

Clock skew 0.505 ns, IR drop 0.11%, utilization 57.41%, 111.3 mW, DRC 0 (2,029 s).

Inside the run, revision B's checks passed (``revb-limits-check``, ``eco-counts`` and its self-test, ``eco-figures``, ``check-clock``, ``check-tm2``, ``check-final``, ``scan-sim``), and ``signoff run signoff/lsc_revb.toml --record -j 8`` read **SIGNOFF PASS lsc_revb: 31 passed; not applicable: rebuilt, levels, record** (lock 1 of 1 with the note on its own limits, faults 2 of 2 in 931 s, DRC with the kit's extra decks 0 in 4,008 s). Revision B's views were then written from that run's extraction, and ``make signoff`` ended at 21:06 with no failed step and no own check listed as failed. Both sign-off runs wrote the rows of ``runs/signoff.csv`` that were already committed, so ``git status`` in the clone stayed clean to the end.
