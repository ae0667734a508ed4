Protocol models
===============

The interval protocol and the buffer, log, commit and load pipeline are model-checked in Murphi. The models are ``murphi/interval.m`` (messages between the two cores and the checker) and ``murphi/pipeline.m`` (one lane, the commit engine and the TCM banks, cycle by cycle). They were first written before the RTL of ``lsc_coal_buf``, ``lsc_compare`` and ``lsc_commit``, and they now follow the rules of Interface of the lockstep checker as it stands: the interval limits at the record port, the load lookup that takes older stores from R1 and the second register, stuck stores found through a waiting load, the intervals that are still decided after a protocol error, and the verified frame kept over ``rst_n``.

``make model`` generates C with rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs every configuration with four threads (``MODEL_THREADS``). It fails when a model finds an error or gives no result within 300 s. ``make model-bugs`` runs each model with one planted bug or one rule as first planned and fails unless every one of them is caught. Neither target runs in CI.

Both models use rumur's own checks for undefined reads and range overflow, so every idle field (a free buffer entry, an empty P, an empty R1 or second register, an empty load stage, an unused log slot, a load's count of held stores after its lookup) is undefined rather than left at a stale value.

Interval model
--------------

Two cores (a symmetric pair) run a program of intervals. In each interval a core sends one store with a data value, optionally a block ID, optionally a canonical frame word with a value, and the marker. At any point either core can send an illegal record, or a restart marker outside rollback, which is a protocol error. The checker keeps, per core and undecided interval, the logged store, the block ID, the canonical count and the marker. It compares a store when the second core's store reaches R1, and a frame word against the other core's working half when the second core's frame word reaches R1. It decides the oldest interval once both markers have passed R1.

The record port and R1 follow the stall rules:

* ready is low while the next record would belong to interval k+3 and k is not decided (counting a marker in the second register);
* a frame record is accepted and waits in R1 until every earlier interval of its core is decided, and nothing is accepted behind it;
* a store can be held in R1 (a buffer entry or a lookup, at this level a free choice) with one record caught behind it in the second register. It moves on later, or, once every older interval of its core is decided, it can be found stuck, which is a protocol error;
* after a protocol error, every interval whose two markers were accepted before the check is decided, including one whose marker the other core has accepted but still holds behind a held store. Then both cores roll back. A second error drops the markers still owed;
* rollbacks since the last agreement are counted, and at the retry limit both cores are held;
* ``rst_n`` drops every undecided interval and every record in flight, clears the retry count and the hold, and keeps the agreed intervals and each core's verified frame half. The cores then go on from the interval after the last agreed one.

The model checks that:

