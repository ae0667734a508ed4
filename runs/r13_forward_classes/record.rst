r13: forwarding classes in the match cycle, release flow
========================================================

``make signoff NUM_CORES=8`` on a fresh clone, with ``build/`` absent at the start, first of commit f1e9b7b and then, after that flow stopped in the clock-tree stage, of commit bf12f12 on the same clone. Against run r12 the RTL changed once and the flow in four places, each from a miss of r12:

- RTL (6efe5ec): the coalescing buffer forms the forwarding byte classes in the match cycle and registers them, so the cycle after the match only ranks the classes and selects the data (r12: setup -1.184 ns on 306 forwarding-queue endpoints, about 30 cells);
- the clock-tree hook takes out strings of three or more single-load rebuffer cells after each setup repair (r12: four strings of 7 to 21 cells, one of them 1.6 ns on the log read path into the commit queue);
- hold is repaired with a hold uncertainty of 0.25 ns at the write clock pins (A_CLK) of the six two-port macros (r12: 27 hold misses at the fast corner on their inputs, worst -0.127 ns);
- slew and capacitance are repaired again after hold repair (r12: a hold delay cell 366 um from a frame address pin, 2.17 ns of slew);
- slew and capacitance are repaired with a 20% margin (r12: 441 slew and 96 capacitance pins over once extracted).

The first invocation (commit f1e9b7b) stopped in the clock-tree stage with signal 11 in ``GlobalRouter::addDirtyNet``, called from detailed placement inside an incremental global route right after hold repair had inserted 1,035 cells on placement parasitics. Commit bf12f12 repairs slew after hold on placement parasitics instead, between two detailed placements, and ``make signoff`` was started again on the same clone. Its synthesis result was up to date and kept; floorplan and every later stage ran again. From there ``make signoff`` ran as one command to its verdict: the flow, the views, every own check with its self-test, and ``signoff run signoff/lsc.toml --record -j 8``.

Synthesis took 0.8 minutes (first invocation), floorplan 0.6, placement 11.2, clock tree 22.8 (two setup repairs of 10 and 6 minutes), global route 5.9, detailed route 60.8 (two passes, with antenna repair between them), fill, final report and GDS 4.0. The second invocation ran 150 minutes at 8 threads, the sign-off run about 40 of them, most of it DRC (2,359 s). The flow's final report read setup -0.16 ns and TNS -2.35 ns at the slow corner, where sign-off read -0.654 ns on the same layout (see below).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN lsc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Results
-------

.. code-block:: text

   fail setup/func/slow_1p08V_125C : -0.65394 ns (at least 0), u_lane_a/u_coal_buf/lookup_address[0][24]$_DFF_P_/Q to u_lane_a/u_coal_buf/class_has[14]$_DFF_PN0_/D; 391 of 19406 endpoints miss, by 58.43 ns in all
   fail hold/func/fast_1p32V_m40C : -0.016307 ns (at least 0), u_lane_a/frame_inject$_DFF_PN0_/Q to u_lane_a/u_frame/u_macro/A_DIN[6]; 1 of 19402 endpoints miss, by 0.01631 ns in all
   fail slew/func/slow_1p08V_125C : 179 pins over; worst u_commit/place35702/A 2.66 ns (at most 1.2), ANTENNA_25/A 2.66 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C : 16 pins over; worst u_commit/_5881_/X 414.6 fF (at most 300), u_tcm/u_bank5/u_macro/A_DOUT[18] 76.6 fF (at most 64)
   fail slew/func/fast_1p32V_m40C : 2 pins over; worst u_tcm/u_bank1/u_macro/A_DIN[13] 0.5005 ns (at most 0.38), u_tcm/u_bank0/u_macro/A_DIN[13] 0.4994 ns (at most 0.38)
   pass slew/func/typ_1p20V_25C : 77.981 ps (at most 150), u_lane_a/marker_crc[18]$_DFFE_PP_/CLK; 0 of 9307 pins over
   pass port_skew/func/slow_1p08V_125C/clk : 0.24245 ns (at most 0.5), sm_uncorrectable$_DFF_PN0_/CLK at 2.559, mean 2.317; 0 of 439 port registers over
   pass drop/VDD : 0.07775 % (at most 3), 0.933 mV at u_tcm/place32989 (1038.7, 1156.19)
   pass drop/VSS : 0.078167 % (at most 3), 0.938 mV at clkbuf_3_6_1_clk_regs (1657.2, 1016.43)
   pass drc : 3 of 3 items passed, 2359 s

The forwarding lookup no longer leads (r12: -1.184 ns). The worst paths now end at the new class registers of lane A, in the match cycle: from a group's copy of the lookup address through the address compare and the class reduction over 40 entries, 20 cells and 6.7 ns of data path. Weak drivers on long wires take much of it, each about 100 fF on a ``buf_1``:

