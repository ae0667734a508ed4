Interface of the lockstep checker
=================================

The checker sits between two cores with different instruction sets and the shared 8 KB data TCM. Each core sends a stream of records (stores, block IDs, state-frame words and markers) and issues loads. The block keeps each core's stores until the two streams have been compared, then writes one copy into the TCM or drops both and rolls both cores back. This note gives everything that is visible at the ports and registers. Internal structure is in the Santolina-LSC specification.

Cycles are counted from the cycle in which a handshake happens (cycle 0). A value registered at the end of cycle c is on the port in cycle c+1. All core, load and safety-manager ports are synchronous to the rising edge of ``clk``, the register port to ``reg_clk``.

Ports
-----

Core B has the same ports as core A with the prefix ``b_``.

=================  =====  =====  =====================================================
Port               Dir    Width  Use
=================  =====  =====  =====================================================
a_rec_valid        in     1      record valid
a_rec_ready        out    1      record ready, from a flop
a_rec_data         in     56     record, type in [55:54]
a_ld_valid         in     1      load request valid
a_ld_ready         out    1      load request ready, from a flop
a_ld_addr          in     12     [11] selects the verified frame, [10:0] word address
a_ld_rvalid        out    1      load response valid, one cycle per load
a_ld_rdata         out    32     load data
a_ld_rerr          out    1      uncorrectable error in the TCM word read
a_rollback         out    1      rollback request to core A
rp_req             in     1      register request (four-phase)
rp_we              in     1      1 for a write
rp_addr            in     8      register index
rp_wdata           in     32     write data
rp_ack             out    1      acknowledge
rp_rdata           out    32     read data, valid while rp_ack is high
sm_commit          out    1      one pulse for each interval written into the TCM
sm_mismatch        out    1      one pulse for each mismatch decision
sm_corrected       out    1      pulse in each cycle in which a single error is corrected
sm_uncorrectable   out    1      pulse for an uncorrectable error, level in the hold
sm_protocol        out    1      pulse for a protocol-error rollback, level in the hold
scan_en            in     1      scan shift enable
test_mode          in     1      test mode, bypasses the reset synchronizers
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
clk                in     1      core clock, 133 MHz
rst_n              in     1      reset of the clk domain, active low
reg_clk            in     1      register port clock, 50 MHz, asynchronous to clk
reg_rst_n          in     1      reset of the register front end, active low
=================  =====  =====  =====================================================

A transfer on a valid/ready pair happens in a cycle in which both are high at the rising edge that ends it. Ready does not wait for valid. Valid and the data may change freely while ready is low.

Records
-------

========  =========  =============================================================
Type      [55:54]    Payload
========  =========  =============================================================
store     2'b00      [53:50] byte strobes, [49:32] word address, [31:0] data
block ID  2'b01      [31:0] block ID
frame     2'b10      [38:32] frame index, [31:0] data
marker    2'b11      [15:0] sequence number, [16] restart flag
========  =========  =============================================================

Payload bits that the table does not list are ignored. Strobe bit i selects byte i, which is data[8i+7:8i].

A store is legal when its word address bits [17:11] equal the REGION register and at least one strobe is set. The TCM is addressed by word address bits [10:0]. Bits [2:0] select one of eight banks and bits [10:3] the row.

A core's stream is a sequence of intervals, each closed by a marker with the restart flag clear. The n-th such marker of core A and the n-th of core B close the same interval. A marker with the restart flag set is a restart marker and is used only to leave a rollback.

Intervals and decisions
-----------------------

The block keeps for each core and interval the stores in program order, a CRC-32 of the block IDs, the canonical frame words and the marker's sequence number. Two intervals agree when all of the following hold:

- both have the same number of stores, and store i of core A equals store i of core B in all 56 bits;
- the two CRCs are equal;
- the canonical frame words are equal and both cores sent the same number of them;
- the two markers carry the same sequence number;
- no compare read of a log found an uncorrectable error;
- neither core made a protocol error in the interval.

The CRC is CRC-32 with the reflected polynomial 0xEDB88320, started at 0xFFFFFFFF at the first record of each interval and fed with the four bytes of each block ID, least significant byte first. The value that is compared and shown in CRC_A and CRC_B is the register content without the final inversion. An interval with no block IDs has the CRC 0xFFFFFFFF.

