r17: one repair round with buffers at the far macro inputs
==========================================================

Run r16 left setup at -0.064 ns after two repair rounds, where sign-off of its first round alone had read -0.0002 ns, and 17 macro inputs over their Liberty slew limit. Most of those are TCM data inputs. Each is one net from a ``sg13g2_buf_16`` about 1 mm away down a column of four banks (``u_tcm/net34533`` drives A_DIN[18] of banks 4 to 7 from (1245, 1179) um to pins between y = 407 and 917 um), and repair_design judged it by its driver, while the far pins see 0.80 ns through the wire.

``flow/route_repair.tcl`` of commit ba80a74 gives every macro input still over 0.45 ns after repair_design a buffer of its own (``sg13g2_buf_8``) at the centre of such pins on its net, and ``make repair`` runs one round. The script was run once on r15's final layout (6 threads, outside the flow's folders, from r15's own extraction), and its database was then taken through the final report and GDS as the variant ``base_r17`` of r15's clone, followed by the views, every own check with its self-test, and ``signoff run signoff/lsc.toml --record -j 12``. That is what ``make repair`` and the rest of ``make signoff`` do at commit ba80a74, run by hand on r15's layout. No whole ``make signoff`` from an empty folder was run at this commit.

.. code-block:: text

   [INFO FLW-0944] clknet_0_reg_clk: 8 of 16 loads moved to clkbuf_0_reg_clk_copy.
   [INFO RSZ-0039] Resized 61 instances.
   [INFO RSZ-0038] Inserted 48 buffers in 123 nets.
   [INFO FLW-0945] Inserted 27 buffers at macro inputs over 0.45 ns.
   [INFO RSZ-0059] Removed 7 buffers.      [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 36 instances: 36 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0940] Rerouting 4411 nets after repair.
   detailed route 0 violations; antennas: 66 nets, 133 diodes, then 5 nets, 8 diodes, then 0
   == after repair     worst slack max 0.013   worst slack min 0.049   tns max 0.000

Verdict
-------

The whole sign-off run (41 minutes at 12 threads, DRC 2,389 s) ended in ``SIGNOFF FAIL``, because the slack check passed while ``signoff/pending`` still held its row from r16:

.. code-block:: text

   SIGNOFF FAIL lsc (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  slack        39 of 40 items passed, 158 s
           fail pending/*: nothing fails under the pending row lsc:slack: remove the row

The row was taken out, and ``signoff run --only slack,electrical`` on the same layout then read:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 154 s
   figures: period_ns=7.518 setup_slack_ns=0.012553 hold_slack_ns=0.066908
   fail slew/func/slow_1p08V_125C: 11 pins over; worst u_tcm/_3034_/A 1.352 ns (at most 1.2), ANTENNA_193/A 1.352 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tcm/u_bank5/u_macro/A_DOUT[11] 67.62 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_tcm/u_bank4/u_macro/A_DIN[17] 0.4868 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_tcm/u_bank4/u_macro/A_DIN[17] 0.3944 ns (at most 0.38)

Setup and hold are met at every corner in both modes. Every other check of the whole run passed except electrical, DRC included (see the table below). The 11 slow-corner slew pins are the loads of one fanout net in the TCM logic that repair_design added, with four antenna diodes on it. The macro inputs left are two TCM data bits whose buffer sits between banks 4 and 5, slightly over at the typical and fast corners only. Each miss stands in ``signoff/pending``.

Own checks all passed, self-tests included: scan shift through all eight chains of the repaired netlist, the four-state check, utilization 57.17%, 1,225 hold buffers (1.44%), 316 ports on their sides, no TopMetal2. The clock report gives ``clk`` 2.102 to 2.775 ns at the slow corner (skew 0.673 ns) and a worst tree slew of 0.494 ns, with no pin over 0.8 ns. Revision B figures: 83 nets over 0.8 ns of 82,624, no endpoint under 20 ps of fast-corner hold slack in either mode, placement density up to 98.3% with 222 of 1,453 bins over 70%.

=================================  ===========================  ===========================
Figure                             r16                          r17
=================================  ===========================  ===========================
setup, func, slow / typ / fast     -0.064 / +1.791 / +2.414 ns  +0.013 / +1.793 / +2.349 ns
setup endpoints, TNS, slow         10, -0.265 ns                0, 0
setup, shift, slow                 +2.008 ns                    +1.997 ns
hold, func, slow / typ / fast      +0.174 / +0.109 / +0.047 ns  +0.182 / +0.117 / +0.067 ns
hold, shift, slow / typ / fast     +0.237 / +0.138 / +0.072 ns  +0.237 / +0.138 / +0.072 ns
slew pins, slow / typ / fast       17 / 17 / 16                 11 / 2 / 4
capacitance pins, slow             4                            2
cell area, utilization             1,388,259 um2, 57.16%        1,388,638 um2, 57.17%
hold buffers                       1,225, 1.44%                 1,225, 1.44%
placed cells                       83,288                       83,308
port skew, typical clock slew      0.187 ns, 92.3 ps            0.186 ns, 100.4 ps
IR drop VDD / VSS                  0.08% / 0.07%                0.08% / 0.07%
DRC, LVS, antenna                  0, pass, pass                0, pass, pass
=================================  ===========================  ===========================

``runs/signoff.csv`` holds this run's figures (``--record``).
