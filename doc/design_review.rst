Design review
=============

The plan was read against the requirements by working concrete cases through it: ordinary operation, limits and error cases, and the timing and area budgets. Each row below is a case that failed on the plan as first written, with the fix now in the specification and the test or run that covers it. Rows R14 to R19 come from a second reading of the plan, also by cases, and were settled in the specification before the RTL was written.

Bench runs are named by their plusargs (``test=NAME``).

=====  ========  =================================================================  ==================================================================  ==============================
Case   Severity  Failing case                                                       Fix                                                                 Covered by
=====  ========  =================================================================  ==================================================================  ==============================
R1     high      A long interval k drains while a short k+1 is decided, and the     At most four intervals per core in buffer and log with a 2-bit tag;  bench ``limits`` (aliasing)
                 first store of k+2 gets k's one-bit tag, merges into k's entry     the first record of k+4 waits until k is written or dropped
                 and is wiped with it; a later load returns the stale TCM word
R2     high      With a bank input register the load response reaches the port     No bank input register; the L1 route to the far bank is budgeted    bench ``workload``
                 in cycle 6                                                         as a wire delay                                                     (load latency); placed timing
R3     high      The trailing core's log copy is never read by the compare; a      An uncorrectable commit read is read again from the other log;      bench ``errors``
                 double error found there after the decision leaves half an         both bad: commit stops, rollback and ``sm_uncorrectable`` held
                 interval in the TCM
R4     high      A partial store over a TCM double error re-encodes the wrong       The merged word is written with two check bits inverted and         bench ``errors``
                 bytes into a valid codeword                                        ``sm_uncorrectable`` pulses
R5     high      A clock net between 0.8 and 1.2 ns passes the base and fails       Tree built to 0.8 ns at the slow corner; measured at every clock    clock slew script on the final
                 revision B, whose tree is frozen                                   pin of the final layout                                             layout
R6     medium    A leading core's frame load and the trailing core's frame          The compare has priority; the frame load waits and counts as         bench ``ordering``
                 compare want the same frame read port in one cycle                 contention
R7     medium    Entries freed only at an interval's last write cap full rate at    Each entry is freed at the TCM write of its own latest store        bench ``workload`` (30-word
                 22 distinct words per interval                                                                                                         intervals back to back)
R8     medium    A one-store interval decided during a 40-store drain cannot        Intervals drain in order; the wait counts as contention; n + 6 is   bench ``ordering``
                 commit within n + 6                                                measured with the engine idle
R9     medium    Ready from a flop cannot know whether the next store hits, so a    Optimistic ready with a held record and a second register; the      bench ``limits``
                 pessimistic ready deadlocks an interval of exactly the depth
R10    medium    An over-depth interval, a stuck log bit or a bad verified frame    Rollbacks since the last commit are counted; at RETRY_LIMIT both    bench ``limits``
                 rolls back without end                                             rollbacks and ``sm_protocol`` are held
R11    medium    Four store-data copies for 48 entries give 12 loads each, and      One copy for each group of eight entries                            placed timing, fanout report
                 repair adds a buffer level to the match-and-update cycle
R12    medium    The tree has 20 macro clock pins, not 14                           All 20 found by query; only read clocks may be early                clock tree report
R13    medium    With the decision in the centre and a flop at each pin the         The decision is loaded into copies beside the pins, which are the   bench ``workload``
                 rollback reaches the pins in cycle 7                               output flops                                                        (decide latency)
R14    high      A leading core's frame words of k+1 overwrite either the verified  The first frame record of k+1 is held at the port until k is        bench ``ordering``
                 frame of k-1 or the working frame of k before k is decided         decided
R15    high      A load that waits for its bank while the core's same-cycle store   The buffer is looked up once, when exactly the older stores are     bench ``ordering``
                 updates the buffer returns the younger value, and both cores       in it; the forwarded bytes are kept; the commit does not begin an
                 agree on it                                                        interval while a load waits
R16    high      A protocol error of one core in the cycle of the other core's      Intervals with both markers accepted no later than the error are    bench ``ordering``
                 marker rolls back an interval that the commit then writes          decided first, then the rollback
R17    medium    Two ``sm_commit`` pulses merge, or an empty interval's pulse       One pulse per interval in interval order, with a low cycle          bench ``ordering``
                 comes before an earlier interval's last write                      between pulses
R18    medium    A marker behind a store held for a free entry at a full buffer    The store waits aside in a pending register; it is logged and      bench ``limits``
                 is decided about 50 cycles late                                    compared, so later records pass
R19    medium    Waiting for interval k to drain before k+2 costs about 14 cycles   Only undecided intervals are limited to two; decided ones queue     bench ``ordering``
                 of full rate while buffer and log have room                        for the drain with the 2-bit tag of R1
=====  ========  =================================================================  ==================================================================  ==============================
