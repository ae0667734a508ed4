r29: what fills the densest bins and what sets the clk skew, and the trials that followed
=========================================================================================

Release 1.1 (run r28) left four layout items open, all in the base revision's placement and clock tree: a densest 50 um bin of 98.7%, a ``clk`` register skew of 0.513 ns at the slow corner, a ``reg_clk`` root over the fanout limit until the routed repair, and revision B's worst net at 0.796 ns against 0.8 ns. We read r28's own databases stage by stage (``build/lsc/results/ihp-sg13g2/lsc/base`` and ``base_repair`` of that run), found the causes below, and judged the fixes on trials that rerun the flow from r28's floorplan or placement into folders of their own (``t1`` to ``t3``, four threads each).

Density
-------

The bins were measured as ``make revb-figures`` measures them (cell area without fill and decap over the free area of each 50 um bin), on each stage's database, and the cell area in the 255 bins over 70% of the final layout was split by kind of cell:

==========================  ===========  ==========  ==========  ==========
r28 database                densest bin  over 70%    over 75%    over 90%
==========================  ===========  ==========  ==========  ==========
global placement (3_3)      70.3%        1           0           0
detailed placement (3_5)    70.1%        1           0           0
clock tree stage (4_1)      98.7%        250         146         39
final, before repair        98.7%        253         146         39
final, repaired             98.7%        255         147         39
==========================  ===========  ==========  ==========  ==========

Placement leaves every bin at or below the target density plus its usual spread. The clock-tree stage adds the rest, and in the hot bins nearly all of it is clock buffers:

.. code-block:: text

   bins over 70% of the final layout, share of their area after detailed placement (3_5)
     flop 34.2%  logic 15.1%  placement repair buffers 5.3%  tie cells 3.5%  other buffers 2.4%
   the same bins after the clock-tree stage (4_1)
     flop 34.1%  clock-tree buffers 17.4%  logic 15.1%  placement repair buffers 5.5%
     tie cells 3.4%  other buffers 2.4%  hold buffers 1.2%  clock gates 0.3%

The clock-tree buffers in those bins are the trees of the 80 entry clock gates. Each gate output got a tree of its own, an H-tree of depth 6 with about 33 ``sg13g2_buf_16``, 2,640 in all (119,750 um2, 8.6% of the whole cell area):

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net u_lane_b\/u_coal_buf\/write_group\[4\].write_entry\[7\].entry_clk.
   [INFO CTS-0028]  Total number of sinks: 57.
   [INFO CTS-0023]  Original sink region: [(1689557, 244065), (2607317, 617775)].
   [INFO CTS-0099]  Sinks 64
   [INFO CTS-0101]  Average sink wire length 620.58 um
   [INFO CTS-0102]  Path depth 6 - 6
   [INFO CTS-0207]  Dummy loads inserted 7

The 57 registers behind one entry's gate spread over 918 x 374 um. The placer keeps each bit of the 40 entries together (the forwarding select of bit j reads bit j of every entry), not each entry, so every entry's registers reach across its whole coalescing buffer and so does its clock tree. Those trees sit in the bins that the entry registers already fill.

The tie cells are a smaller part. Every scan flop of the kit has a reset, so each register without one ties RESET_B high, and the floorplan gives each constant input a tie cell of its own: 8,407 ``sg13g2_tiehi`` and 2,266 ``sg13g2_tielo``, 77,460 um2.

Clock skew of clk
-----------------

The arrival at every ``clk`` register of the final layout, with sign-off's slow extraction, was traced back to the root:

.. code-block:: text

   registers 9238  min 2.217  p1 2.269  median 2.367  p99 2.543  max 2.730 ns
   16 or 17 sg13g2_buf_16 stages from the root, about 120 ps each, a buffer every 190 um

- The insertion delay is long because the tree places a buffer every 190 um on every branch (``CTS_BUF_DISTANCE`` 100, which the first flow commit set without a recorded reason), and so every register sits 16 or 17 buffers from the root, although no stage of the tree reads more than 0.07 ns of slew.
- The late end is set by leaves whose branch buffer stands across the TCM column. One branch buffer at (1704, 926) um feeds leaves at x = 930 to 1,020 um on the west side of the column, 431 to 802 um away, and those stages take 0.47 to 0.49 ns where the others take 0.12 ns. The TCM capture flops, the decision flops and part of the register file hang on those leaves and arrive up to 0.36 ns after the median. The lane A frame and log capture flops in the macro channel read +0.24 ns for the same reason, across the log macros.
- The early end is 16 registers hung one level higher and the gated entry registers of lane B, down to 0.15 ns before the median.

The tree of ``reg_clk`` drives 79 registers within 171 x 106 um. Its H-tree has four levels, but their branches are one or two wire units long, below the buffer distance, so none of them gets a buffer and the root drives all 16 leaves (``Path depth 2 - 2``). The routed repair mends that with a copy of the root.

