Santolina-LSC specification
===========================

Santolina-LSC is the lockstep checker partition of a safety microcontroller. The microcontroller runs each control task on two cores with different instruction sets, and this block decides whether the two cores agree before their results reach the shared 8 KB data TCM. It is one hardened level, ``lsc``, implemented flat in IHP SG13G2 at 133 MHz at the slow corner (1.08 V, 125 C).

What the block does at its ports and registers is specified in Interface of the lockstep checker. This document gives the structure that implements it, the floorplan, the clocking and the budgets from which the sizes and margins follow.

Units
-----

=================  ======  ==========================================================================
Unit               Count   Function
=================  ======  ==========================================================================
lsc                1       top: ports, reset synchronizers, decision flops beside the pins
lsc_lane           2       record intake, log writer, CRC-32 of block IDs, frame writer, load pipeline
lsc_coal_buf       2       ``COAL_DEPTH`` entries of word address, interval tag, strobes, data, log index
lsc_compare        1       entry compare, signature and canonical frame compare, decision
lsc_commit         1       drains decided intervals from the logs into the TCM, merges partial stores
lsc_tcm            1       eight banks, per-bank arbitration, TCM error injection
lsc_regs           1       register file, counters, retry hold, error injection controls
lsc_reg_port       1       four-phase front end in the ``reg_clk`` domain
lsc_secded64       \       (64,57) Hsiao code of the log entries
lsc_secded39       \       (39,32) Hsiao code of the TCM words
lsc_sram_2p        6       two-port macro wrapper
lsc_sram_1p        8       one-port macro wrapper
lsc_clock_gate     \       ``sg13g2_slgcp_1`` wrapper, one per buffer entry
lsc_sync           \       two-flop synchronizer
lsc_reset_sync     2       reset synchronizer with ``test_mode`` bypass
=================  ======  ==========================================================================

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Count
     - Size (um)
     - Use
   * - u_lane_a/u_log_lo, u_log_hi (and B)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - store log, 256 entries of a 64-bit codeword
   * - u_lane_a/u_frame (and B)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - two copies of each of 128 frame words
   * - u_tcm/u_bank0 to u_bank7
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 8
     - 596.48 x 118.78
     - data TCM, 39 of 48 bits used

The macro area is 6 x 96,267 + 8 x 70,850 = 1,144,400 um2. Every wrapper ties the BIST inputs to 0, ties A_DLY and B_DLY to 1 as the macro datasheet requires, and holds MEN low while ``scan_en`` is high so that shifting never writes a macro. Port A of a two-port macro writes and port B reads.

All pins of a macro lie on one long edge. Clock-to-DOUT is 5.3 ns at the slow corner, which leaves about 1.3 ns of the 7.518 ns period after setup, derate and uncertainty. Each DOUT bit is therefore captured by a flop placed beside its pin with no logic in between, and every path that follows starts from that flop.

Record path
-----------

Each lane takes one record per cycle.

=====  ==============================================================================================
Stage  Work
=====  ==============================================================================================
R0     the record is registered beside the pins; store fields are registered again in one copy for
       each group of eight buffer entries
R1     store: buffer match and update across all entries (address compare, hit reduction, allocate
       select, entry write enable); log entry encoded and presented to port A of both log halves;
       the record is handed to the compare engine; block ID: CRC step; frame word: frame write
R2     log entry written
=====  ==============================================================================================

The store fields are copied at R0 because the Liberty fanout limit is 8 and the match-and-update cycle has no room for a buffer tree. At ``COAL_DEPTH`` = 48 there are six copies.