Canonical frame words are those with an index below CANON_LEN. In each interval a core must send them in increasing order 0, 1, 2 and so on, each once. A canonical frame word whose index differs from the number of canonical words that the core has already sent in the interval is a protocol error. Frame words with an index of CANON_LEN or more may come in any order and are not compared. A core need not send every canonical word, but the counts of the two cores must agree.

The decision is taken once both markers of an interval have been accepted. With the later marker's handshake in cycle 0, the decision is on the pins in cycle 5:

- on agreement the interval is committed (see below) and ``a_rollback`` stays low;
- on a mismatch ``a_rollback`` and ``b_rollback`` rise in cycle 5 and ``sm_mismatch`` is high for that one cycle.

The stall rules stop the record port before the handshake wherever a record could be held in the first stage for longer than one cycle (see Stall rules), so an accepted marker enters the first stage in the cycle after its handshake and leaves it at the end of that cycle, and the latency is 5 cycles. A marker accepted behind a record that a second-copy read holds for one cycle, or held by one itself, is decided in cycle 6. An accepted marker is therefore decided in cycle 6 at the latest.

Commit
------

An agreed interval is written into the TCM in log order. A store with all four strobes is written in one cycle. A store with fewer strobes is merged into the TCM word by a read and a write of its bank, and a later store to the same word waits for it. Intervals are written in the order of their decisions. An interval decided while an earlier one is still being written waits for it, and this counts as bank contention.

When the commit engine is idle and no bank is contended, the first word of an interval of n full-word stores is written at the end of cycle 5 after the later marker's handshake, the last at the end of cycle n+4, and ``sm_commit`` is high in cycle n+5. For an interval with no stores ``sm_commit`` is high in cycle 5.

``sm_commit`` is high for exactly one cycle for each committed interval, in interval order. Two pulses are separated by at least one low cycle, so a pulse that would follow the previous one directly is delayed by one cycle. A pulse means that every word of the interval is in the TCM.

The commit has priority over loads at a bank. The commit engine does not begin writing interval k while a load is waiting for its bank that was accepted before its own core's marker of k and has already taken its forwarded bytes (see Loads). A waiting load therefore never reads a store that is younger than the load, and loads alone can never hold the commit back for more than a few cycles.

Loads
-----

A load is accepted on ``a_ld_valid`` and ``a_ld_ready``. The response comes on ``a_ld_rvalid`` with ``a_ld_rdata`` and ``a_ld_rerr``, in request order, without back-pressure. A load that finds its bank free is answered in cycle 5. A load that waits for its bank, for a store of its word that waits aside for a buffer entry (below, outside the retry hold and HOLD_UNC) or for the frame memory is answered later, and ``a_ld_ready`` may fall while it waits.

A TCM load (``a_ld_addr[11]`` = 0) returns the word at ``a_ld_addr[10:0]`` as core A sees it: every byte written by a store of core A accepted in an earlier cycle, and by no store accepted in the same or a later cycle, over the content of the TCM. A store and a load of the same core in the same cycle are therefore ordered load first. Stores of dropped intervals are not seen by loads accepted after the rollback. A load never sees the stores of the other core that are not yet committed.

Each load takes its forwarded bytes exactly once, in cycle 1, from the core's coalescing buffer and from the core's older stores that are still in the first pipeline stage or behind it. If an older store of the core to the same word waits aside for a buffer entry, the load waits until that store has entered the buffer. In the retry hold and in HOLD_UNC it does not wait: it takes that store's bytes from where the store waits, over the buffer's. A load of any other word does not wait for it. A store accepted after a load that has not yet taken its bytes is held until it has, so a later store can delay a load only by its own wait for a buffer entry.

A single-bit error in the TCM word is corrected in the response and the memory is not rewritten. ``a_ld_rerr`` is 1 when the TCM word read for the load had an uncorrectable error, whether or not every byte was forwarded from the core's own uncommitted stores. The data is then the stored data bits with the forwarded bytes merged over them.

