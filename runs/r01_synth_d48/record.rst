r01: first synthesis at COAL_DEPTH 48
=====================================

The full RTL was synthesized with the project flow (ORFS, Yosys with the slang front end, hierarchy kept, ABC area script, slow-corner Liberty) at the planned buffer depth of 48, to set the depth.

=======================  =============
Figure                   Depth 48
=======================  =============
cells (macros included)  67,363
flip-flops               10,233
clock gates              96
standard-cell area       1,017,730 um2
=======================  =============

The count is about twice the 31,000 instances of the requirements and of the plan's estimate (29,600 logic cells and 8,000 flops). The coalescing buffers take 19,568 cells each, where the plan had 7,300. Most of a buffer is the forwarding selection over all entries, the byte merge into the entry data and one release comparator per entry. The flop count is higher than planned because the hierarchy is kept, so the store-field copies for each group of eight entries and the decision flops beside the pins are not merged, as the timing plan needs.

The depth rule of the specification takes the accepted depth nearest 31,000 instances. Even the smallest accepted depth, 40, gives 61,088 cells (run r02), so the design stays above the requirement's size. No function was cut and nothing was added to reach a size. The depth is set to 40.

Not run: placement at depth 48.