``a_rec_ready`` is a flop. An input-to-ready path would have 7.518 - 3.4 - 3.0 - 0.225 = 0.89 ns, which is not enough for any stall decision. The holds that follow from counts alone are decided for the next cycle. Ready falls while the next record accepted would belong to interval k+3 of its core before k is decided, or to interval k+8 before k is written or dropped, counting the markers still in R0 and the second register. It also falls in the cycle after a frame record is accepted that must wait for a decision, from the record's type bits at the port, which reach the ready flop through a few gates of the 3.89 ns input budget. A store can be held at R1 for a buffer entry, a full log or a load's lookup, and such a hold can last until the other core's marker lets an older interval commit. Ready therefore also falls for the next cycle whenever the store that will then be in R1 (accepted now, moving up from the second register, or held now) could be held: the pending register is occupied, no entry is free while the store in R1 finds no entry of its interval for its word, the log is full or will be after the store in R1 while the commit writes no entry, or a load still owes its lookup. None of this applies while the record then in R1 is sure to be dropped (a rollback before the restart marker, the core's own protocol error, the holds). The free-entry term is an OR over the entries' valid flops, gated by the R1 store's buffer match, and the other terms come from flops and the slots' lookup state. The held store's own term passes through the R1 hold and the free-entry term through the buffer match, so the match reaches the ready flop on two paths, and their slack is the layout's to show. The rule is pessimistic only behind a store that has been accepted: while the buffer is full, a store that merges into an entry of its interval costs no cycle and one that goes aside costs one, ready never falls ahead of a store, and an interval of exactly the buffer depth still closes at one record per cycle (design review R9). The one hold left at R1 is the one-cycle second-copy read, for which a second register behind R1 takes the record accepted in the same cycle, and ready falls in the next cycle. An accepted marker therefore reaches R1 in the cycle after its handshake, or one cycle later behind a record held by a second-copy read.

A store that finds no free buffer entry moves into a pending-update register and the record stream carries on. It is written into the log and compared like any other store, so a marker behind it reaches the decision on time. Only a second store behind the pending one is held at R1. The pending store enters the buffer when an entry is freed, and is discarded if its own TCM write has already happened by then.

Coalescing buffer
-----------------

Each entry holds one word of one interval: a valid bit, the word address [10:0], a 3-bit interval tag, four byte strobes, 32 data bits and the 8-bit log index of the latest store to that word. A store merges into the entry with its address and tag, or allocates a free entry. Each entry has its own clock gate, enabled by its write enable.

An entry is freed at the edge of the TCM write whose log index equals the entry's latest log index, never earlier, so a load that misses the entry reads the TCM after that write. This frees the buffer word by word during a drain. On a rollback every entry of a dropped interval is freed.

The tag is three bits because at most eight intervals of a core can be in the buffer and log at once. At most three of them are undecided, which bounds the compare's summary table to four slots per core, and the others are decided and waiting for, or in, the drain. The port takes no record of interval k+8 until interval k is written or dropped, so tags never alias. Intervals are counted modulo 16 in the lanes and in the commit engine, which queues up to eight agreed intervals.

A load reads the buffer once, in L1, unless an older store of its core to the same word waits in the pending register; it then waits until that store has entered the buffer. In the retry hold and in HOLD_UNC, where the commit may free no entry, it does not wait, and takes that store's bytes from the pending register, ranking above every entry: no younger store to that word has entered the buffer, since a store that needs a new entry is held while the pending register is occupied. The older stores that have not yet left R1 are still in R1 or in the second register, and their bytes are taken from there and rank above every entry and the pending register, the second register above R1. A younger store waits at R1 until the lookup is done. Each load slot keeps a flag, registered with the slot, that its word is the word in the pending register, so no address compare lies on the path of the lookup decision. For each byte the entry of the youngest interval that holds the byte wins. Because an interval has at most one entry for a word, each of the eight age classes gives at most one match per byte. The lookup takes two cycles. In the match cycle the address is compared with every entry, and for each byte the buffer registers which age classes hold it among the matching entries, taken from the entries' strobes and tags as they will stand after that edge. In the next cycle the youngest such class wins each byte, and one AND-OR over the entries selects its data. Until run r12 the class reduction also lay in the second cycle, and that path missed setup by 1.18 ns at the slow corner. The forwarded bytes are kept while the load waits for its bank.

Compare and decision
--------------------

Store i of an interval is compared when the later of the two cores sends it. That record is taken live from its lane, and the other core's entry is read from its log on port B. The compare takes four cycles: read, capture beside the macro, transport and correction, compare. At most one log is read for compare in any cycle, so the commit engine always finds the other log free. When store i of both cores leaves R1 in the same cycle, the two live records are compared and no log is read.

Canonical frame words are compared in the same way on the frame memories. The compare has priority over a frame load on port B.

Each frame word has a select bit, which names the half holding its verified copy, and a pending bit. A frame record writes the other half and sets pending. An agreeing decision flips the select bit of every pending word, and a rollback clears the pending bits. A verified-frame load reads the selected half, and the compare reads the other one. This costs 256 flops per core and keeps the verified value of a word that an interval does not rewrite.