A frame load (``a_ld_addr[11]`` = 1) returns word ``a_ld_addr[6:0]`` of core A's last verified frame. Bits [10:7] are ignored. Frames have no check bits and ``a_ld_rerr`` is 0. The frame compare has priority over a frame load, and a frame load that waits for it counts as contention.

When both cores' loads want the same bank in one cycle, the core whose turn it is at that bank goes first and the other waits. Each bank keeps its own turn, which starts with core A after reset and passes to the other core each time that bank decides between the two loads. The commit comes first.

Frames
------

Each core's frame memory has two halves of 128 words, and each word has its own verified copy in one of them. A frame record of word i writes the half that does not hold word i's verified copy, and marks the word as pending. When the interval agrees, every pending word's new copy becomes its verified copy. On a mismatch the pending copies are dropped and the verified copies stay. A word that an interval does not write therefore keeps the verified value of the last interval that wrote it. A word that has never been written by an agreed interval is undefined.

Because a core may run ahead of the other, a frame record waits in the first pipeline stage until every earlier interval of its core has been decided, and the port takes no record behind it meanwhile. Both the verified copies and the pending copies of an interval are thus kept until its decision.

Stall rules
-----------

``a_rec_ready`` comes from a flop. The interval limits are applied before the handshake: ready is low while the next record accepted would belong to interval k+3 of the core and interval k has not been decided, or to interval k+8 and interval k has not been written into the TCM or dropped. Ready is also low from the cycle after a frame record is accepted that must wait for a decision (see Frames) until that record moves on.

A store can be held in the first stage for a buffer entry, for the log or for a load's lookup, so the port takes no record behind a store that may be held. Ready is low in a cycle in which a store is in the first stage (from the cycle after its handshake until it moves on) if in the cycle before:

- another store waited aside for a buffer entry;
- no buffer entry was free and the store in the first stage found no entry of its interval for its word;
- the log was full and the commit wrote no entry, or the log had one free entry, a store was in the first stage and the commit wrote no entry;
- a load that the next store to leave the first stage must wait for had not made its buffer lookup (see Loads).

Apart from the buffer match of the second condition, these conditions do not depend on the store's own word, so the port also stops for a cycle behind a store that then goes aside, or behind one that merges into an entry while another store waits aside. They do not lower ready while the store is sure to be dropped: in a rollback until the core's restart marker is in the first stage, after the core's own protocol error, in the retry hold and in HOLD_UNC.

The second-copy read (below) is found in the first stage, where it holds the record for one cycle. Ready stays high while nothing is behind that record, falls in the cycle after one further record has been accepted behind it, and rises in the cycle after it moves on. A record port stalls when:

- a store needs a new coalescing-buffer entry while another store waits aside for one (see below)
- the core's store log is full (256 stores written and not yet committed or dropped)
- a store waits for an older load's buffer lookup (see Loads)
- the next record would belong to interval k+3 and interval k has not been decided
- the next record would belong to interval k+8 and interval k has not been written into the TCM or dropped
- a frame record waits for the decision of an earlier interval
- the core is the trailing core and the commit engine reads a second copy from the other core's log (one cycle, see below)

A store that finds no free buffer entry is logged and compared as usual and waits aside for an entry, so a marker behind it is still decided on time. Only a later store that needs a new entry is held at the port, and one that merges into an entry of its own interval passes. The waiting store enters the buffer as soon as an entry is freed.

Each buffer entry holds one word of one interval. An entry is freed when the TCM write of the last store to its word in that interval is done. The buffer has ``COAL_DEPTH`` entries (40 in this build). An interval can write ``COAL_DEPTH`` distinct words, and one more that waits aside when no later store of the interval needs a new entry. Such an interval is committed as usual.

The trailing core is the one that has logged fewer stores than the other since the last rollback, and the compare reads the other core's log for its stores. In a cycle in which the commit engine reads a second copy from that log, the trailing core's record in the first stage is held, whatever its type. This can show as ``rec_ready`` low for one cycle with none of the other causes.

With these rules each record port accepts one record per cycle while both cores load every cycle, as long as the leading core is at most six records ahead of the other, each interval spans at least six records, each frame record comes at least six records plus that lead after the marker before it, no store waits aside, no store needs a new buffer entry while none is free and no store finds the log full. The counts behind the interval limits are taken before the decision of the current cycle, so ready rises one cycle after the limit is met.

