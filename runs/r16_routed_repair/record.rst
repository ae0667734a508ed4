r16: routed repair on the layout of run r15
===========================================

Run r15 left setup at -0.917 ns (48 endpoints), hold at -0.108 ns at one macro address pin, 90 slew pins, 4 capacitance pins and a clock root with a fanout of 16. The flow repairs before routing and estimates the nets it changes, so the last repair was moved onto the routed layout. ``make repair`` (commit f6248e3) was run on r15's clone at 12 threads, and after it the stages that ``make signoff`` runs after the final stage at that commit: the views, every own check with its self-test, and ``signoff run signoff/lsc.toml --record -j 12``. The flow up to the final stage was not run again, since it had not changed. A whole ``make signoff`` from an empty folder at commit f6248e3 was not run.

Trial on r13's layout
---------------------

The script was first tried on the final layout of run r13 (6 threads, outside the flow's folders). Extraction with the kit's rules and the capacitance scaled by 1.12 read setup -0.654 ns and TNS -58.43 ns, as sign-off had. The trial found four faults, each mended before the next attempt:

.. code-block:: text

   with scan_en free:                 scan enable tree buffered by repair_design, -1.02 ns at the functional clock
   incremental global route open:     [ERROR RSZ-0074] Failed to build tree from global routes ... found route to 1 pins, expected 2
                                      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   extraction in the same session:    [ERROR DRT-1010] Unsupported non-orthogonal wire ...
   pin swaps not rerouted:            [ERROR DRT-0206] checkConnectivity error. (five nets)

The repair now times functional mode, runs without an open incremental global route, extracts in a session of its own (``flow/extract.tcl``), compares the nets on every pin to find changed cells, and routes the block globally again with pin access. One round on r13's layout then read, from its own extraction after routing: setup -0.654 to -0.260 ns, TNS -58.4 to -1.78 ns, fast-corner hold -0.032 to -0.002 ns, 0 router violations and 0 antenna violations after two antenna rounds. Its estimate before routing had read +0.043 ns.

r16
---

The reg_clk root buffer got a copy for 8 of its 16 loads (FLW-0944). Each round's figures are from the script's own extraction, the final column from sign-off:

==================================  ==========  =====================  =====================  ==========
Figure                              before      after round 1          after round 2          sign-off
==================================  ==========  =====================  =====================  ==========
setup, slow (ns)                    -0.917      -0.000                 -0.064                 -0.064
TNS, slow (ns)                      -7.368      -0.000                 -0.265                 -0.265
hold, fast (ns)                     -0.107      +0.052                 +0.032                 +0.047
repair_design                       \           61 resized, 48 added   8 resized, 13 added    \
setup and hold repair               \           36 up, 7 removed,      6 up, 2 added          \
                                                7 added, 9 swaps,
                                                2 hold buffers
nets routed again                   \           2,666                  2,150                  \
diodes added                        \           74                     59                     \
==================================  ==========  =====================  =====================  ==========

The repair took 51.8 minutes for both rounds, each detailed route ending at 0 violations and each antenna check at 0, and the final report and GDS 4.1 minutes. The second round's own estimate before routing read +0.103 ns, and the reroute of its 2,150 nets cost 0.17 ns on the register file's control paths from ``u_commit/queue_head``. ``signoff run --only slack,electrical`` on the first round's database read setup -0.0002 ns at one endpoint, hold +0.071 ns, 15 slew pins and 2 capacitance pins at the slow corner, so the second round made setup worse and did not clear the macro inputs.

.. code-block:: text

   SIGNOFF OPEN lsc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   fail setup/func/slow_1p08V_125C : -0.064238 ns (at least 0), u_commit/queue_head[1]$_DFFE_PN0P_/Q to u_regs/inject_arm$_DFFE_PN0P_/D; 10 of 19410 endpoints miss, by 0.265 ns in all
   fail slew/func/slow_1p08V_125C : 17 pins over; worst u_lane_b/u_log_hi/u_macro/A_DIN[25] 0.785 ns (at most 0.5952), u_tcm/u_bank7/u_macro/A_DIN[11] 0.7815 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C : 4 pins over; worst u_tcm/u_bank5/u_macro/A_DOUT[10] 73.68 fF (at most 64), u_tcm/u_bank4/u_macro/A_DOUT[33] 67.36 fF (at most 64)
   fail slew/func/typ_1p20V_25C : 17 pins over; worst u_tcm/u_bank7/u_macro/A_DIN[11] 0.6273 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C : 16 pins over; worst u_tcm/u_bank7/u_macro/A_DIN[11] 0.5162 ns (at most 0.38)

Hold passes at every corner in both modes, and the fanout miss is gone. Every remaining slew pin is a macro input. A TCM data input is one net from a ``sg13g2_buf_16`` about 1 mm away down a column of four banks (``u_tcm/net34533`` in r15), and the repair sized it by its driver's slew, while the far pins see the wire. The capacitance misses are TCM data outputs whose capture flop stands about 100 um from the pin.

Own checks all passed, self-tests included: scan shift through the eight chains of the repaired netlist, the four-state check, utilization 57.16%, 1,225 hold buffers (1.44%), 316 ports on their sides, no TopMetal2. The clock report gives ``clk`` 2.103 to 2.767 ns at the slow corner (skew 0.665 ns) and a worst tree slew of 0.479 ns. Revision B figures: 69 nets over 0.8 ns, no endpoint under 20 ps of fast-corner hold slack in either mode, placement density up to 98.3% with 222 of 1,453 bins over 70%.

=================================  ===========================  ===========================
Figure                             r15                          r16
=================================  ===========================  ===========================
setup, func, slow / typ / fast     -0.917 / +1.561 / +2.121 ns  -0.064 / +1.791 / +2.414 ns
setup endpoints, TNS, slow         48, -7.37 ns                 10, -0.265 ns
hold, func, slow / typ / fast      +0.093 / -0.047 / -0.108 ns  +0.174 / +0.109 / +0.047 ns
hold, shift, slow / typ / fast     +0.237 / +0.139 / +0.073 ns  +0.237 / +0.138 / +0.072 ns
slew / capacitance / fanout, slow  90 / 4 / 1                   17 / 4 / 0
cell area, utilization             1,385,714 um2, 57.10%        1,388,259 um2, 57.16%
placed cells                       83,089                       83,288
port skew, typical clock slew      0.164 ns, 92.0 ps            0.187 ns, 92.3 ps
IR drop VDD / VSS                  0.08% / 0.08%                0.08% / 0.08%
DRC, LVS, antenna                  0, pass, pass                0, pass, pass
=================================  ===========================  ===========================

Next: one round only, and a buffer beside the far macro inputs of each such net (run r17).