A protocol error reaches the compare twice: unregistered in its check cycle, so that a mismatch decided in that cycle reports it as well, and registered one cycle later, which starts the protocol rollback. The compare then also takes from the other lane the number of its closing markers that were accepted before the check but have not yet left R1. The intervals that those markers close are decided before the protocol rollback.

Each core's CRC and canonical count are sealed at its marker. The decision is loaded at the end of cycle 4 after the later marker's handshake, or of cycle 5 when a second-copy read holds that marker or the record ahead of it in R1, into the commit engine and into copies placed beside the ``a_rollback``, ``b_rollback`` and ``sm_`` pins. Those copies are the output flops, so the rollback is on the pins in cycle 5, or 6 at the latest, and the output budget of 3.19 ns is spent on the pad wire alone.

Commit
------

The commit engine reads entries from the free log ahead of its TCM writes, before their interval is decided, and corrects and queues them, with up to four entries read and not yet written. The decision flop gates the bank write enables directly, with no bank input register. The first word is written at the end of cycle 5 and the last of n full words at the end of cycle n + 4, so ``sm_commit`` comes in cycle n + 5 and the overhead is 5 cycles against the requirement of 6.

A partial store is merged by a read and a write of its bank. An entry that is uncorrectable in the free log is read again from the other log, and the compare yields its port for that cycle. The commit engine does not begin interval k while a load that was accepted before its own core's marker of k has taken its forwarded bytes and still waits for its bank. Such a load must not read a younger store of its own interval from the TCM. Loads that have not yet looked up never hold the commit back, so loads alone cannot stop it. At a rollback a load keeps its interval if that interval is agreed, by age from the oldest interval not yet written, and otherwise takes the first undecided one.

Each lane registers this start block from its load slots' next state, once against the interval that the commit engine drains now and once against the one after it, and the commit engine selects one with a flop of its own drain step. The block is thus the same in every cycle as a test of the slots themselves, but no path runs from one lane through the write decision and the bank arbiter into the other lane in one cycle (run r07).

The register file's counters take their events and clears through one register stage. The uncorrectable event of the commit engine's read decoder, which the placer puts beside lane B's log, reached the counters west of the TCM column across the column and then through the saturating increment in one cycle, and missed setup at global route by 0.62 ns in run r28 and by up to 1.47 ns in the trials of run r29. A counter therefore shows an event one cycle later, and because the clear takes the same stage, a clear still wins over an event of its own cycle.

Load path
---------

=====  ==============================================================================================
Stage  Work
=====  ==============================================================================================
L0     request registered beside the pins
L1     buffer lookup; address carried to its bank; the arbiter drives the macro pins and the macro
       latches the address at the end of the cycle
L2     SRAM read; DOUT captured beside the macro
L3     word carried back to the lane; one of eight banks selected
L4     SECDED correction, forwarded bytes merged, response registered
=====  ==============================================================================================

The response is on the port in cycle 5. There is no bank input register, because with one the response would arrive in cycle 6. The L1 route from a core's load pins to the far bank is about 2.3 mm and is budgeted as a delay (see Budgets). A load that loses its bank, or that waits for a store of its word in the pending register, holds at L1.

Clocks
------

======== ========== ============ ==================================================
Clock    Period     Mode         Sinks
======== ========== ============ ==================================================
clk      7.518 ns   func         every flop but the register front end, 20 macro clock pins
reg_clk  20 ns      func         ``lsc_reg_port`` only
both     40 ns      shift        scan shift, ``scan_en`` = 1 and ``test_mode`` = 1
======== ========== ============ ==================================================

The macros have 20 functional clock pins: A_CLK and B_CLK of the six two-port macros and A_CLK of the eight TCM banks. They are found by query and hang on the register tree, not on a separate macro tree. Only the read clocks (B_CLK of the two-port macros and the TCM clocks) may be clocked early, for the DOUT paths with the least slack. A_CLK of a two-port macro only writes and is balanced with the flops.