Protocol errors
---------------

These are protocol errors of a core:

- a store outside the checked region or with no strobes
- a canonical frame word out of order
- a restart marker while the core is not in rollback
- a store that needs a new buffer entry, or waits for a load that waits for one, while another store waits aside and every entry belongs to the core's own open interval
- a store that finds the log full of the core's own open interval (an interval of exactly 256 stores is completed by its marker)

A protocol error makes the core's open interval fail. A record is checked in its first cycle in the first stage of the record pipeline. That is the cycle after its handshake, unless it was accepted behind a held record, in which case it enters that stage only once the held record has moved on. A store that can never proceed is checked in the cycle after the first cycle in which that is known, and it is held in between. A record checked in the first cycle of a rollback is dropped with it. Every interval whose two markers were accepted before the erroneous record is checked is still decided normally, and committed if it agrees, also when the other core's marker is still behind a held record at the check. Then both cores are rolled back as for a mismatch and ``sm_protocol`` is high for one cycle in the first cycle of the rollback. Unless an interval decided first mismatches, the rollback is on the pins in cycle 5 after the erroneous record's check. When a marker that the other core had accepted before the check was still behind a held record then, the rollback follows the decision of that marker's interval instead. If one of the intervals decided first mismatches, that single rollback serves both, and ``sm_mismatch`` and ``sm_protocol`` are both high in its first cycle. MISMATCH_COUNT and PROTOCOL_COUNT then both count, and ROLLBACK_COUNT counts one.

Rollback
--------

On a mismatch or a protocol error both cores roll back. All intervals that are not yet decided are dropped, with their stores, buffer entries, CRCs and working frames. Intervals already decided are still written into the TCM. ``a_rollback`` and ``b_rollback`` stay high until each core's restart marker. Records of a core in rollback are accepted and dropped, including markers. The rollback output of a core falls in cycle 2 after the handshake of its restart marker, and records accepted from cycle 1 on belong to the first interval after the restart. The sequence number of a restart marker is ignored. If a new rollback starts in cycle 0 or 1 after the restart marker of a core that was already in rollback, the rollback output of that core stays high and the restart marker does not count. A restart marker accepted in the first cycle of a rollback by a core that was not in rollback counts. If it starts in cycle 2, the restart marker counts, but the output still stays high because the new rollback begins in the cycle in which it would fall, and the records accepted from cycle 1 on are dropped with it. A core whose rollback output is still high in cycle 2 after its restart marker must therefore send another one. Loads are served during a rollback. A load accepted no later than the first cycle of a rollback (the cycle in which the rollback outputs rise) may return data of a dropped store. Later loads never do.

The register file counts rollbacks since the last commit (STATUS.RETRY_COUNT). An agreeing decision clears the count, and an agreeing decision and a rollback in the same cycle leave it at 1. When a rollback leaves the count at or above RETRY_LIMIT (not 0), the block enters the retry hold: both rollback outputs and ``sm_protocol`` stay high and STATUS.HOLD_RETRY is set until ``rst_n``. A repeated interval that can never pass, such as one over the buffer depth or one over a stuck log bit, is reported this way.

Error detection
---------------

Each log entry is protected by a (64,57) SECDED code and each TCM word by a (39,32) code. ``sm_corrected`` is high in each cycle in which a decoder in use corrects a single error, and ``sm_uncorrectable`` in each cycle in which one finds an uncorrectable error. The decoders in use are the compare read of a log, the commit read of a log, the load read of the TCM and the read of a partial-store merge.

- Compare read: a store or canonical frame pair is compared from the live records only when both leave the first stage in the same cycle. Otherwise the earlier core's copy is read from its log or frame memory. A corrected entry is compared as corrected. An uncorrectable entry makes the interval mismatch.
- Commit read: the commit reads log A, or log B in a cycle in which the compare reads log A. It reads ahead of its TCM writes, with up to four entries read and not yet written, before their interval is decided, and it also reads entries of intervals that are later dropped. An uncorrectable entry is read again from the other log when it is due to be written. If that copy is also uncorrectable, the commit stops, both rollback outputs stay high, ``sm_uncorrectable`` stays high and STATUS.HOLD_UNC is set until ``rst_n``. ``sm_commit`` does not pulse for that interval. Only an entry of an agreed interval can start HOLD_UNC.
- Partial-store merge: if the TCM word is uncorrectable, ``sm_uncorrectable`` pulses and the merged word is written with check bits 0 and 1 inverted, so every later load of the word still reports it.

