r06: global route without overflow, stopped in the hold repair after it
=======================================================================

The flow from the floorplan on the synthesis of r05 (RTL of commit c94d085, variant ``fix``), 8 threads, with the channel floor raised to 70 um and the core sized for a growth of 1.34 (commit after c94d085, flow/floorplan.py). The core is 2,676.5 x 1,670.8 um (1.602:1), both channel kinds 71.8 um wide.

=====================================  =================  ==================
Stage                                  Setup WNS (ns)     Utilization
=====================================  =================  ==================
detailed placement, slow corner        -0.65 (TNS -0.71)  52%
after the tree and its repair          +0.001             56%
after global route and setup repair    -0.639             \
=====================================  =================  ==================

Global routing finished with no overflow:

.. code-block:: text

   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Metal2      563441   224732     39.89%      0 /  0 /  0
   Metal3      722773   351584     48.64%      0 /  0 /  0
   Metal4      568064   124093     21.84%      0 /  0 /  0
   Metal5      717815   155431     21.65%      0 /  0 /  0
   Total      2572093   855840     33.27%      0 /  0 /  0
   Total wirelength: 7754392 um

Two faults stopped the run before detailed routing:

- Setup after global route, with routed parasitics, is -0.639 ns at u_lane_b/u_coal_buf/full_of_open, with 158 endpoints still failing after the repair. It is the path of r04 again. Taking the next open tag out of the entry compare was not enough once the wires are real, because the hold decision of the record in R1 still waits for the buffer match. The next change is in the RTL: the deadlock check has to be computed from registered state only, or given a cycle of its own.
- Hold repair after global route started at -0.944 ns with 1,384 failing endpoints. The worst ones are TCM macro address inputs (u_tcm/u_bank2/u_macro/A_ADDR[0], then u_tcm/u_bank3/u_macro/A_ADDR[3]). It was still at -0.566 ns after 190 iterations when the run was stopped, so that the work could be handed over between runs. The macro clock pins hang on the register-tree leaf nearest to each pin, so their arrival is not balanced against the registers that drive the macro inputs. The clock-tree report of our own has not been run on this tree yet. A leaf buffer of its own for each macro, balanced against those registers, is the next change.

Not reached: detailed routing, fill, GDS and every check on the final layout.

.. image:: cts.png