The tree builder measures wires straight across the macros, so a branch that feeds leaves on both sides of the TCM column is later routed around it and arrives late. In run r06 two banks hung on such a leaf and were clocked 0.57 ns after the registers at the fast corner, which left hold at their address pins beyond repair. The clock-tree hook therefore picks each macro's leaf by its distance to the pin plus the spread of the net that feeds the leaf buffer, gives no leaf two macros, and then measures every macro clock pin on a global route of the whole block. A pin that arrives more than 80 ps after the median register moves to the leaf within 400 um whose registers arrive closest to that median.

The tree builder also hangs a few registers directly on branch nets. In run r09 one TCM capture flop sat 733 um from its branch buffer, across two banks, and saw 218 ps of clock slew at the typical corner. The hook moves every register that lies more than 150 um from its clock driver to the nearest leaf with room below the same root buffer, because the branch that feeds the clock gates arrives earlier than the register branch.

The tree is built to a transition of 0.8 ns or less at the slow corner. The base constraints set this with ``set_max_transition -clock_path``, and it is measured at every clock-tree pin of the final layout, because revision B freezes the tree and limits core nets to 0.8 ns.

The coalescing buffers have one clock gate per entry in the RTL. The placer keeps each bit of the 40 entries together, because the forwarding select of bit j reads bit j of every entry, so the 57 registers behind one gate spread over about 900 x 370 um. Left whole, every gate output got a tree of its own from the tree builder, about 33 ``sg13g2_buf_16`` each and 2,640 in all, which made up 17% of the area in the densest bins of run r28. The flow therefore splits each gate that drives more than the fanout limit on the first global placement, before the timing-driven one (``flow/gate_split.tcl``). Its registers are halved along the longer side of their box until every group holds at most eight, and each group gets a copy of the gate, with the gate's clock, enable and test enable, and one buffer between the copy and the registers. Every copy still gates the same entry. The buffers are marked dont_touch, because the timing-driven placement takes every buffer out before it starts. A group of eight still spans up to 1,200 um once placed, and behind ``sg13g2_buf_4`` run r35's routed layout read up to 403 ps at register clock pins at the typical corner, against sign-off's 150 ps. On the final global placement each buffer therefore takes the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose estimated slow-corner slew at its registers is 0.18 ns or less, with 0.2 ns assumed at the gate's clock input, and a group that misses with ``sg13g2_buf_16`` is halved again, the far half with a new gate copy and buffer of its own (``flow/gate_buffers.tcl``). The estimate read 0.687 ns where r35's routed layout read 403 ps, so 0.18 ns stands for about 105 ps at the typical corner. The tree builder leaves the gate and buffer nets alone, and it clusters the gates eight to a leaf within 150 um, as it clusters registers.

The tree places a buffer every 300 um of branch (``CTS_BUF_DISTANCE``). With one every 100 um, run r28 had 16 or 17 ``sg13g2_buf_16`` between the root and every register and an insertion delay of 2.2 to 2.7 ns at the slow corner, while no stage read more than 0.07 ns of slew. After the tree is built, the clock-tree hook moves a leaf whose input arrives more than 60 ps after the median leaf to the nearest branch of the same depth with room, when that branch is well closer. In r28 one branch buffer east of the TCM column fed leaves on its west side 431 to 802 um away, 0.47 ns per stage against 0.12 ns elsewhere. The hook also splits every tree driver over the fanout limit into buffers of up to eight loads each. The H-tree of ``reg_clk`` spans only 171 x 106 um, so none of its branches is long enough for a buffer and its root drove all 16 leaves, which the routed repair mended only with a copy.

The register skew of ``clk`` is held to 0.30 ns at the slow corner in func, as measured by ``make check-clock-skew`` on the final layout. Skew costs setup where the capturing register is clocked early and hold where it is clocked late, and the budgets fill every cycle with logic and wire up to the 0.225 ns of uncertainty, with a written remainder only on the SRAM read (about 1.3 ns). With a buffer every 300 um the insertion delay is about 1.8 ns. Sign-off's derate of 5% alone can set two branches of that length 0.09 ns apart, and two tree stages of difference in build, one level and one long leaf wire, add about 0.2 ns. That gives 0.30 ns, 4% of the period. ``make check-clock-skew`` fails above it. The macro clock pins are listed with their latencies and not counted, since the read clocks may be early by design. At the end of the tree stage no driver of a clock tree drives more than the fanout limit of 8, and the final layout holds no copy of a clock buffer made by the routed repair (``make check-tree-fanout``).

