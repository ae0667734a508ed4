r21: revision B ECO on run r19's layout
=======================================

``make eco NUM_CORES=4`` ran in r19's clone (commit 5cbe795, whose ``eco/revb.tcl`` leaves ``sg13g2_buf_1`` out) on r19's repaired layout and sign-off's extraction of it, started by hand once sign-off had written its parasitics, followed by ``make eco-figures``. It took 74 minutes. ``signoff run signoff/lsc_revb.toml`` was not run.

.. code-block:: text

   func   [INFO RSZ-0039] Resized 278 instances.   [INFO RSZ-0038] Inserted 159 buffers in 315 nets.
          [INFO RSZ-0032] Inserted 13 hold buffers.
          [INFO FLW-0970] func: 813 cells new or changed against the base layout.
   shift  [INFO FLW-0970] shift: 819 cells new or changed against the base layout.
   route  [INFO FLW-0971] Rerouting 1692 nets.   antennas: 18 nets, 41 diodes; 3 nets, 5 diodes; 0
   counts Added 224, resized 280, moved 149 (of them resized 149), removed 0
          PASS 504 cells added or resized, 0.60% of 84275, limit 8%
          added: 65 sg13g2_buf_8, 48 sg13g2_buf_16, 46 sg13g2_antennanp, 42 sg13g2_buf_4, 13 sg13g2_dlygate4sd3_1, 10 sg13g2_buf_2

Figures from ``eco/figures.py`` with revision B's constraints (60 ps hold uncertainty, 0.8 ns transition): before, r19's layout with sign-off's extraction; after, the ECO's layout with ``flow/extract.tcl``.

===========================  ======================  ======================
Figure                       r19 layout              after the ECO
===========================  ======================  ======================
setup, func, slow / fast     -0.043 / +2.422 ns      -0.175 / +2.430 ns
setup TNS, func, slow        -0.043 ns               -1.526 ns
setup, shift, slow / fast    +1.899 / +5.437 ns      +2.074 / +5.601 ns
hold, func, slow / fast      +0.189 / -0.035 ns      +0.267 / +0.017 ns
hold, shift, slow / fast     +0.189 / +0.049 ns      +0.267 / +0.041 ns
nets over 0.8 ns, slow       211 of 83,741           13 of 83,919
worst transition, slow       1.104 ns                1.050 ns
worst transition, fast       0.647 ns                0.564 ns
===========================  ======================  ======================

Revision B is missed. Hold with 60 ps is met in both modes at both corners, and 0.60% of the cells changed against the limit of 8%, but setup at the slow corner is -0.175 ns and 13 nets are still over 0.8 ns (worst at ``u_compare/_3606_/A1``). As in the trials on r17's layout, the repair judged the nets that it changed by placement estimates, and the reroute took some of them past the limits. The ECO needs a mending round on its own extraction, as the base revision's repair has. Not run: revision B's sign-off, views and own checks.
