Design review
=============

The plan was read against the requirements by working concrete cases through it: ordinary operation, limits and error cases, and the timing and area budgets. Each row below is a case that failed on the plan as first written, with the fix now in the specification and the test or run that covers it. Rows R14 to R19 come from a second reading of the plan, also by cases, and were settled in the specification before the RTL was written. Rows R20 to R22 are faults that the protocol models found in those rules (Protocol models, Findings). Rows R23 to R34 are faults that directed cases at the ports found in the laid-out design, and in its flow and checks. Their fixes moved the interval limits to the record port, and the changed rules were worked through by cases again, which gave R35. Row R36 is a fault that the RTL showed when it was read beside the protocol models, and a directed case at the ports reaches it. Rows R37 and R38 are faults that directed cases at the ports found in the load lookup and the protocol rollback.

Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A long interval k drains while a short k+1 is decided, and the first store of k+2 gets k's one-bit tag, merges into k's entry and is wiped with it. A later load returns the stale TCM word.
     - At most eight intervals per core in buffer and log, with a 3-bit tag. The port takes no record of k+8 until k is written or dropped.
     - bench ``limits`` (aliasing case)
   * - R2
     - high
     - With a bank input register the load response reaches the port in cycle 6.
     - No bank input register. The L1 route to the far bank is budgeted as a wire delay.
     - bench ``workload`` (load latency), placed timing
   * - R3
     - high
     - The trailing core's log copy is never read by the compare. A double error found there after the decision leaves half an interval in the TCM.
     - An uncorrectable commit read is read again from the other log. If both are bad the commit stops, and rollback and ``sm_uncorrectable`` are held.
     - bench ``errors``
   * - R4
     - high
     - A partial store over a TCM double error re-encodes the wrong bytes into a valid codeword.
     - The merged word is written with two check bits inverted and ``sm_uncorrectable`` pulses.
     - bench ``errors``
   * - R5
     - high
     - A clock net between 0.8 and 1.2 ns passes the base revision and fails revision B, whose tree is frozen.
     - The tree is built to 0.8 ns at the slow corner and measured at every clock pin of the final layout.
     - clock-tree slew script on the final layout
   * - R6
     - medium
     - A leading core's frame load and the trailing core's frame compare want the same frame read port in one cycle.
     - The compare has priority. The frame load waits and counts as contention.
     - bench ``order``
   * - R7
     - medium
     - Entries freed only at an interval's last write cap full rate at 22 distinct words per interval.
     - Each entry is freed at the TCM write of its own latest store.
     - bench ``workload`` (30-word intervals back to back)
   * - R8
     - medium
     - A one-store interval decided during a 40-store drain cannot commit within n + 6.
     - Intervals drain in order, and the wait counts as contention. The n + 6 bound is measured with the engine idle.
     - bench ``limits``
   * - R9
     - medium
     - Ready from a flop cannot know whether the next store hits, so a pessimistic ready deadlocks an interval of exactly the depth.
     - Optimistic ready with a held record and a second register.
     - bench ``limits``
   * - R10
     - medium
     - An over-depth interval, a stuck log bit or a bad verified frame rolls back without end.
     - Rollbacks since the last agreement are counted. At RETRY_LIMIT both rollbacks and ``sm_protocol`` are held.
     - bench ``limits``
   * - R11
     - medium
     - Four store-data copies for 48 entries give 12 loads each, and repair adds a buffer level to the match-and-update cycle.
     - One copy for each group of eight entries.
     - placed timing (run r02), fanout report
   * - R12
     - medium
     - The tree has 20 macro clock pins, not 14.
     - All 20 are found by query. Only read clocks may be early.
     - clock tree report
   * - R13
     - medium
     - With the decision in the centre and a flop at each pin, the rollback reaches the pins in cycle 7.
     - The decision is loaded into copies beside the pins, which are the output flops.
     - bench ``workload`` (decide latency)
   * - R14
     - high
     - A leading core's frame words of k+1 overwrite either the verified frame of k-1 or the working frame of k before k is decided.
     - The first frame record of k+1 is held at the port until k is decided.
     - bench ``order``
   * - R15
     - high
     - A load that waits for its bank while the core's same-cycle store updates the buffer returns the younger value, and both cores agree on it.
     - The buffer is looked up once, when exactly the older stores are in it, and the forwarded bytes are kept.
     - bench ``order``
   * - R16
     - high
     - A protocol error of one core in the cycle of the other core's marker rolls back an interval that the commit then writes.
     - Intervals with both markers accepted before the erroneous record is checked are decided first, then the rollback follows.
     - bench ``order``
   * - R17
     - medium
     - Two ``sm_commit`` pulses merge, or an empty interval's pulse comes before an earlier interval's last write.
     - One pulse per interval in interval order, with a low cycle between pulses.
     - bench ``order``
   * - R18
     - medium
     - A marker behind a store held for a free entry at a full buffer is decided about 50 cycles late.
     - The store waits aside in a pending register. It is logged and compared, so later records pass.
     - bench ``order``
   * - R19
     - medium
     - Waiting for interval k to drain before k+2 costs about 14 cycles of full rate while buffer and log have room.
     - Only undecided intervals are limited, to three. Decided ones queue for the drain, with the 3-bit tag of R1.
     - bench ``limits``
   * - R20
     - high
     - An interval that agrees without rewriting every frame word swaps in a half that holds an older or undefined word.
     - Each frame word keeps its own verified copy, with a select and a pending bit.
     - Murphi interval model, bench ``order``
   * - R21
     - high
     - A load waiting in L0 behind a load that lost its bank looks up the buffer after a younger store has updated it.
     - The lookup is made in the first cycle in which every older store has reached the buffer, in L0 or L1, and younger stores wait for it.
     - Murphi pipeline model, bench ``order``
   * - R22
     - medium
     - With both cores loading one bank every cycle, a rule that no interval begins while any load waits holds the commit back for ever.
     - Only a load accepted before its own core's marker of the interval, already looked up and not yet granted, holds back the start.
     - Murphi pipeline model
   * - R23
     - high
     - A store outside the region leaves R1 while a load of its core still owes its lookup. The store count passes the second load slot, which never looks up, and the port stops behind it.
     - A store that leaves R1 without touching the buffer, dropped or erroneous, moves the stamps of the loads that still wait for exactly the stores before it.
     - bench ``lost_load`` (run ``limits``), ``make bench-ports``
   * - R24
     - high
     - An interval over the buffer depth, with a load behind its waiting store and then a store that merges: neither can move, and no error is reported.
     - The stuck check also takes a store that waits for a load that waits for the store aside.
     - bench ``stuck_load`` (run ``limits``), ``mutant_stuck_lookup``
   * - R25
     - high
     - ``rst_n`` clears the frame select bits, so frame loads after a reset read the other half.
     - The select bits have no reset. Only the pending bits are cleared.
     - bench ``reset_frame`` (run ``reset``)
   * - R26
     - high
     - ``rst_n`` falling between edges during a commit write changes a bank's address, enable and data inside the macro's setup window.
     - The commit engine, the TCM arbiter and the injection controls take a copy of the reset that asserts at a ``clk`` edge.
     - bench ``reset_commit`` with the bank input watch (``make bench-ports``)
   * - R27
     - medium
     - A long interval followed by three short ones stops both ports at the k+4 limit with buffer and log nearly empty.
     - 3-bit tags and eight intervals per core in buffer and log (R1).
     - bench ``short_intervals`` (run ``limits``)
   * - R28
     - high
     - A marker that is its interval's first record is held in R1 by the k+2 limit after its handshake, and its decision comes 8 to 24 cycles after the later marker.
     - The interval limits act at the port before the handshake, with three undecided intervals, and ready falls behind a frame record that will be held.
     - bench ``late_decision`` (run ``limits``)
   * - R29
     - high
     - Loads wait for a store held in R1 by the frame or interval rule until the other core reaches its marker, over 100 cycles.
     - A load looks up at once and reads the older stores still in R1 or the second register. Only a store in P keeps it waiting.
     - bench ``held_load`` (run ``held``)
   * - R30
     - medium
     - A restart marker behind a held record or a dropped store reaches R1 late, the output falls late, and the core's second restart marker starts a rollback that no core caused. One sent before a rollback and checked in it leaves the rollback.
     - The first cycle of a rollback drops records, dropped stores do not wait for lookups, and a restart marker counts only when it was accepted in a rollback.
     - bench ``late_restart`` (run ``mismatch``)
   * - R31
     - medium
     - A protocol error checked in cycle 4 after the later marker of a mismatching interval is never reported.
     - The lane's check also goes to the decision unregistered, in its own cycle.
     - bench ``error_cycle4`` (run ``held``)
   * - R32
     - medium
     - A protocol error checked while the other core's marker waits behind its held frame record drops that marker's interval.
     - No record is taken behind a held frame record, and markers still waiting in a lane at the check are counted and their intervals decided.
     - bench ``error_behind_hold`` (run ``held``)
   * - R33
     - medium
     - The placed database holds 13,239 cells with no supply connection (gate copies, their buffers, placement buffers), and the CI gate reads the floorplan database.
     - Supplies are connected after the gate split and after global placement, and the gate reads the placed database.
     - ``make flow-gate``, ``make flow-gate-selftest``
   * - R34
     - medium
     - One pending row forgives every limit of a check, in both revisions.
     - One target for each limit, revision B's under names of their own, and a row forgives only its exact target.
     - ``make checks-selftest``
   * - R35
     - medium
     - A marker accepted behind a store held for a buffer entry, directly or through a load, is decided only after that store moves on, later than cycle 6. A store held for a full log does the same.
     - Ready falls for the next cycle whenever the store then in R1 could be held: P occupied, no free entry while the store in R1 finds no entry of its interval for its word, the log full or about to be, or a load still owing its lookup. A store that merges into an entry of its interval while the buffer is full does not lower ready, so such an interval keeps one record per cycle. Ready stays optimistic ahead of a store (R9), and only the second-copy read still holds a record with another behind it, for one cycle.
     - bench ``held_marker`` (run ``limits``) at both depths, for a store held for a buffer entry and for a full log or its last place; bench ``merge_rate`` (run ``limits``), an interval of ``COAL_DEPTH`` words and up to 24 more records with a load every cycle, at one record per cycle; ``make bench-ports``, ``mutant_late_ready``, Murphi pipeline model
   * - R36
     - high
     - Loads of both cores are accepted during the drain of interval k-1, before a store S of k to the same word, and wait for their bank. Interval k agrees and k+1 is rolled back while they wait. The lanes then give both loads the first undecided interval, k+1, so they no longer hold the start of k. The commit writes S first, and both loads return S's data.
     - A load in flight at a rollback keeps the interval of its handshake where that is older than the first undecided one, counted from the oldest interval not yet written, so it still holds the start of an agreed interval.
     - bench ``rollback_load`` (run ``mismatch``), ``make bench-ports``
   * - R37
     - high
     - A store of interval k+1 waits aside for a buffer entry while k is undecided. Every later load of the core waits for that store, whatever its word, so loads are answered only once the other core's marker lets k commit (149 to 151 cycles after their handshake at ``COAL_DEPTH`` 40 and 165 to 167 at 56, with that marker 100 cycles behind), and in HOLD_UNC never.
     - Only a load of the waiting store's word waits for it, and only outside the retry hold and HOLD_UNC, in which the commit may free no entry; there the load takes the waiting store's bytes from P. Each load slot registers its match with the word in P, so the lookup decision gains no address compare.
     - bench ``aside_load`` (run ``errors``), with a load of the waiting store's word (strobes 0110) in HOLD_UNC answered in cycle 5, ``make bench-ports``
   * - R38
     - medium
     - Core A's store outside the region is accepted in cycle 0 and checked in cycle 1, and core B's erroneous record (a store outside the region or a restart marker outside a rollback) is checked in cycle 2 or 3. The second error stops the compare's count towards the protocol rollback for a cycle, and the rollback is on the pins in cycle 7 in place of cycle 6.
     - The count goes on in the cycle of a second error or a hold. Both still drop the markers owed.
     - bench ``second_error`` (run ``held``), and with HOLD_UNC beginning in place of the second error (run ``errors``, since those forms use error injection), ``make bench-ports``