A register that is still within 50 ps of failing setup after the routed repair can be clocked later, by ``sg13g2_buf_1`` cells of its own between its leaf and its clock pin (``flow/route_close.tcl``). This is done only where the paths that the register launches keep 0.2 ns of setup slack beyond the delay added and its data inputs keep 0.1 ns of hold, never at a register that a port reaches in one stage, whose clock sign-off holds within 0.5 ns of the other port registers, and hold is repaired after it in both modes. The registers that need it are those fed from lane B across the TCM column whose leaves are among the earliest of the tree. In run r31 they were ``u_regs/both_applied[1:0]``, ``u_regs/inject_arm`` and ``u_lane_b/log_inject``, clocked at about 1.64 ns while their launching registers in lane B were clocked at 1.82 ns. These buffers belong to the clock tree, so revision B keeps them frozen.

The register request crosses into ``clk`` through a two-flop synchronizer. Address, write enable and write data are held stable until the acknowledge and cross as qualified data. The acknowledge returns through a two-flop synchronizer, and the read data is held stable while it is high. Every crossing and asynchronous input is bounded by ``set_max_delay`` of 7.5 ns, one core clock period.

Resets and test
---------------

Each reset has a synchronizer with asynchronous assertion and synchronous release, bypassed when ``test_mode`` is high. The commit engine, the TCM arbiter and the injection controls take a second copy of ``rst_n`` that passes two more flops and so also asserts at a ``clk`` edge. The TCM bank pins come from these flops and the commit engine's queue without logic from any asynchronously cleared flop, so no bank pin changes between edges when ``rst_n`` falls during a write, and the macros never see an address, data or enable change inside their setup window. The first of the two flops can sample the falling reset and is resolved by the second. The commit engine keeps writing agreed words for the two edges before its reset. The minimum low time of 4 cycles in Interface of the lockstep checker (Resets) covers both synchronizer flops and the two flops of this copy. The frame select bits have no reset, so that ``rst_n`` keeps the verified frame. While the ``clk`` domain is in reset the four ready outputs are low and the front end gets no acknowledge.

Scan replaces every flop. There are eight chains: seven in the ``clk`` domain of equal length, stitched by location, and one in the ``reg_clk`` domain. No chain crosses a clock domain or ends on a synchronizer's first stage. In ``shift`` both clocks run at 25 MHz.

Floorplan
---------

The outline is a rectangle of 1.6:1, wider than tall, sized for 56% utilization, where utilization is standard-cell area (without fill or decap) plus macro area over the core area of the final layout. With about 830,000 um2 of cells after scan, clock tree and repair:

- core area = (1,144,400 + 830,000) / 0.56 = 3,525,700 um2;
- height = sqrt(3,525,700 / 1.6) = 1,484 um, width = 1.6 x 1,484 = 2,375 um.

The first synthesis corrects the cell area and the floorplan script recomputes the outline from it. Run r05 measured a growth of 1.33 from the scan netlist to the layout after the clock tree, so the script sizes the core for 1.34 times the scanned synthesis area (about 1,360,000 um2 at ``COAL_DEPTH`` = 40).

The macros sit where their data flows:

- Core A's macros are stacked at the north-west corner, flush with the north and west edges: the frame memory with pins down, a 90 um channel, the log high half with pins up into that channel, a 10 um gap, and the log low half with pins down toward the lane logic. The stack is 703 um wide and about 480 um tall. Core A's lane logic lies below it, and A's ports are on the west edge between y = 300 and 800 um.
- Core B mirrors core A on the east side.
- The eight TCM banks form one column in the middle, 596 um wide, from the north edge down, as four face-to-face pairs (upper bank pins down, lower bank pins up) with one 60 um channel each and 10 um between the backs of the pairs. The column is about 1,220 um tall. The DOUT capture flops and the last gates of each bank's arbiter are placed in the channels.
- Two corridors of about 185 um run between the TCM column and the lane macros. A region of about 596 x 260 um lies below the column and holds the compare engine, the commit engine and the register file, with the register front end at the south edge.
- The register port, the safety-manager outputs, the DFT ports, the clocks and the resets are on the south edge, centred.