Setup depends on the accidental skew in one place. The worst global-route endpoints of r28 are the register file's event counters (``u_regs/count[32:47]``, the uncorrectable-error count), reached from a lane's log capture flops through the commit engine's read multiplexer and SECDED decoder. The path crosses the TCM column twice: the log of lane A is at the north-west corner, the commit's read decoder was placed east of the column beside lane B's log, and the register file west of it.

Revision B transition margin
----------------------------

Sign-off extracts with the kit's rules and writes its slow SPEF with ``*C_UNIT 1.12 PF``, which is the flow's own scaling of the slow corner (``flow/layer_rc.tcl``, ``flow/extract.tcl``). On revision B's final layout of r28 the two extractions give the same slew on every one of the 83,932 nets to within 0.03 ps, so the gap between the flow's extraction and sign-off's is nil there. The gap that matters lies between what a repair session estimates for the nets it changes and their extraction once routed:

==================================  ==============================  ==============================
changed nets, routed over 0.4 ns    first repair (eco/revb.tcl)     mending round (eco/mend.tcl)
==================================  ==============================  ==============================
nets changed                        1,040                           35
routed / estimated slew, median     1.17                            1.27
routed / estimated slew, p95, max   2.10, 3.31                      1.40, 1.41
increase p95, max                   +294 ps, +499 ps                +124 ps, +127 ps
==================================  ==============================  ==============================

The mending round repairs only nets over 0.8 ns on the extraction, so a net that ends at 0.796 ns is never looked at, and a net that the round changes can come out up to 127 ps slower than it judged.

Trials
------

Each trial took r28's synthesis and floorplan (t1 also its placement) and ran the flow's stages in a folder of its own at four threads, as far as global route. A first set of tree builds on r28's placement, each a bare ``clock_tree_synthesis`` with placement estimates and no hook, came first:

=====================================================  ==================  ===========  ==============
bare tree build on r28's placement                     tree cells (um2)    depth        skew, estimate
=====================================================  ==================  ===========  ==============
as in the flow, a buffer every 100 um                  4,573 (177,400)     15 - 16      0.557 ns
a buffer every 300 um                                  3,511 (129,100)     7 - 8        0.551 ns
gates split into groups of eight, 300 um               4,497 (165,700)     7 - 8        0.551 ns
split, gate nets skipped, gate leaves of eight, 300    1,913 (70,900)      7 - 8        0.977 ns
=====================================================  ==================  ===========  ==============

Split gates whose nets the tree builder still handles each get two buffers of their own, so the split pays only when those nets are skipped. A bare ``sg13g2_slgcp_1`` on eight registers then reads up to 1.35 ns of slew (741 tree pins over 0.8 ns), hence the one buffer behind each gate.

==================================  ==============  ==============  ==============  ==============
Figure                              r28             t1              t2              t4
==================================  ==============  ==============  ==============  ==============
placement                           r28's           r28's           own             own, gates split
gates split at                      \               tree stage      tree stage      first placement
tie cells shared                    no              no              yes             yes
densest bin, placed                 70.1%           70.1%           69.7%           69.6%
densest bin, tree stage             98.7%           85.0%           82.9%           82.1%
bins over 70% / 75%, tree stage     250 / 146       114 / 25        55 / 5          23 / 7
cell area, tree stage (um2)         1,395,001       1,302,197       1,235,605       1,229,144
clock-tree buffers (um2)            173,841         59,725          59,496          50,943
hold buffers of the tree stage      661             941             954             280
clk skew, tree stage, estimate      0.544 ns        0.585 ns        0.646 ns        0.418 ns
setup at the tree stage's end       -0.571 ns       -0.180 ns       -0.420 ns       -1.469 ns
global route WNS / TNS              -0.615 / -21.4  -0.97 / -26.2   -1.13 / -77.4   -1.55 / -48.1
global route overflow               0               0               0               0
==================================  ==============  ==============  ==============  ==============

The tree stage's setup is the stage's own figure after its repair on global routes, and the skew is ``make check-clock`` on the tree stage's database with placement estimates. The global-route estimate of the clock nets reads the skew of r28's routed tree as 1.386 ns where the extraction of its final layout reads 0.513 ns, so skew is judged on placement estimates before routing.

