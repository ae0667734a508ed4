r36: closing rounds and sign-off on r35's routed layout
=======================================================

Run r36 is ``make signoff NUM_CORES=8`` in a clone of commit 2815702, started on 30 December 2026 from a copy of run r35's ``build/`` without its closing round. Synthesis, floorplan, placement, the tree stage, routing, the final stage and the routed repair were kept by their stamps, so the routed and repaired layout is r35's. The closing rounds, sign-off's extraction, the hand-off views, the project's own checks, the revision B ECO and both sign-off runs ran in this run.

r35's base sign-off
-------------------

Before this run, ``make signoff`` in r35's clone (commit fbd850f) ran sign-off on r35's closed layout, which had one closing round. It ended ``SIGNOFF FAIL lsc (not signed off): 25 passed; failed: slack, clocks, electrical``. DRC, LVS, antennas, the grid and IR drop passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.061756 ns (at least 0), u_lane_a/u_coal_buf/write_group[2].write_entry[6].stored_tag[1]$_DFF_P_/Q to u_lane_a/record[16]$_DFFE_PP_/D; 13 of 21247 endpoints miss, by 0.2619 ns in all
   fail hold/func/fast_1p32V_m40C: -0.002634 ns (at least 0), u_lane_a/marker_pointer[5]$_DFFE_PP_/Q to u_tcm/bank_capture[6][12]$_DFF_P_/SCD
   fail slew/func/typ_1p20V_25C: 403.02 ps (at most 150), u_lane_a/u_coal_buf/write_group[1].write_entry[3].stored_data[6]$_DFFE_PP_/CLK; 720 of 9947 pins over
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tcm/u_bank7/u_macro/A_DOUT[6] 71.25 fF (at most 64)

The project's checks on that layout: ``check-clock-slew`` failed with one tree pin at 0.874 ns against 0.8 ns (``clkbuf_leaf_70_clk_regs/A``), ``check-clock-skew`` read 0.995 ns, ``revb-figures`` read 75.3% in the densest bin, and ``check-utilization`` passed at 56.91%.

The causes were read from the paths and the clock nets:

- The hold miss and the tree pin have one cause. ``clkbuf_7_22__f_clk_regs`` sits in a channel of the TCM column and drives three leaf buffers east of it and ``clkbuf_leaf_70_clk_regs`` 360 um west of it. That wire carried 0.45 pF, so the leaf buffer's input read 0.874 ns at the slow corner, and the leaf took 0.557 ns at the fast corner. Its registers, among them bank 6's capture flops, were clocked late enough to miss hold at their scan inputs.
- All 720 register clock pins over 150 ps were behind the ``sg13g2_buf_4`` of a split entry clock gate. Its eight registers were grouped at the first global placement, and the placement later spread them over up to 1,200 um. In a trial on the closed layout with sign-off's extraction, ``sg13g2_buf_16`` drivers on the nets over 130 ps left 7 pins over 150 ps, and ``sg13g2_buf_8`` drivers left 64. The typical slew at these pins was 1.38 to 1.84 times lower than the slow one.
- The closing round's own extraction after its reroute read exactly sign-off's setup figure (-0.062 ns, TNS -0.262 ns), and its report listed the same macro output over its capacitance limit. The round's repairs were judged on estimates for the nets it changed, and its reroute moved those paths.

The fix, in ``flow/route_close.tcl`` and ``mk/close.mk``:

- a tree pin over 0.7 ns at the slow corner gets a ``sg13g2_buf_16`` halfway along its wire, at the nearest point outside the macros and their halos;
- a clock net whose register clock pins read over 0.18 ns at the slow corner gets a ``sg13g2_buf_16`` driver, and where still over, a second one for the far half of its registers;
- the round runs three times, each on the layout and extraction that the one before left.

First attempt
-------------