The channel width was first derived from the pins that it serves, as below, and gave 60 um. Global routing of run r05 overflowed by one track at the mouths of the middle TCM channel and of lane B's channel, because each bank input has three sources (both lanes and the commit engine) and every capture flop output also leaves the channel. The floor is now 70 um, and 90 um for the lane channels. A lane channel has one open end, through which the pins of both macros and the compare's reads of them leave, and in run r33 global routing overflowed in 94 regions within the first 100 um of lane B's channel. A global route of the placed database found congestion at the same place in run r33 and none in run r34, which has 90 um lane channels. A face-to-face pair of banks has 2 x (8 address + 39 data in + 39 data out + 3 controls + clock) = 180 used signal pins, and the tied pins need a tie cell each. Along the 596 um channel Metal3 and Metal5 give 60 / 0.42 = 142 tracks each, 284 in all, against 180 signals entering from the two ends. The 78 capture flops and about 100 arbiter multiplexers of a pair take about 7,000 um2, 20% of the 35,800 um2 channel. The two-port channels are sized the same way.

The TCM write data goes to all eight banks, so each data bit was one net down the whole column, and in run r17 the far pins of banks 4 to 7 read 0.487 ns against the macro's 0.476 ns at the typical corner. Before the placement repair, each input net that reaches macro pins in more than one channel gets one buffer in each channel, at the centre of that channel's pins, and the resizer buffers the trunk between them (184 buffers in trial r18). Global placement leaves most capture flops away from their pins (median 91 um in the final layout of run r15). Moving all of them beside their pins after global placement was tried in trial r18 and undone: it added 6% of wire length, mostly in scan and clock nets of the moved flops, and global routing overflowed in 906 gcells around the TCM column.

Placement leaves room for revision B: no 50 um bin is over 75% on the final base layout (cell area without fill and decap over the free area of the bin, ``make revb-figures``, which fails above it), and the aim is about 70%. The ECO of run r28 added or grew at most 185 um2 of cells in one bin, 7.4% of it. A bin at 75% keeps 625 um2 free, over three times that, so the ECO's cells go in beside their nets without pushing frozen cells aside. At placement every bin stayed under about 70% in run r28, and the tree stage then filled the coalescing buffers up to 98.7%, almost all of it with the trees of the entry clock gates (see Clocks). Every scan flop of the kit has a reset, so a register without one ties RESET_B high, and the floorplan gave each such pin a tie cell of its own (8,407 ``sg13g2_tiehi`` and 2,266 ``sg13g2_tielo``, 77,460 um2). After the placement repair each tie cell type's loads are grouped by location, up to eight to a group, and each group keeps one tie cell at its centre.

Rows stop 3 um short of every macro. The kit's NW.b1 asks for 1.8 um of p-well between n-wells of different nets, and a row's n-well reaches 0.39 um past the row while a macro's reaches 0.23 um past its outline. The first keep-out of 2 um left three such gaps of 1.6 um in run r09.

Nets between two TCM channels cannot cross the bank between them, because the macros take every vertical track below Metal5, so they are routed around the column through a corridor. The placement estimate does not see this detour. In run r09 it took one such net at 68 fF where extraction found 227 fF, and the routed layout missed setup by 2.94 ns. Slew and capacitance are therefore repaired in the clock-tree stage on a global route of the whole block, then setup twice, with the changed nets legalized and routed again after each step. Hold is repaired afterwards on placement parasitics with a margin of 0.1 ns, because on the same tree the global-route estimate found 1,249 hold misses where sign-off found 32. After each setup repair, strings of three or more single-load rebuffer cells are taken out (run r12 had four, of 7 to 21 cells, one of them 1.6 ns on a log read path). For the hold repair the write clock pins of the six two-port macros carry a hold uncertainty of 0.25 ns in place of 40 ps, since their inputs missed hold by up to 0.127 ns at sign-off in run r12 after a repair with 0.1 ns of margin; in run r13 one such input missed by 16 ps. Slew and capacitance are repaired with a 20% margin, and again after hold repair. Sign-off takes the slow and fast corners' wires at 1.12 and 0.88 times the nominal extraction's capacitance, so the flow's wire estimates are scaled per corner in the same way (from commit f288d20, first routed in run r15, where TNS at the slow corner fell from -58.4 to -7.4 ns).