- Splitting the gates at the tree stage (t1) took the clock-tree area down by two thirds, but a group formed there is as wide as the bits it came from, and its buffer stage read up to 0.45 ns, so the skew did not fall. Split on the first placement (t4), the timing-driven placement pulls each group and its gate and buffer together: the gated registers' stage reads 0.17 to 0.37 ns, the tree stage needs 280 hold buffers in place of 661 to 954, and the skew estimate falls to 0.418 ns.
- With the gate trees gone, the densest bins at the tree stage are where the register tree's leaves meet (up to eight ``sg13g2_buf_16`` in one bin in t4, 14.7% of it). On t4's placement, ``sg13g2_buf_8`` leaves took the tree's area from 71,900 to 54,200 um2 and its bare skew from 0.518 to 0.455 ns.
- Every placement put the commit engine's read decoder east of the TCM column beside lane B's log and the register file west of it, at the same places to within 15 um. The uncorrectable-error counter (``u_regs/count[32:47]``) was the worst endpoint in every trial, from -0.97 to -1.55 ns at global route, and 32 such endpoints made up 36.3 of t4's 48.1 ns of TNS. Without them t4's worst endpoint was ``sm_corrected`` at -0.47 ns. The paths cross the column and then run through the counter's saturating increment. The placement estimate sees neither detour, so timing-driven placement does not weigh them (t4 read +0.24 ns at placement).
- t2 differs from t1 in its own placement at four threads as well as in its tie cells. Its worst endpoints were the TCM write data at up to -1.14 ns, through a 0.48 pF wire from the commit engine's check-bit encoder into the column, so a trial's figure at global route moves by several tenths of a ns with the placement alone.
- A balance of the split gates after the tree stage, which moved a gate's clock pin to the tree net whose arrival brought its registers nearest the median, moved 321 of 640 gates on t4's placement and left the skew at 0.442 ns (0.446 before). The earliest and latest registers lay elsewhere, so it was left out.

Changes taken into the flow
---------------------------

- Entry clock gates split by location on the first placement, each group behind its gate copy and one dont-touch ``sg13g2_buf_4``, with both nets skipped by the tree builder (commit 88924cd).
- A tree buffer every 300 um and ``sg13g2_buf_8`` leaves (88924cd, 8e5579c).
- Leaves far from their branch moved to a closer branch of the same depth, and tree drivers over the fanout limit split, in the tree stage (88924cd, from the hook of run r20).
- Tie cells shared by location, up to eight loads each (88924cd).
- The register file's counter events and clears registered once before the counters (1c2ca62). ``make bench`` and ``make model-trace`` pass, and so do sign-off's bench, coverage and mutant checks in a CI trial.
- Revision B's mending round repairs against its own target of 0.76 ns, with 30% of slew margin (88924cd).

Not done: no trial was routed in detail or extracted, so no trial has a final skew or density figure. The trials ran at four threads, and the release run at eight, which places differently.

Pictures: ``density_t1_cts.png`` and ``density_t4_cts.png`` are the 50 um bin maps of t1's and t4's tree-stage databases (``scripts/revb_figures.py --map``, blue under 50%, green to 70%, yellow to red above), beside r28's final map in ``runs/r26_signoff/density_map.png``, which r28 repeated bit for bit.

Revision B's mending round with a target of its own
---------------------------------------------------

The mending round was replayed on r28's routed first ECO round (``eco/6_1_fill.odb`` and its flow extraction), then routed, extracted and measured with ``eco/figures.py --check`` and ``scripts/eco_counts.py`` as ``make eco`` does, in folders outside r28's build:

=====================================  ==============  ==============  ==============
Figure                                 r28             0.76 ns, 30%    the same, 65312ab
=====================================  ==============  ==============  ==============
nets chosen (FLW-0974)                 12              33              33
halfway wire buffers (FLW-0976)        3               5               5, 4 beside the driver
cells changed by the round             35              86              86
nets routed again (FLW-0971)           64              163             163
setup, func slow                       +0.115 ns       +0.116 ns       +0.106 ns
nets over 0.8 ns, slow                 0               1               0
nets from 0.76 to 0.8 ns, slow         18              1               1
worst slew, slow                       0.796 ns        0.946 ns        0.775 ns
cells added and resized                532 (0.63%)     562 (0.67%)     557 (0.66%)
``eco/figures.py --check``             PASS            FAIL            PASS
=====================================  ==============  ==============  ==============

With the target alone (commit 88924cd), the round aimed a halfway buffer for ``a_frame_read_data[3]`` into the 10 um gap between lane A's log halves, the legalizer moved it 148 um onto its load, and the net rose to 0.946 ns. From commit 65312ab a halfway point inside a macro's box grown by 15 um puts the buffer beside the driver, which then drives the whole wire (0.30 to 0.54 ns on those nets). The one net left between 0.76 and 0.8 ns, ``u_tcm/net40642``, read 0.758 ns in the extraction that the round starts from, so the round did not choose it, and the reroute of its neighbours raised it to 0.775 ns. The setup loss of 10 ps is on ``u_tcm/u_bank7/u_macro/A_DIN[13]``, through small load increases after the reroute.
