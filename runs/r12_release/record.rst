r12: release run with repair on global routes
=============================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 6c22cec, with ``build/`` absent at the start. Against run r09 the flow changed in three places, each from a miss of r09 or r10:

- the clock-tree hook repairs slew and capacitance once and setup twice on a global route of the whole block, and hold afterwards on placement parasitics with a margin of 0.1 ns (r09 missed setup by 2.94 ns on nets that detour around the TCM banks, see r11 for the trial);
- the same hook moves every register that lies more than 150 um from its clock driver to the nearest leaf with room (r09 and r10 had TCM capture flops on branch nets up to 733 um from the buffer, at 218 and 560 ps of clock slew);
- rows stop 3 um short of every macro instead of 2 um (three NW.b1 markers in r09 and r10).

Synthesis took 0.8 minutes, floorplan 0.7, placement 11.8, clock tree 14.1, global route 7.7, detailed route 72.7 (two passes, with antenna repair between them), fill, final report and GDS 4.6, and the views about a minute. The flow's final report read setup -0.712 ns and TNS -33.5 ns at the slow corner (r09: -2.18 ns and -454 ns).

How the sign-off step ran
-------------------------

The Makefile of this commit ran ``signoff run`` without ``--record``. A watcher script was set to stop that step and start the same command with ``--record``, but it matched the shell that runs the own checks before it, stopped the make at ``check-clock`` and started the sign-off run at once. The own checks were then run with the same make targets and arguments on the same build, and all passed, self-tests included. The Makefile now passes ``--record`` itself.

The first sign-off run, already with ``--record``, ended:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 264 s
           fail pending/*: nothing fails under the pending row lsc:clocks: remove the row
   FAIL  drc          3 of 4 items passed, 2493 s
           fail pending/*: nothing fails under the pending row lsc:drc: remove the row
   SIGNOFF FAIL lsc (not signed off): 24 passed; failed: drc, clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Both failures were the pending rows of misses that this run had mended. The rows were removed and the whole sign-off run repeated with ``--record`` on the same build:

.. code-block:: text

   SIGNOFF OPEN lsc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Results
-------

.. code-block:: text

   fail setup/func/slow_1p08V_125C : -1.1844 ns (at least 0), u_lane_a/u_coal_buf/write_group[0].write_entry[0].stored_tag[0]$_DFF_P_/Q to u_lane_a/forward_queue[2][17]$_DFFE_PP_/D; 498 of 19342 endpoints miss, by 164.2 ns in all
   fail hold/func/fast_1p32V_m40C : -0.12747 ns (at least 0), u_lane_a/frame_inject$_DFF_PN0_/Q to u_lane_a/u_frame/u_macro/A_DIN[5]; 27 of 19338 endpoints miss, by 1.175 ns in all
   fail slew/func/slow_1p08V_125C : 441 pins over; worst u_lane_b/u_frame/u_macro/A_ADDR[7] 2.169 ns (at most 0.5952), u_compare/deferred_record[9]$_DFFE_PP_/SCD 2.189 ns (at most 1.2)
   pass slew/func/typ_1p20V_25C : 118.67 ps (at most 150), u_lane_b/frame_read_data[4]$_DFF_P_/CLK; 0 of 9275 pins over
   pass port_skew/func/slow_1p08V_125C/clk : 0.47457 ns (at most 0.5), sm_corrected$_DFF_PN0_/CLK at 2.786, mean 2.311; 0 of 439 port registers over
   pass drop/VDD : 0.10058 % (at most 3), 1.21 mV at clkbuf_7_105_0_clk_regs (1665.84, 1035.21)

The TCM write paths that set the worst slack of r09 and r10 no longer lead. The worst path now runs from a buffer entry's interval tag through the forwarding lookup of lane A's load path into the forwarding queue, about 30 cells and 8.0 ns of data path:

.. code-block:: text

        6  113.3506    0.7187    0.7061    3.6350 ^ u_lane_a/u_coal_buf/place37582/X (sg13g2_buf_1)
        2   54.1660    0.7275    0.7784    5.0746 ^ u_lane_a/u_coal_buf/_23043_/Y (sg13g2_nor2_1)
        8   99.2648    0.1727    0.3101    7.7415 ^ u_lane_a/u_coal_buf/place33622/X (sg13g2_buf_4)
                       0.0977    0.0003   10.3662 v u_lane_a/forward_queue[2][17]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

It is logic depth in the lookup stage, which the flow cannot repair, and the next change for it is in the RTL, with this report as its reason. Two placements set the worst electrical misses. Some TCM capture flops sit in the corridors instead of the channels, about 300 um from their DOUT pins (u_tcm/bank_capture[4][25] at x = 1689 um for a pin at x = 1388 um), which loads those pins with 93.9 fF against 64 fF. The frame macro's address pin of lane B is driven by a hold delay cell (sg13g2_dlygate4sd3_1) placed 366 um from it, at 2.17 ns of slew. The hold misses sit on frame and log macro inputs whose macro clock arrives late: the project's clock report puts lane A's frame macro clocks 0.213 ns after the register mean at the fast corner.

==============================  ===========================  ===========================  ===========================
Figure                          r09                          r10                          r12
==============================  ===========================  ===========================  ===========================
setup, func, slow / typ / fast  -2.942 / +0.950 / +1.977 ns  -1.647 / +1.621 / +2.316 ns  -1.184 / +1.680 / +2.232 ns
setup endpoints, TNS, slow      1,494, -930.4 ns             1,331, -391.1 ns             498, -164.2 ns
hold, func, slow / typ / fast   -0.115 / -0.180 / -0.189 ns  -0.039 / -0.015 / -0.084 ns  -0.046 / -0.056 / -0.127 ns
hold, shift, slow / fast        +0.215 / +0.033 ns           +0.124 / -0.084 ns           +0.246 / +0.020 ns
clock slew at typical           218.5 ps                     560.4 ps                     118.7 ps
port skew, clk, slow            0.131 ns                     0.517 ns                     0.475 ns
slew / capacitance pins, slow   707 / 107                    692 / 124                    441 / 96
DRC markers                     3                            3                            0
hold buffers                    220, 0.26%                   245, 0.29%                   779, 0.92%
cell area, utilization          1,366,606 um2, 56.07%        1,367,136 um2, 56.08%        1,380,479 um2, 56.38%
IR drop VDD / VSS               0.08% / 0.85%                0.08% / 0.87%                0.10% / 0.08%
==============================  ===========================  ===========================  ===========================

Own checks
----------

All passed on the final layout: the scan shift through all eight chains (7 x 1,313 or 1,314 flops and 79), the four-state check, utilization 56.38%, 779 hold buffers (0.92% of cell area), pin sides, no TopMetal2 shape, and every self-test. The clock report gives ``clk`` an insertion of 2.226 to 2.860 ns at the slow corner (skew 0.634 ns) and 1.012 to 1.528 ns at the fast corner (0.516 ns), the worst tree slew 0.520 ns, and no pin over 0.8 ns. The skew is wider than in r09 (0.334 ns), and it was not traced.

Revision B figures: 317 nets over 0.8 ns at the slow corner, 42 endpoints under 20 ps of fast-corner hold slack in func (worst -0.114 ns) and 16 in shift, and placement density up to 99.0% in a 50 um bin, with 172 of 1,460 bins over 70%.

Not run: the routed repair (``make repair``) and any revision B step.