The nets that a repair changes are only estimated until they are routed, so the last repair runs on the routed layout (``make repair``, part of ``make signoff``). The layout is extracted with the kit's rules and the capacitance is scaled per corner as above, which on the final layout of run r13 read exactly sign-off's setup slack and TNS. In functional mode the repair fixes slew, capacitance and fanout with a 20% margin, then setup with 0.1 ns and hold with 0.03 ns of margin. A clock buffer over the fanout limit of 8 first gets a copy beside it on the same input net, which takes half its loads, so every leaf keeps its depth. Clock drivers and macros stay in place, new and resized cells are legalized, and every net on a cell that is new, resized, moved or had pins swapped loses its wires and is routed again along a new global route. The repair sees the slow corner only, while the macros' input limit is tightest at the fast corner (0.5952 ns slow, 0.476 ns typical, 0.38 ns fast in the Liberty). Every macro input over 0.34 ns at the slow corner after that repair, the fast limit less 10%, therefore gets a buffer of its own at the centre of such pins on its net. A macro output whose extracted load is over 80% of its 64 fF limit gets a buffer just outside the macro edge in front of the pin, because a capture flop that placement left far away loads the pin with the whole wire (two TCM outputs at 67.6 fF in run r17). Antennas are then repaired for up to three rounds. The diodes load nets that repair_design has already sized, and in run r17 they took 11 loads of one TCM fanout net to 1.352 ns. A second round therefore reads the first round's layout and extraction, diodes included, and repairs slew and capacitance only on the nets that are over their limits there, then setup at endpoints within 0.1 ns of failing and hold within 20 ps, with the macro pins held to their own limits, so that few nets are routed again. It sizes and buffers but swaps no pins: a changed net is timed on placement estimates until it is routed again, and in run r19 a pin swap read +0.050 ns at the worst endpoint and -0.043 ns once rerouted. Antenna diodes are not counted as loads of a clock buffer. In run r19 a second round without timing repair rerouted 2,357 nets and left setup at -0.044 ns and hold at -0.015 ns at sign-off. One round took the final layout of run r13 from -0.654 to -0.260 ns at the slow corner, where its own estimate before routing had read +0.043 ns, and the final layout of run r15 from -0.917 ns to +0.013 ns by its own extraction (run r17). A second round that repaired setup on every net, tried in run r16, cost 0.06 ns of setup, so the second round touches timing only near its limits.

Signals use Metal1 to Metal5. The power grid is Metal1 rails, Metal5 straps that also cross the macros' Metal4 supply pins, and TopMetal1 straps, which carry the block's supply pins. No TopMetal2 is drawn, since it belongs to the chip.

Budgets
-------

==============================  ============================================================================
Path                            Budget
==============================  ============================================================================
core input to port register     7.518 - 3.4 - 0.225 = 3.89 ns, a buffer and a flop at the pin
port register to core output    7.518 - 3.0 - 0.225 = 4.29 ns
rollback and fault outputs      7.518 - 4.1 - 0.225 = 3.19 ns, from the decision flops beside the pins
register port                   20 - 8 - 0.225 = 11.8 ns
SRAM DOUT to capture flop       about 1.3 ns after the 5.3 ns access, 5% derate and uncertainty
transport                       about 0.5 ns per mm of buffered wire; the longest L1 route (about 2.3 mm
                                from a core's load pins to the far TCM bank) with arbitration and macro
                                setup fits in one cycle
static IR drop                  3% per rail, fed from the TopMetal1 supply pins at the crossings of an
                                assumed chip TopMetal2 grid (integration notes)
hold buffers                    under 10% of standard-cell area in both revisions
==============================  ============================================================================

Size
----

The cell estimate at ``COAL_DEPTH`` = 48 is about 29,600 logic cells and 8,000 flops: both buffers 14,600 (4,700 flops with the fanout copies), other lane logic 5,000, compare 2,500, commit 1,800, TCM interface 3,000, registers and register port 2,200, ties and clock gates 500. The depth is set within 40 to 56 after the first synthesis, to the value that comes nearest to 31,000 instances. The buffer depth also bounds the distinct words that an interval may write before the core stalls.

Revision B
----------

Revision B keeps everything frozen but cell sizes and added hold buffers and repeaters. It raises the hold uncertainty to 60 ps at both corners and lowers the maximum transition on core nets to 0.8 ns, with at most 8% of instances added or resized and setup still met. The base layout leaves room for it: placement density stays below about 70% in every bin, and each run records how many nets exceed 0.8 ns and how many endpoints have fast-corner hold slack under 20 ps.