The first form (commit 3e7b42c) ran two rounds, took register and macro clock pins over 0.2 ns, and hung every second buffer on the first one's input net. The first round resized 212 clock drivers, split 6 nets and inserted 52 later clocks, and after its reroute its extraction read setup -0.318 ns (TNS -23.07 ns) and hold -0.056 ns. The second round read setup +0.041 ns, TNS 0 and hold -0.017 ns. Sign-off on that layout ended ``SIGNOFF FAIL lsc (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks, electrical`` with setup at +0.0405 ns. Its IR drop, DRC and LVS tools were stopped when the next attempt started (magic and KLayout exited on SIGTERM), so those three were not judged. The other misses were:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.039245 ns (at least 0), u_commit/write_state[1]$_DFF_P_/Q to u_lane_a/u_log_hi/u_macro/B_MEN; 2 of 21242 endpoints miss
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_7_45__f_clk_regs/X 9 (at most 8)
   fail slew/func/typ_1p20V_25C: 158.85 ps (at most 150), u_lane_a/u_coal_buf/write_group[2].write_entry[6].stored_strobes[1]$_DFF_P_/CLK; 2 of 9947 pins over

The second round had split a net that held lane A's log read clock (``B_CLK``), which moved that clock later behind a new buffer (``close_clock_split_8``), and the split buffer on the shared input net gave that net nine loads. The present form leaves macro clock pins alone, drives the second buffer from the first where the shared net has eight loads, takes pins over 0.18 ns, and runs a third round.

Second attempt
--------------

The present form (commit 2815702) ran from the repaired layout again. Its rounds did not converge:

============  =========================================  ========  =========  ==========
Round         tree and clock changes                     WNS (ns)  TNS (ns)   hold (ns)
============  =========================================  ========  =========  ==========
before        \                                          -0.947    -17.645    +0.024
first         1 tree buffer, 288 drivers resized,        -0.231    -11.651    -0.450
              3 nets split, 52 later clocks
second        1 tree buffer, 5 resized, 3 split,         -0.490    -62.408    -0.392
              55 later clocks
third         1 tree buffer, 3 resized, 0 split,         -0.268    -5.564     +0.021
              123 later clocks
============  =========================================  ========  =========  ==========

Each figure is the round's own extraction after its reroute, at the slow corner for setup and over both corners for hold. The hold misses after the first and second rounds were at scan inputs of coalescing-buffer entries whose gate copy had just been given a tree buffer, and the setup misses after the second round were lane A's second register (``u_lane_a/second[12]``, -0.49 ns).

The cause is in the rounds' own tree changes. A ``sg13g2_buf_16`` in place of a split gate's ``sg13g2_buf_4`` loads the ``sg13g2_slgcp_1`` gate copy with a larger input, and where a second buffer hangs on the same gate output, the gate's wire read over 0.7 ns in the next round (up to 1.161 ns at ``entry_clk_copy4`` of entry 3 of group 1 in lane A). The tree buffer that the next round gives that wire moves the clock of eight registers by tenths of a nanosecond, after the setup and hold repairs of the round before had been judged on the old clock. A closing round on the routed layout is the wrong place to mend the split gates' slew. The groups must be formed by distance, with the buffer sized for the group, at placement (``flow/gate_split.tcl``), which needs a new layout from placement.

The sign-off of this attempt, on the layout after the third round, ended with the base revision failing ``slack`` and ``clocks`` and 26 checks passing. Setup at the slow corner read -0.268 ns with 67 endpoints missing, the figure of the third round's own extraction. ``clocks`` failed on port skew, 0.521 ns at ``u_lane_a/record[16]``, a register behind an input port that a closing round had given a later clock, and on 7 register clock pins over 150 ps at the typical corner, the worst at 155 ps. Revision B's sign-off on the ECO of that layout failed ``rtl``, ``slack``, ``clocks`` and ``electrical``. The full lines of these two runs were read on the run's machine and not kept; the figures here are those read then. From commit 2f2f346 the closing rounds give no later clock to a register behind an input port or ahead of an output port.

.. image:: final.png
   :width: 600

The picture is the layout after the third round (``make picture-6_final FLOW_VARIANT=base_close``).
