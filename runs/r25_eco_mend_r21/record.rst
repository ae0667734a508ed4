r25: the ECO's mending round, on run r21's layout
=================================================

``eco/mend.tcl`` was tried on revision B as ``make eco`` had left it on run r19's layout (run r21: setup -0.175 ns, 13 nets over 0.8 ns, by the flow's extraction). Each trial ran the mending sessions (func, then shift) on that layout and extraction, then ``eco/route.tcl`` for the nets on the cells that the round changed, ``flow/extract.tcl`` and ``eco/figures.py --check``, by hand with the commands of ``make eco`` (3 or 4 threads, about 30 minutes each) outside the flow's folders. Figures are the flow's extraction with revision B's constraints; hold is with 60 ps. None of the results went through the flow's final report, the GDS or sign-off. Counts are ``scripts/eco_counts.py`` against r19's base layout (84,275 cells).

=====================================  ===============  ================  ================  ================
Figure                                 r21 (no mend)    mend, as r21's    + long wires      + nets at 0.72
=====================================  ===============  ================  ================  ================
nets chosen for slew and capacitance   \                17                17                72
buffers halfway along long wires       \                \                 7 (+1 in shift)   11
nets rerouted by the round             \                67                109               348
setup, func, slow                      -0.175 ns        +0.068 ns         +0.082 ns         +0.021 ns
hold, func, fast                       +0.017 ns        +0.038 ns         +0.038 ns         +0.037 ns
hold, shift, fast                      +0.041 ns        +0.041 ns         +0.041 ns         +0.038 ns
nets over 0.8 ns, slow                 13               7                 0                 1
worst transition, slow                 1.050 ns         0.963 ns          0.796 ns          0.809 ns
cells added / resized / moved          224 / 280 / 149  237 / 286 / 153   245 / 286 / 153   284 / 317 / 163
added or resized, share                0.60%            0.62%             0.63%             0.71%
=====================================  ===============  ================  ================  ================

- The first trial (``mend``) repaired setup and hold but left 7 nets over 0.8 ns: repair_design reported them repaired and changed nothing, because it sizes repeaters by the net's Steiner estimate, while the routed wires run round the macro columns (``u_tcm/net36412``, 0.39 pF from a buffer at x = 1056 um to its one load at x = 1860 um).
- The second (``+ long wires``) puts an ``sg13g2_buf_8`` halfway between the driver and the centre of the loads more than 100 um away on every net still over the limit after repair_design. All 7 then met. Its shift session put a second buffer on a net that the func session had split, because it reads the extraction of the unsplit net; slew repair now runs in the func session only.
- The third chose the nets against 0.72 ns, the limit less 10%. It changed four times as many nets, lost 61 ps of setup, needed antenna repair, and one new buffer's own wire read 0.809 ns, so the nets are chosen against the limit itself (commit 876b434).

Sign-off on r21's layout (``signoff run signoff/lsc_revb.toml --only faults,sdc,electrical``, signoff 1.6d, 26 minutes, before the mending round): the electrical check applied ``revb.sdc``'s 0.8 ns (28 pins over at the slow corner, worst ``u_compare/_3606_/A1`` 1.05 ns; 4 TCM outputs over 64 fF, left by r19's base layout), sdc passed, and both faults failed with "no item of sdc went from pass to fail". ``--only frozen`` with the 149 moved cells under ``except`` passed 10 of 10 items (without them: "placement: 149 changes").
