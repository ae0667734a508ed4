r31: make signoff at 62f9954, release 1.2's run
===============================================

``make signoff NUM_CORES=8`` was started at 01:39 (UTC, 28 December 2026) from an empty ``build/`` in ``/var/cache/santolina-r31/repo``, a clone of commit 62f9954 beside the specification's lock. That commit holds every flow change of runs r29 and r30 and release 1.1's outline. The run goes on in later parts from the stages that it has stamped. This record holds what it had done when this part was written up, during detailed routing.

The floorplan is release 1.1's (``floorplan: die 2686.08 x 1689.66 um, cell area 1344051 um2 (estimate)``). Global placement took 18 minutes, the tree stage 46 and global route 10, with a CI trial and an ECO replay beside it.

.. code-block:: text

   [INFO FLW-0960] 80 clock gates, 560 copies added, each gate with one buffer to its registers.
   [INFO FLW-0965] 8407 sg13g2_tiehi cells, 8407 loads, 1051 kept.
   [INFO FLW-0962] 1280 clock gate nets left out of the tree builder.
   [INFO FLW-0957] Moved 26 leaves to a closer branch.
   [INFO FLW-0952] clkbuf_0_reg_clk drove 16 loads, now 2 buffers of up to 8.
   [INFO RSZ-0032] Inserted 848 hold buffers.
   global route report_wns: wns max -0.65     report_tns: tns max -44.57    overflow 0

==================================  ==============  ==============  ==============
Figure                              r28             r30             r31
==================================  ==============  ==============  ==============
densest bin, tree stage             98.7%           76.9%           75.8%
bins over 70% / 75%, tree stage     250 / 146       14 / 2          11 / 3
cell area, tree stage (um2)         1,395,001       1,201,026       1,204,203
clock-tree buffers (um2)            173,841         31,761          32,380
clk skew, tree stage, estimate      0.544 ns        0.428 ns        0.529 ns
setup at the tree stage's end       -0.571 ns       -0.589 ns       -0.464 ns
global route WNS / TNS              -0.615 / -21.4  -0.44 / -46.4   -0.65 / -44.6
global route overflow               0               0               0
==================================  ==============  ==============  ==============

The skew estimate of the tree stage is set at the late end by TCM capture flops whose leaves in the bank channels are fed from branch buffers outside the column, 473 to 714 um away (up to +0.33 ns), and at the early end by gated entry registers (down to -0.20 ns). The leaf move found no closer branch of the same depth for those channel leaves. ``density_cts.png`` is the bin map of the tree stage's database.

Not yet run: detailed route, the routed repair, the views, the own checks, both sign-off runs, the ECO and both ``--release`` runs.