.. code-block:: text

        3   92.0143    0.5867    0.7256    3.1846 ^ u_lane_a/u_coal_buf/lookup_address[0][24]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8  118.0601    0.7426    0.7037    4.9201 ^ u_lane_a/u_coal_buf/place40392/X (sg13g2_buf_1)
        3  105.7047    0.6712    0.6625    8.0897 ^ u_lane_a/u_coal_buf/place34022/X (sg13g2_buf_1)
        1   22.1700    0.3209    0.3418    9.8954 ^ u_lane_a/u_coal_buf/_20714_/Y (sg13g2_nor2_1)
                                          -0.6539   slack (VIOLATED)

Endpoint groups at the slow corner in func (from sign-off's ``sta.tsv``), worst first:

==============================================================================  ==========  =========
Endpoints, from start points                                                    worst (ns)  endpoints
==============================================================================  ==========  =========
lane A ``class_has`` from ``lookup_address``, ``write_tag``, ``write_address``      -0.654      15
``u_regs/count`` from lane A ``log_hi_capture``                                 -0.462      28
lane A ``forward_queue`` from ``lookup_oldest``                                 -0.400      86
lane B buffer R2 and P registers from ``u_commit/queue_head``                   -0.386      127
==============================================================================  ==========  =========

The one hold miss is lane A's frame macro A_DIN[6] at the fast corner (-0.016 ns), where the macro clock arrives 0.22 ns after its launching register's. The slow corner's slew misses are mostly at antenna diodes and placement buffers in the commit, compare and TCM logic; the worst is ``u_commit/place35702/A`` at 2.66 ns, and the worst load ``u_commit/_5881_/X`` at 414.6 fF against 300 fF. TCM data outputs over 64 fF fell from 96 to 15 (worst ``u_tcm/u_bank5/u_macro/A_DOUT[18]`` at 76.6 fF).

The gap between the flow and sign-off
-------------------------------------

Sign-off's corners check notes that the kit's extraction rules are nominal, and that its slow and fast corners take the wires at 1.12 and 0.88 times their capacitance. The platform's wire values in the flow are nominal at every corner, so the flow's repairs stop short at the slow corner: its final report read -0.16 ns where sign-off read -0.654 ns. The next flow change, ``flow/layer_rc.tcl``, scales the flow's wire capacitance per corner in the same way; it was tried to global route only (run r14).

==============================  ===========================  ===========================  ===========================
Figure                          r10                          r12                          r13
==============================  ===========================  ===========================  ===========================
setup, func, slow / typ / fast  -1.647 / +1.621 / +2.316 ns  -1.184 / +1.680 / +2.232 ns  -0.654 / +1.872 / +2.493 ns
setup endpoints, TNS, slow      1,331, -391.1 ns             498, -164.2 ns               391, -58.4 ns
hold, func, slow / typ / fast   -0.039 / -0.015 / -0.084 ns  -0.046 / -0.056 / -0.127 ns  +0.177 / +0.077 / -0.016 ns
hold, shift, slow / fast        +0.124 / -0.084 ns           +0.246 / +0.020 ns           +0.197 / +0.054 ns
clock slew at typical           560.4 ps                     118.7 ps                     78.0 ps
port skew, clk, slow            0.517 ns                     0.475 ns                     0.242 ns
slew / capacitance pins, slow   692 / 124                    441 / 96                     179 / 16
DRC markers                     3                            0                            0
hold buffers                    245, 0.29%                   779, 0.92%                   1,035, 1.23%
cell area, utilization          1,367,136 um2, 56.08%        1,380,479 um2, 56.38%        1,371,480 um2, 56.78%
core                            \                            2,674.56 x 1,674.54 um       2,664.00 x 1,663.20 um
IR drop VDD / VSS               0.08% / 0.87%                0.10% / 0.08%                0.08% / 0.08%
==============================  ===========================  ===========================  ===========================

Synthesis gave 59,804 cells (r12: 61,605) and 9,307 registers (r12: 9,275, the 32 new class registers). The floorplan script sizes the core from the synthesized area, so the core shrank slightly and utilization rose to 56.78%. The final layout has 82,340 placed cells and a die of 2,684.16 x 1,685.88 um.

Own checks
----------

All passed on the final layout, self-tests included: the scan shift through all eight chains (1,318 or 1,319 flops in each ``clk`` chain and 79 in the ``reg_clk`` chain), the four-state check, utilization 56.78%, 1,035 hold buffers (1.23% of cell area), pin sides (316 signal ports) and no TopMetal2 shape. The clock report gives ``clk`` an insertion of 2.243 to 2.655 ns at the slow corner (skew 0.411 ns; r12 0.634 ns) and 1.022 to 1.336 ns at the fast corner (0.313 ns), the worst tree slew 0.309 ns, and no pin over 0.8 ns.

Revision B figures: 280 nets over 0.8 ns at the slow corner, 7 endpoints under 20 ps of fast-corner hold slack in func (worst -0.008 ns) and 6 in shift, and placement density up to 99.2% in a 50 um bin, with 230 of 1,453 bins over 70%.

Not run: the routed repair (``make repair``) and any revision B step.