In the retry hold and in HOLD_UNC records are accepted and dropped and loads are served. A load of the word of a store that waits aside for a buffer entry, accepted after that store, takes that store's bytes from where it waits (see Loads) and is answered like any other load, although the stopped commit frees no entry. Entering HOLD_UNC is not a rollback, and ROLLBACK_COUNT and RETRY_COUNT do not count it.

Error injection
---------------

INJ_CTRL selects a target and arms the injection. The next write to that target has the bits set in INJ_MASK_HI and INJ_MASK_LO inverted in its codeword, and the ARM bit clears in that cycle. A log target applies to the next store written into that core's log, a frame target to the next frame record of that core, and the TCM target to the next TCM write of the commit engine. A record that is dropped before it is written, a record that is a protocol error and every later record of its interval are not written and do not take the injection, and ARM stays set. The target both logs applies the same mask to the next store written into each of the two logs, and ARM clears when both have been written. It is the only way to make both copies of an agreed store bad, because a compare read finds a bad leading copy before the decision. Both copies of that store must then leave the first stage in the same cycle, so that the pair is compared from the live records.

===========  ==============================================================
Codeword     Bits
===========  ==============================================================
log          [55:0] record, [56] spare (written 0), [63:57] check bits
TCM          [31:0] data, [38:32] check bits
frame        [31:0] data, no check bits
===========  ==============================================================

INJ_MASK_LO flips codeword bits [31:0]. INJ_MASK_HI flips bits [63:32] of a log codeword and bits [38:32] of a TCM codeword through its bits [6:0]. INJ_MASK_HI is not used for frames.

Registers
---------

``rp_addr`` is a register index. Unlisted indexes and bits outside the listed fields read 0 and ignore writes.

=====  ===================  ======  ==================================================================
Index  Name                 Access  Content
=====  ===================  ======  ==================================================================
0x00   ID                   RO      0x4C534301
0x01   REGION               RW      [6:0] checked region, word address bits [17:11]; reset 0
0x02   CANON_LEN            RW      [7:0] canonical frame length, values above 128 act as 128; reset 0
0x03   RETRY_LIMIT          RW      [7:0] rollbacks since the last commit that enter the hold, 0 disables; reset 4
0x04   STATUS               RO      [0] HOLD_RETRY, [1] HOLD_UNC, [2] a_rollback, [3] b_rollback, [4] COMMIT_BUSY, [15:8] RETRY_COUNT
0x05   LAST_SEQ             RO      [15:0] sequence number of the last committed interval; reset 0
0x06   CRC_A                RO      CRC of core A's last closed interval; reset 0
0x07   CRC_B                RO      CRC of core B's last closed interval; reset 0
0x08   MISMATCH_COUNT       RO/WC   [15:0] mismatch decisions
0x09   CORRECTED_COUNT      RO/WC   [15:0] cycles with ``sm_corrected`` high
0x0A   UNCORRECTABLE_COUNT  RO/WC   [15:0] uncorrectable events
0x0B   PROTOCOL_COUNT       RO/WC   [15:0] protocol-error rollbacks
0x0C   COMMIT_COUNT         RO/WC   [15:0] committed intervals, counted at ``sm_commit``
0x0D   ROLLBACK_COUNT       RO/WC   [15:0] rollbacks of any cause
0x10   INJ_CTRL             RW      [2:0] target (0 none, 1 log A, 2 log B, 3 frame A, 4 frame B, 5 TCM, 6 both logs), [3] ARM
0x11   INJ_MASK_LO          RW      [31:0] codeword bits [31:0] to invert
0x12   INJ_MASK_HI          RW      [31:0] codeword bits [63:32] to invert
=====  ===================  ======  ==================================================================