* an interval agrees only if both cores sent the same content (a ghost copy of what each core sent);
* a frame word is never compared against the other core's frame of a different interval;
* the verified frame half always holds the frame of the last agreed interval that sent one, over rollbacks and resets, and a core restarts from it and from the interval after the last agreed one;
* no record reaches R1 beyond the interval limit, and no core holds records of more than three undecided intervals;
* at a protocol rollback, every interval whose two markers the cores had sent before the check and not lost to a later error of their own is decided (a ghost count taken from the cores' side);
* from every reachable state, the program can still complete with every interval agreed, or the block is in the retry hold (rumur liveness, which also rules out deadlock).

Pipeline model
--------------

The pipeline model is one lane (core A) with its tables, the shared commit engine and two TCM banks (word w in bank w). Core B appears only as loads to bank 0, because its log holds the same agreed records and its loads meet core A only at the arbiter. Every rule firing is one clock cycle, with the inputs of that cycle as rule parameters: the record at core A's port, a load of core A, a load of core B and the decision of the oldest closed interval (agree or mismatch).

.. list-table:: Modelled state
   :header-rows: 1

   * - item
     - contents
   * - R1 and the second register
     - store or marker, word, strobes, data, interval; held flag, stuck store found
   * - P
     - word, strobes, data, log index, interval
   * - buffer entries
     - word, interval tag, strobes, data, log index of the latest store
   * - log
     - ring of entries with head and count; full holds the store at R1
   * - commit engine
     - interval being drained, merge read done, first write done, sm_commit
   * - load stages
     - L0 and L1: word, older stores still in R1 or the second register, lookup done, forwarded mask and bytes, interval at the handshake
   * - arbiter
     - bank 0's turn

Ready of the record port is a flop. It is low while a record waits in the second register, and while the next record would belong to interval k+3 before k is decided or to interval k+RESIDENT before k has finished its TCM writes. Both limits count the markers accepted but not yet out of R1 and take the decision and drain counts from before the cycle. A record never waits in R1 for a limit. Ready is also low while the store in R1 in the next cycle could be held there, as in the RTL: P was occupied, no entry was free while the store in R1 found no entry of its interval for its word, the log was full or had one free entry with a store in R1 and the commit wrote none, or a load still owed its lookup.

A load makes its lookup in the first cycle in which no store of its word waits in P, older loads first and one lookup per cycle. The lookup takes the buffer entries, youngest interval first for each byte, and above them the older stores still in R1 and then the second register. A store in R1 that is younger than a load that has not made its lookup is held. A held store is stuck when the log is full of its own interval, or when P holds a store, every entry belongs to the store's own interval and the store either needs an entry or waits for a load's lookup. It is taken as a protocol error one cycle after it is found, and is held in between.

The buffer lookup, the arbiter and the TCM write see the state at the start of the cycle and all updates land at the edge, as in the RTL. L2 to L4 are not modelled, because nothing after the TCM read reads shared state. A load is checked in the cycle its bank is granted: its TCM word merged with its forwarded bytes must equal the value of its word after every store that core A sent before it (a store in the same cycle is younger). Every store inverts the bytes it writes, so a lost or an extra store always shows in the value.

The model checks:

* the load value above;
* no record reaches R1 beyond either interval limit;
* no record is taken while the store in R1 is held, so nothing waits in the second register;
* an entry is never freed before the TCM write of its latest store, and never outlives its interval;
* an entry's tag names its own interval, two entries never share a word and a tag, and a store never coalesces into another interval's entry;
* the TCM is written in log order, by agreed intervals only;
* sm_commit never runs ahead of the finished intervals, and the wind-down path below gives every finished interval its pulse;
* the first write of an interval is held by older loads for at most three cycles;
* no deadlock: from every state, a wind-down path (the core only sends markers, the checker agrees every closed interval, no new loads) must reach rest, and a state on that path that stops changing is reported by rumur's deadlock check.

Sizes
-----

Each model runs in configurations chosen so that every rule meets the requests that it must order, and no configuration exceeds the 300 s limit on four threads.

.. list-table:: Interval model
   :header-rows: 1

   * - item
     - interval
     - interval_held
     - interval_limit
     - interval_blocks
   * - intervals in the program
     - 3
     - 2
     - 4
     - 3
   * - held stores and second register
     - no
     - yes
     - yes
     - no
   * - block IDs
     - no
     - no
     - no
     - yes
   * - frame words
     - yes
     - yes
     - no
     - no
   * - undecided intervals, retry limit, values
     - 3, 2, 2
     - same
     - same
     - same

``interval`` needs three intervals so that a frame record of k+2 waits for both k and k+1. ``interval_limit`` needs four so that the k+3 limit stops a port, and it has no frames to stay within the time limit. ``interval_held`` is the only run with both held stores and frames, so a frame record caught behind a held store moves into R1 and waits there. ``interval_blocks`` adds block IDs to three intervals without frames. With every feature on, two intervals took 203 s and three did not finish in 400 s.

.. list-table:: Pipeline model
   :header-rows: 1

   * - item
     - pipeline
     - pipeline_tags
     - pipeline_stuck
   * - intervals in the program
     - 2
     - 3
     - 2
   * - buffer entries
     - 2
     - 1
     - 1
   * - log entries
     - 3
     - 2
     - 3
   * - intervals resident (tag width)
     - 2 (1 bit)
     - 2 (1 bit)
     - 2 (1 bit)
   * - loads of core B
     - yes
     - no
     - no
   * - words, bytes per word, data
     - 2 words, 2 bytes, 1 bit per byte
     - same
     - same

``pipeline`` has two buffer entries, which forwarding between two intervals of one word needs. ``pipeline_tags`` has three intervals, which the port limit of k+2 until k has finished its TCM writes needs. ``pipeline_stuck`` has a third log entry beside a single buffer entry, which a store stuck behind a load's lookup needs: one entry and P hold two stores of the open interval, and the third store hits the entry but waits for a load that waits for P. With two buffer entries and two words no interval can overflow the buffer, and with two log entries the log fills first. The tag is reduced with the resident limit, so two intervals share a one-bit tag, and at that size the k+3 limit never binds before the tag limit. Core B's loads are left out of the two smaller runs, because neither rule that they cover needs the arbiter, and this keeps them short.

Results
-------

.. list-table:: make model
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - interval
     - 5,158,233
     - 29,391,806
     - 115
     - no error
   * - interval_held
     - 912,858
     - 5,651,714
     - 21
     - no error
   * - interval_limit
     - 202,793
     - 1,416,575
     - 7
     - no error
   * - interval_blocks
     - 1,375,131
     - 8,133,662
     - 34
     - no error
   * - pipeline
     - 2,035,750
     - 11,173,959
     - 66
     - no error
   * - pipeline_tags
     - 195,760
     - 782,770
     - 5
     - no error
   * - pipeline_stuck
     - 168,122
     - 569,690
     - 3
     - no error

The runs used four threads, and the times are the checkers' own. Each interval run ends with rumur's liveness proof. Every planted bug and old rule in ``make model-bugs`` is caught within 26 s, most of them within a second.

.. list-table:: make model-bugs
   :header-rows: 1

   * - switch
     - run
     - what fails
   * - ``BUG_NO_FRAME_HOLD``
     - interval
     - a frame word of k is compared against the other core's frame of a later interval
   * - ``BUG_SKIP_ENTRY_COMPARE``
     - interval
     - an interval with different store values agrees
   * - ``SWAP_WHOLE_FRAME``
     - interval
     - the verified frame is not the last agreed one (finding 1)
   * - ``BUG_SELECT_RESET``
     - interval
     - ``rst_n`` clears the frame select, and the verified frame is not the last agreed one
   * - ``BUG_OWED_PASSED_ONLY``
     - interval_limit
     - a marker held behind a store is not owed, and its interval is dropped by the protocol rollback
   * - ``BUG_EARLY_RELEASE``
     - pipeline
     - a load misses the later of two coalesced stores
   * - ``BUG_LIMIT_PASSED_ONLY``
     - pipeline_tags
     - the port limit misses the marker taken in the same cycle, and a store of k+2 reaches R1 while k drains
   * - ``BUG_NO_HELD_FORWARD``
     - pipeline
     - a load that looks up while an older store is still in R1 misses its bytes
   * - ``BUG_NO_STUCK_LOOKUP``
     - pipeline_stuck
     - a store held for a load that waits for P is never taken as stuck, and the lane deadlocks
   * - ``BUG_OPTIMISTIC_READY``
     - pipeline
     - ready stays high behind a store that is held for an entry, and a record is taken behind it
   * - ``LOOKUP_AT_L1``
     - pipeline
     - a load sees a store accepted in its own cycle (finding 2)
   * - ``BEGIN_ANY_LOAD``
     - pipeline
     - the first write of a decided interval is held by loads without end (finding 3)

Each switch is a constant that defaults to false. The ``BUG_`` switches plant a fault, and the other two restore a rule as it was first planned. ``BUG_NO_TAG_LIMIT`` of the earlier pipeline model held interval k+2 in R1 and is replaced by ``BUG_LIMIT_PASSED_ONLY``, because the limit is now applied at the port.

Findings
--------

Three counterexamples showed faults in the rules as first planned. The rules that the models proposed are now in the specification, and the switches above bring back the old ones. The other counterexamples met while the models were written were slips in the models (an expected load value that counted a store of the same cycle, one that counted a store dropped as a protocol error, and a ghost count of the other core's markers that read a core still in rollback). The present rules gave no counterexample in any configuration.

Finding 1: the frame swap restores a stale frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset, half 0 holds the verified frame and half 1 is undefined. In interval 1 both cores send a store and a marker but no frame word. The interval agrees and the halves swap, so the verified half is now half 1, which holds no frame. A rollback in interval 2 would restore it. In general, any frame word that interval k does not rewrite (a canonical word beyond the count the cores sent, or any non-canonical word) is restored from interval k-2 after a later rollback.

The fix gives each frame word a select bit and a pending bit (Santolina-LSC specification, Compare and decision).

Finding 2: a load held in L0 looks up the buffer too late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core A's load Y of word 0 reaches L1, makes its lookup and loses bank 0 to core B. In that same cycle core A sends a load Z of word 0 and a store S to word 0. Z is held in L0 behind Y, and S is younger than Z (load first). In the next cycle S updates the buffer and Y is granted. Z enters L1 one cycle later, makes its lookup, forwards the byte of S and returns the new value. The rule that a load sees no store accepted in its own cycle is broken whenever a load waits in L0, which bank contention alone can cause.

The fix lets a load in L0 make its lookup, and holds a younger store at R1 until it has (Interface of the lockstep checker, Loads).

Finding 3: the commit start waits for loads without end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Interval 2 holds one store to word 0 and is decided while both cores load bank 0 in every cycle. The arbiter alternates, so in every cycle one core's load is waiting for bank 0, and the rule that the commit does not begin an interval's TCM writes while a load waits at L1 keeps the commit from starting. sm_commit never comes, and the record port stalls once the log is full or the interval limit is met. Both cores loading one bank every cycle is an ordinary workload for two cores that run the same task.

The fix holds the start of interval k only for loads that were accepted before their core's marker of k and have made their lookup (Interface of the lockstep checker, Commit). The model never saw such a hold last more than three cycles.

Modelling decisions
-------------------

The rules leave these points open, and the models settle them as stated.

* The erroneous core's own marker caught behind its stuck store closes the failing interval and is not owed. Only the other core's markers are counted as accepted before the check.
* A second protocol error before the rollback drops the markers still owed, because the second core's records behind its error are dropped. Its failing interval is then never decided.
* The forwarding priority (youngest interval first) is taken from interval order. The RTL ranks tags relative to the oldest unfinished interval.
* The first access of an interval, for the commit-start rule, is the merge read when its first store is partial.
* After an over-depth protocol error the erroneous store is dropped. Loads that counted it (accepted in the same cycle, or older than it and not yet looked up) are not judged. Loads accepted between the error and the rollback must return the poisoned interval's data without it, and the model checks that they do.
* Loads in L0 or L1 at a rollback are not judged. This is the allowance for loads in flight at the decision, which can return data of the dropped interval. Each of them keeps its interval for the commit-start rule, but no later than the first undecided one. Loads granted before the rollback are checked against every older store, dropped or not. The RTL keeps the interval in the same way, comparing intervals by age from the oldest one not yet written, and the bench checks at the ports that such a load still holds the start of an agreed interval (design review R36, bench ``rollback_load``).
* RETRY_COUNT is cleared at the agreement decision, not at the sm_commit pulse.
* When a protocol error is pending and an interval that is decided before the rollback mismatches, there is one rollback, and the pending error is cleared with it.
* A record that the checker drops (during rollback, in a hold or after a protocol error, including an illegal record) has no further effect.
* In the interval model a restart marker takes effect at once. A new rollback in the cycles after it only shows as the core's rollback output rising again, and the core then sends another restart marker, which is the behaviour that the rules require of the core.
* In the pipeline model a decision can come in any cycle after the marker leaves R1, which is earlier than the real five cycles, and core A restarts at once after a rollback.

The pipeline model keeps two intervals per lane with a one-bit tag, where the RTL keeps eight with a three-bit tag and three undecided. This is the same rule at reduced width.

What the models leave out
-------------------------

* Interval model: cycle timing, the commit drain (agreement counts as the commit, so the k+8 limit is not modelled), SECDED and uncorrectable reads (at this level they act as a mismatch), marker sequence numbers, block ID values (presence only), more than one store or frame word per interval, the second-copy read's one-cycle hold, the cycles in which a restart marker does not count, and the cause of a held store (held and stuck are free choices, stuck only once the core's older intervals are decided).
* Pipeline model: core B's lane, core B's loads in ``pipeline_tags`` and ``pipeline_stuck``, loads to bank 1 by core B, the compare engine, the second log copy and commit read retries, SECDED and error injection, frame memory loads, L2 to L4, the retry limit, the resets, partial stores to word 1 and the strobe pattern 10. A store is never dropped for an illegal address, so a store that leaves R1 without touching the buffer appears only as an over-depth error.
* Both: the register port. Only the interval model has ``rst_n``, and only at the level of intervals and frames.

Testbench cases
---------------

Each counterexample becomes a directed test. The first three check the findings.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - expected
   * - frame_kept_without_words
     - interval k-1 writes frame word 0, interval k writes no frame word and agrees, interval k+1 mismatches
     - a verified-frame load of word 0 after the rollback returns the value from interval k-1
   * - load_held_in_l0
     - core B loads bank b every cycle, core A's load of word w loses the tie, and in that cycle core A sends a second load of w and a store to w
     - the second load returns the old value, and a later load returns the new one
   * - commit_under_load
     - both cores load the bank of an interval's only store in every cycle while the interval is decided
     - sm_commit within a few cycles of the decision, and the record port keeps running
   * - frame_hold
     - core A sends frame word 0 and the marker of k, then frame word 0 of k+1, before core B sends its frame word of k
     - core A's port stalls until k is decided, and k is compared against A's frame of k
   * - single_store_differs
     - the two cores send one store each with different data
     - mismatch and rollback, and the TCM word is unchanged
   * - coalesced_release
     - two stores to one word in one interval, then loads of that word in every cycle of its drain
     - every load returns the later store
   * - tag_reuse
     - a long interval k with a store to word w, a short k+1, then stores of k+2 to w and to a new word while k drains, then loads of both
     - the k+2 port stalls until k has finished its TCM writes, and both loads return the k+2 values

Python reference model
----------------------

``model/lsc_model.py`` decides, at the level of whole records, what the block must do with two record streams: which intervals agree, which rollbacks come and for what cause, what the TCM and the verified frames hold, and what each load returns. It follows Interface of the lockstep checker (Intervals and decisions, Stall rules, Protocol errors, Rollback). Its first version checked every record at its handshake, which was the rule of the interface note before records were checked in the first stage, and it refused a stuck store that waits for an undecided interval of its own core. It now follows the note:

* a record is checked when it reaches the first stage, and a record that a stall rule holds there (the first record of interval k+2, of k+4, or a frame record of k+1) keeps every later record of its core behind it;
* a record that is wrong in itself is taken as an error even while it is held;
* a store that can never get an entry or a log slot waits while an older interval of its own core still uses them, is an error once that interval is written, and is dropped without an error when a rollback drops that interval;
* a restart marker taken in the first cycle of a rollback that began while its core was still in rollback does not count.

``make model-trace`` checks the model against the bench's own traffic, so that the two cannot drift apart. Each bench run without error injection is started with ``+trace=FILE``, and the bench writes one line for every record and load handshake, every load response, every cycle with ``sm_commit``, ``sm_mismatch`` or ``sm_protocol`` high, every register write and every ``rst_n`` assertion. ``lsc_model.py replay`` feeds the handshakes to the model and stops at the first outcome that differs from the trace: a rollback that the model does not have due or has with another cause, an ``sm_commit`` without an agreed interval left to write, a due rollback or unwritten interval at the end, or load data. The model takes only the timing of rollbacks and TCM writes from the trace, and it releases a record held for a decision 6 cycles after the later marker.

.. list-table:: make model-trace, RTL of commit 9d0e500
   :header-rows: 1

   * - run
     - records
     - loads (judged)
     - commits
     - rollbacks
     - result
   * - workload
     - 4,049
     - 3,869 (3,864)
     - 68
     - 8
     - pass
   * - random1
     - 7,452
     - 7,327 (7,192)
     - 135
     - 25
     - pass
   * - random2
     - 7,650
     - 7,412 (7,170)
     - 131
     - 29
     - pass
   * - mismatch
     - 6,046
     - 1,899 (1,855)
     - 353
     - 53
     - pass
   * - partial
     - 1,050
     - 918 (918)
     - 43
     - 0
     - pass
   * - limits
     - 6,362
     - 776 (776)
     - 52
     - 39
     - pass
   * - order
     - 2,562
     - 1,242 (1,091)
     - 48
     - 4
     - pass
   * - reset
     - 1,149
     - 1,520 (1,466)
     - 26
     - 6
     - pass
   * - model
     - 1,768
     - 2,122 (1,815)
     - 30
     - 18
     - pass
   * - held
     - 1,741
     - 0
     - 40
     - 32
     - pass

The replay does not judge some things:

* the runs errors and regs, because the model has no error injection and the replay fails on an armed injection;
* ``a_ld_rerr``, the latencies and the counters (the bench checks them);
* loads of a core from the handshake of its erroneous record to the rollback, and loads while a core in rollback still has records waiting, which the note leaves open;
* which copy a frame load returns when a decision falls between 8 cycles before its handshake and its response.

``make model-trace-selftest`` replays ``tests/cases/trace_short.txt``, which must pass, and ``tests/cases/trace_wrong_cause.txt``, the same trace with the protocol rollback of cycle 45 reported as a mismatch, which must fail at that line. A copy of the model with the old handshake-order check fails the held trace at cycle 179 (``sm_commit`` of an interval that the model never decided), and copies without the over-depth rule or the restart rule fail the limits and mismatch traces.

Queue proof
-----------

Each lane keeps the log end of its closed, undecided intervals in a three-place queue (``closed_end``, ``closed_count``). A marker writes the slot after the last closed interval, one lower when a commit shifts the queue in the same cycle. ``make formal`` proves with SBY and ``abc pdr`` (``formal/lsc_queue.sby``) that both lanes of ``lsc`` satisfy, in every reachable state:

.. list-table::
   :header-rows: 1

   * - property
     - why it holds
   * - ``closed_count`` is at most 3
     - the port takes no record of interval k+3 before the decision of k, and the first stage holds one if it came
   * - a marker always finds a slot of the three
     - a third closed interval blocks the next marker
   * - with ``closed_count`` = 3 no marker passes and ``closed_end[2]`` equals the write pointer
     - no record of the fourth interval passes the first stage

The proof starts from ``rst_n`` low in the first cycle and leaves every other input free. The coalescing buffers, the commit engine, the TCM, the register file and port, the macro wrappers and the SECDED codes are cut out, with their outputs free, so the proof holds for any value that they can give. ``make formal-selftest`` runs the same proof on a copy whose port limit and first-stage hold both let interval k+3 in before k is decided (``tests/cases/formal_no_interval_hold.sed``), and it fails at step 7.

``make bench-mutants`` builds the bench on a copy of the RTL for each ``tests/cases/mutant_*.sed``, which must change exactly one line, and fails unless some run fails on it. ``mutant_queue_idle`` shifts lane A's queue in every cycle, which moves the rollback point. ``mutant_stuck_lookup`` makes lane B miss a store that can never proceed because it waits for a load that waits for the store aside. ``mutant_limit_in_rollback`` keeps the k+3 interval limit at the record port while the core's records are dropped, which shows as ``rec_ready`` low in cycle 1 of a rollback that began with the core at the limit (bench ``rollback_limit``, run ``mismatch``). ``mutant_bank6_turn`` leaves the turn of bank 6 with core A, so two loads there never alternate (bench ``bank_turns``, run ``order``). ``mutant_late_ready`` raises ``rec_ready`` one cycle late after a store held for a buffer entry moves on, so the marker behind it is taken in cycle 3 after the sm_commit pulse of the interval whose last write frees the entry, where the port takes it in cycle 2 (bench ``held_marker``, run ``limits``). An earlier mutant, in which lane B took a stuck store as an error while a stall rule held it, was retired with the interval limits at the port. A store can then be held in the first stage only by a second-copy read of the commit engine, which needs an agreed interval still being written, whose entries keep the buffer from being full of the open interval, so a stuck store never meets that hold.

Commit engine equivalence
-------------------------

Commit 9d0e500 changed the commit engine for timing (run r15's worst setup path). The log chosen for a second-copy read and the entry's index are now registered as the engine enters ``REREAD_ISSUE``, one cycle before the read, where the earlier engine selected both from the queue head in the read cycle. ``make formal-commit-equiv`` proves that the two engines give the same outputs in every cycle from reset. The earlier engine is kept as ``formal/lsc_commit_prev.sv`` (written by ``make formal-commit-prev`` from the parent of 9d0e500, with only its module name changed), so the proof reads no version history.

The miter ``formal/lsc_commit_equiv.sv`` drives both engines from the same inputs and asserts that every output and every flop that both engines have are equal. Equality alone is not inductive, so five groups of properties of the new engine are proved as well:

.. list-table::
   :header-rows: 1

   * - group
     - property
   * - reread
     - in ``REREAD_ISSUE`` the registered log and index equal what the head entry gives
   * - occupancy
     - the queue and the reads in flight hold at most four entries
   * - order
     - the entries follow the commit pointer in log order
   * - interval
     - the interval ends are in log order up to the decided end
   * - head
     - the head entry stays while it is merged or read again

Each group is a task of its own (k-induction, depth 8, smtbmc with Yices, ``formal/lsc_commit_equiv.sby``) that assumes the other groups in the previous cycle, and the output comparison assumes all five. This is sound by induction over the cycles. Proved as one task, the groups did not finish within 25 minutes, and ``abc pdr`` on the comparison alone stopped undecided at 1,500 s (frames 12 to 14). The depth of 8 lets the base case reach the first second-copy read, six cycles after reset.

The proof rests on three assumptions. The first two are proved on the lanes and the compare by ``make formal-commit-assume`` (section Equivalence assumptions):

- When ``decide_agree`` is high, ``decide_end_pointer`` is not behind the previous decided end, measured from the commit pointer. The compare sends lane A's marker pointer, and that lane's write pointer restarts at the last decided end and only counts up.
- ``decide_agree`` comes only while fewer than four agreed intervals wait for ``interval_retired``, because the lane's stall rule holds a new interval while four closed intervals wait.
- The flops without a reset (entry and interval arrays, the read pipeline stages, ``merge_word``) power up equal in both engines, since both stand for one chip.

Without the first two, ``abc pdr`` found a trace at step 24 in which a rollback dropped the head entry while it was being written and a later push landed on the head slot as the engine entered ``REREAD_ISSUE``, which is the case that the change relies on never happening. The lanes and the compare cannot make that trace, because they never break the first two assumptions.

``make bench-assume`` checks the first two over the bench. It builds the bench again with a monitor bound into ``lsc_commit`` (``tb/assume/lsc_commit_assume.sv``), which follows the decided end and the agreed intervals not yet retired from the engine's pins as the miter does, and reports every agreed decision that breaks either assumption. Each of the twelve bench runs must pass and report none. On the RTL as frozen at commit 9d0e500 it passed: 1,027 agreed decisions in all, none breaking either assumption, and in six runs (``random1``, ``random2``, ``mismatch``, ``partial``, ``limits`` and ``model``) a decision came while three agreed intervals already waited, the most that the second assumption allows. It then runs each of the eleven tests again with the seeds 100 to 129: all 330 runs passed, with 26,978 agreed decisions, none breaking either assumption, and 151 runs with a decision while three agreed intervals waited. ``make bench-assume-selftest`` runs it on two RTL copies that break one assumption each: the lane's stall rule holding a new interval only at six waiting intervals in place of four (``tests/cases/assume_waiting.sed``), and the compare sending the other parity's marker pointer (``tests/cases/assume_decided_end.sed``). The monitor reported each in four of the twelve runs; the self-test leaves the seed sweep out. On the first copy the sweep, run once in an earlier form of the self-test, failed 125 of its 330 runs. ``make bench-assume`` ran in ``make ci`` up to commit 130881e and, like the proofs below, is kept in the tree and run at that commit. Its self-test, whose two bench builds take about ten minutes, was run once when the monitor was written, on the RTL of commit 9d0e500. This covers the bench's runs only, and the proof is given in the section Equivalence assumptions.

``make formal-commit-equiv`` passed all six tasks in 52 s, and ``make formal-commit-equiv-selftest`` runs the proof on a copy whose engine rereads from the log that gave the bad copy (``tests/cases/commit_equiv_log_choice.sed``), where the reread task fails at step 6 (72 s). Both ran on the RTL of commit 9d0e500, unchanged since. The SMT export takes an array whose read address depends on its own read data (``interval_end``, through ``finish_now``) for a logic loop, so the script maps the arrays to flops before the proof.

Equivalence assumptions
-----------------------

``make formal-commit-assume`` proves the first two assumptions of the commit engine equivalence as properties of ``lsc``, with both lanes, the compare and the commit engine itself. We check them in every cycle in which ``decide_agree`` and the engine's ``rst_n`` are high, in the same form as the miter's assumptions:

.. list-table::
   :header-rows: 1

   * - property
     - statement
   * - decided end
     - ``9'(decide_end_pointer - commit_pointer) >= 9'(decided_end - commit_pointer)``
   * - waiting intervals
     - fewer than four agreed intervals wait for ``interval_retired``

A checker bound into ``lsc_commit`` (``formal/lsc_commit_pins_check.sv``) follows the decided end and the agreed intervals not yet retired from the engine's pins, as the miter and the bench monitor do. The lane and compare groups below are in ``formal/lsc_commit_assume_check.sv``, bound into ``lsc``.

Model
~~~~~

As in the queue proof, the model starts with ``rst_n`` low in the first cycle and leaves every other input free. The coalescing buffers, the TCM, the register file and port, the macro wrappers, the clock gate and the SECDED codes are cut out, with their outputs free. The data compare behind each decision (``agree`` in ``lsc_compare``) is cut as well, so an interval that reaches the decision may agree or mismatch whatever its logs, frames and summaries hold. A cut signal can take every value that the real one takes, so every behaviour of the RTL is still a behaviour of the model, and a property that holds on the model holds on the RTL.

The commit engine is kept, because the first property is measured from its commit pointer and the second counts its ``interval_retired`` pulses. With a free ``interval_retired`` the second property fails at once, since a pulse without an agreed interval wraps the count.

Helper groups
~~~~~~~~~~~~~

The properties depend on counters and pointers in the lanes, the compare and the engine that they do not mention, so they need helper invariants. ``abc pdr`` on the two properties alone stopped undecided at 900 s, and one k-induction over all the helpers below had not finished after 15 minutes. The helpers are therefore split into five groups, each proved in a task of its own:

.. list-table::
   :header-rows: 1

   * - group
     - top
     - what it states
   * - decision
     - ``lsc``
     - ``decision_commit`` and ``decision_rollback`` never meet. Both lanes have the same ``decided_count`` and ``retired_count``, and the agreed intervals not yet retired equal lane A's ``decided_count + decision_commit - retired_count``. The decisions in ``decide_stage1`` and ``decide_stage2`` are at most ``closed_both``, none is scheduled in the cycle of a rollback pulse, and a poisoned compare has ``poison_age`` at most 2 and no decision scheduled past it.
   * - lane
     - ``lsc``
     - In each lane ``open_span`` equals ``closed_count``, which is at most 2 and equals the compare's closed count plus ``marker_valid`` plus ``decision_commit``. ``retire_span`` is at most 4, and ``first_record`` is set while ``retire_span`` is 4 or ``open_span`` is 2.
   * - queue
     - ``lsc_commit``
     - ``agreed_end`` equals the decided end. At most four agreed intervals wait, and ``interval_count`` plus ``pulse_pending`` does not exceed them. With no interval queued the commit pointer is at ``agreed_end``, and otherwise ``at_head_end`` is exact, the last queued end is ``agreed_end`` and the ends are in log order from the commit pointer. ``MERGE_WAIT`` and ``MERGE_WRITE`` always hold an unfinished head interval.
   * - pointer
     - ``lsc``
     - Lane A's write pointer is at most 256 entries ahead of the commit pointer. ``rollback_point`` equals the decided end, or ``closed_end[0]`` does in a cycle of ``decision_commit``. Seen from the commit pointer, ``rollback_point``, the closed ends and the write pointer are in that order, and the decided end is not past the write pointer.
   * - summary
     - ``lsc``
     - With ``marker_valid``, ``marker_pointer`` equals lane A's newest closed end, and the compare's slots ``a_pointer`` hold lane A's closed ends after the one just decided.

The queue group is close to the miter's interval group, but it takes the two properties as proved rather than assumed, and it leaves out the log entries. Its end distances are kept in flops of their own, as in the miter. With the lanes and the compare in the model this group was still undecided after 5 minutes, so it is proved on the engine alone.

Each group task runs induction of depth 1 (smtbmc with Yices) and takes the other groups and the properties as they held in the cycle before. The property task takes every group in the same cycle. The queue group is proved on ``lsc_commit`` alone, with every input free except that the properties held in the cycle before, so it covers the engine inside ``lsc`` too. This is sound by induction over the cycles. In the first cycle in which anything fails, a failing group would contradict its own task, and with every group holding the property task leaves no room for a failing property.

Two more tasks run from reset without the helpers. ``bounded`` checks the two properties for 18 cycles, and ``reach`` covers an agreement with three agreed intervals waiting and one whose end differs from a decided end that the engine has not yet reached, so that neither property holds only for want of decisions.

Results
~~~~~~~

``make formal-commit-assume`` passed every task on the RTL of commit 9d0e500, unchanged since, in 2 min 58 s with two solver jobs at a time. The times below are the solver times of that run. Model building adds about 8 s to each task.

.. list-table::
   :header-rows: 1

   * - task
     - top
     - engine
     - depth
     - solver time
     - result
   * - property
     - ``lsc``
     - smtbmc, Yices, induction
     - 1
     - under 1 s
     - PASS
   * - decision
     - ``lsc``
     - smtbmc, Yices, induction
     - 1
     - under 1 s
     - PASS
   * - lane
     - ``lsc``
     - smtbmc, Yices, induction
     - 1
     - under 1 s
     - PASS
   * - queue
     - ``lsc_commit``
     - smtbmc, Yices, induction
     - 1
     - 101 s
     - PASS
   * - pointer
     - ``lsc``
     - smtbmc, Yices, induction
     - 1
     - 87 s
     - PASS
   * - summary
     - ``lsc``
     - smtbmc, Yices, induction
     - 1
     - under 1 s
     - PASS
   * - bounded
     - ``lsc``
     - smtbmc, Yices, BMC
     - 18
     - 73 s
     - PASS
   * - reach
     - ``lsc``
     - smtbmc, Yices, cover
     - 18
     - 3 s
     - PASS (steps 13 and 9)

The target fails unless the status of every task is ``PASS``, so a task that stops undecided or at the 1,500 s timeout fails it. Solver times varied between runs, and the queue task took up to 4 minutes. In one run the pointer group with the summary slots in it had not finished after 14 minutes, so those slots are a group of their own.

``make formal-commit-assume-selftest`` runs the bounded task on the two RTL copies of ``make bench-assume-selftest`` and requires it to fail. On the copy whose stall rule waits for six intervals (``tests/cases/assume_waiting.sed``) the waiting-intervals property fails at step 17, where a fifth agreement comes while four agreed intervals wait. On the copy that sends the other parity's marker pointer (``tests/cases/assume_decided_end.sed``) the decided-end property fails at step 8: the first agreement sends the other slot of ``a_pointer``, which has no reset, and the second sends a smaller end while the commit pointer has not moved. Both copies were caught in 57 s. On the first copy the full target fails as well, with the bounded task failing and the lane task stopping undecided, because that copy lets the first record of an interval pass while four intervals wait.

Both targets ran in ``make ci`` up to commit 130881e. The commit engine has since been changed (a queue of eight agreed intervals, a reset taken at a ``clk`` edge), so the equivalence no longer holds by construction and neither target is in ``make ci``. They are kept in the tree and run at that commit. Run again beside a detailed routing run at eight threads on a slower machine, ``make formal-commit-assume`` passed every task in 3 min 15 s (the queue task 181 s, the pointer task 129 s) and the self-test caught both copies, at steps 17 and 8, in 48 s.

Some things are left out:

* The proof covers the RTL and not the netlist. Asynchronous resets are modelled as in the other proofs, and the register port's clock domain is cut out with the register file.
* The third assumption of the equivalence proof, equal power-up contents of the flops without a reset in both engines, is still argued and not proved.