COMMIT_BUSY is set while a decided interval is not yet fully written. Counters saturate at 0xFFFF and RETRY_COUNT at 255. In UNCORRECTABLE_COUNT a failed first copy of a commit read counts once, and the hold that the failed second copy starts counts once more. Uncorrectable events inside HOLD_UNC are not counted. CRC_A and CRC_B are loaded when a marker that closes an interval leaves the first stage. A marker that is dropped, in a rollback, in a hold or after its own core's protocol error, leaves them unchanged. A write of any value to a counter clears it. When a clear and an event meet in one cycle, the clear wins and the event is not counted. The RW registers other than INJ_CTRL reset to the values given, and INJ_CTRL, INJ_MASK_LO and INJ_MASK_HI reset to 0.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. the master drives ``rp_addr``, ``rp_we`` and ``rp_wdata`` and raises ``rp_req``, and holds all four until it sees ``rp_ack``;
2. the block performs the access in the ``clk`` domain and raises ``rp_ack``, with ``rp_rdata`` valid for a read;
3. the master lowers ``rp_req``;
4. the block lowers ``rp_ack``, and a new request may start in the next cycle.

``rp_rdata`` keeps its value until the next read is acknowledged. An access takes about four ``reg_clk`` cycles plus four ``clk`` cycles from ``rp_req`` to ``rp_ack``, because the request and the acknowledge each cross a two-flop synchronizer.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register front end. Both are asserted asynchronously and released through a two-flop synchronizer in their own domain. With ``test_mode`` high the synchronizers are bypassed.

=============  ==================  ==========================================================================
Reset          Minimum low time    Effect while low and after
=============  ==================  ==========================================================================
``rst_n``      4 ``clk`` cycles    Every record, buffer, log pointer, decision, counter and register is
                                   reset. Ready outputs, rollback and ``sm_`` outputs are low and no register
                                   access completes. Loads not yet answered when ``rst_n`` falls get no
                                   response. The TCM contents and the verified frame are kept. Frame words
                                   written by the interrupted interval are dropped. An interrupted commit
                                   is not completed, but up to two more of its words may be written in the
                                   two cycles after ``rst_n`` falls. No other TCM word changes.
``reg_rst_n``  4 ``reg_clk``       The front end is idle and ``rp_ack`` is low. Register contents are kept.
               cycles
=============  ==================  ==========================================================================

After ``rst_n`` rises, ``a_rec_ready``, ``a_ld_ready``, ``b_rec_ready`` and ``b_ld_ready`` rise in cycle 3 at the latest, counting the cycle that ends at the first rising ``clk`` edge at which ``rst_n`` is high as cycle 0. A request on the record or load port before then simply waits for ready.

A register request made during either reset is not acknowledged during it. If ``rp_req`` is still high when both resets have ended, the access is performed then. If ``rst_n`` interrupts an access after the ``clk`` domain has performed it and before the front end has seen the acknowledge, the access is performed again after the reset. A write is therefore applied once or twice, which leaves the same value, and a counter clear clears again. If ``reg_rst_n`` interrupts an access, a request that was already on its way through the synchronizer may still be performed in the ``clk`` domain within two ``clk`` cycles after ``reg_rst_n`` falls, but it is not acknowledged. After the reset the front end waits until the ``clk`` domain has lowered its acknowledge, and only then accepts the next request. An access that was already performed in the ``clk`` domain is not repeated.

Order where requests meet
-------------------------

==============================================  ===============================================================
Requests                                        Outcome
==============================================  ===============================================================
store and load of one core in one cycle         the load is ordered first and does not see the store
two stores of one core to one word              the later bytes win, also within one interval
loads of both cores to one bank in one cycle    the bank's own turn decides (see Loads) and the loser waits
commit and a load at one bank                   the commit goes first; the load waits
frame compare and frame load                    the compare goes first; the frame load waits
marker of one core and a protocol error of      intervals with both markers accepted before the error is checked
the other in one cycle                          are decided first, then the rollback
decision of an interval with no stores          its ``sm_commit`` follows the pulses of earlier intervals
while another drains
register write and counter event in one cycle   the write wins
register access during either reset             not acknowledged until both resets have ended
records during a rollback                       accepted and dropped until the restart marker
==============================================  ===============================================================
