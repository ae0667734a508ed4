#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from pathlib import Path

STORE, BLOCK_ID, FRAME, MARKER = 0, 1, 2, 3
WORDS = 2048
FRAME_WORDS = 128
COAL_DEPTH = 40
LOG_DEPTH = 256
RECORD_MASK = (1 << 56) - 1
WAIT_FOR_ROLLBACK = 0x04                # flag byte above the record: send once the rollback is seen

AGREE, MISMATCH, PROTOCOL = 0, 1, 2

CASE_FILES = ("model_a.hex", "model_b.hex", "model_summary.hex", "model_image.hex", "model_frames.hex")


# RECORDS

def store_record(strobes, address, data):
    return (STORE << 54) | (strobes << 50) | (address << 32) | data


def id_record(block_id):
    return (BLOCK_ID << 54) | block_id


def frame_record(index, data):
    return (FRAME << 54) | (index << 32) | data


def marker_record(seq, restart=False):
    return (MARKER << 54) | (int(restart) << 16) | seq


def record_type(record):
    return (record >> 54) & 3


def crc_step(crc, block_id):
    for i in range(32):
        if (crc ^ (block_id >> i)) & 1:
            crc = (crc >> 1) ^ 0xEDB88320
        else:
            crc >>= 1
    return crc


def merge_bytes(old, new, strobes):
    for i in range(4):
        if strobes >> i & 1:
            mask = 0xFF << (8 * i)
            old = (old & ~mask) | (new & mask)
    return old


# CHECKER AT TRANSACTION LEVEL

class Interval:
    def __init__(self):
        self.stores = []
        self.words = []                 # distinct store words in order of first use
        self.crc = 0xFFFFFFFF
        self.canon = []
        self.frames = []
        self.seq = None
        self.error = False
        self.records = 0
        self.load_waits_from = None     # handshake of a load that waits for the store waiting aside


class Checker:
    """Intervals, decisions, commits, rollbacks, frames and counters of one run.

    Records are given in the order of their handshakes (accept) and are checked when they
    reach the first stage of the record pipeline. A record held there by a stall rule keeps
    every later record of its core behind it until the decision or TCM write that it waits
    for. A decision is taken at the later marker, but a rollback starts only at
    start_rollback, so a record checked in between can still add its protocol error to a
    mismatch rollback."""

    def __init__(self, region=0, canon_len=0, retry_limit=4, coal_depth=COAL_DEPTH, log_depth=LOG_DEPTH):
        self.region = region
        self.canon_len = min(canon_len, FRAME_WORDS)
        self.retry_limit = retry_limit
        self.coal_depth = coal_depth
        self.log_depth = log_depth
        self.image = [0] * WORDS
        self.known = [0] * WORDS
        self.frame = [[None] * FRAME_WORDS for _ in range(2)]
        self.open = [Interval(), Interval()]
        self.closed = [[], []]
        self.in_rollback = [False, False]
        self.mismatch_due = False
        self.protocol_due = False
        self.hold = False
        self.retry_count = 0
        self.decisions = []
        self.last_crc = [0, 0]
        self.last_seq = 0
        self.counts = {"commit": 0, "mismatch": 0, "rollback": 0, "protocol": 0}
        self.waiting = [deque(), deque()]   # accepted records not yet checked
        self.unwritten = deque()            # agreed intervals whose TCM writes are not yet seen
        self.track_writes = False           # a stuck store waits for older intervals' writes
        self.renewed = [False, False]       # rollback began while the core was still in one
        self.errors_checked = []            # (core, handshake) of every erroneous record
        self.doomed = None                  # mismatching pair, kept in the buffers until the rollback
        self.now = 0                        # handshake cycle of the event being checked
        self.decision_delay = 0             # cycles from the later marker to the release of a held record
        self.stuck_delay = 0                # cycles from a stuck store's handshake to its check
        self.releases = deque()             # cycles at which records held for a decision move on
        self.frame_changes = []             # (core, index, cycle) of every verified frame word

    def rollback_due(self):
        return self.mismatch_due or self.protocol_due

    # RECORD PIPELINE

    def accept(self, core, record, handshake=None):
        self.waiting[core].append((record, handshake))
        self.pump()

    def dropping(self, core):
        return self.hold or self.in_rollback[core] or self.open[core].error

    def held(self, core, record):
        """The stall rule that holds a record in the first stage and decides when the
        records behind it are checked: a frame record before the interval ahead of it is
        decided. The interval limits stop the port before the handshake instead."""
        if self.dropping(core):
            return False
        while self.releases and self.releases[0] <= self.now:
            self.releases.popleft()
        undecided = len(self.closed[core]) + len(self.releases)
        return record_type(record) == FRAME and undecided > 0

    def pump(self):
        moved = True
        while moved:
            moved = False
            for core in range(2):
                while self.waiting[core]:
                    record, handshake = self.waiting[core][0]
                    if not self.dropping(core) and self.wrong_in_itself(core, record):
                        self.waiting[core].popleft()
                        self.errors_checked.append((core, handshake))
                        self.open[core].error = True
                        self.protocol_due = True
                        moved = True
                        continue
                    if self.held(core, record) or self.store_waits(core, record, handshake):
                        break
                    if self.stuck_too_early(core, record, handshake):
                        break
                    self.waiting[core].popleft()
                    if self.record(core, record, handshake) and handshake is not None:
                        self.errors_checked.append((core, handshake))
                    moved = True

    def stuck_too_early(self, core, record, handshake):
        if not self.stuck_delay or handshake is None or self.dropping(core):
            return False
        if self.now >= handshake + self.stuck_delay:
            return False
        return record_type(record) == STORE and self.breaks_protocol(core, record, handshake)

    def load(self, core, handshake, word):
        """A load of the word of a store of the open interval that waits aside for an entry
        waits for that store, and every store accepted after the load waits for the load."""
        interval = self.open[core]
        if (len(interval.words) > self.coal_depth and word == interval.words[self.coal_depth]
                and interval.load_waits_from is None):
            interval.load_waits_from = handshake

    def record(self, core, record, handshake=None):
        """Check one record in the first stage. Returns True for a protocol error."""
        if self.hold:
            return False
        kind = record_type(record)
        if self.in_rollback[core]:
            if kind == MARKER and record >> 16 & 1 and not self.renewed[core]:
                self.in_rollback[core] = False
            return False
        interval = self.open[core]
        if interval.error:
            return False
        if self.breaks_protocol(core, record, handshake):
            interval.error = True
            self.protocol_due = True
            return True
        interval.records += 1

        if kind == STORE:
            word = record >> 32 & 0x7FF
            if word not in interval.words:
                interval.words.append(word)
            interval.stores.append(record)
        elif kind == BLOCK_ID:
            interval.crc = crc_step(interval.crc, record & 0xFFFFFFFF)
        elif kind == FRAME:
            index = record >> 32 & 0x7F
            if index < self.canon_len:
                interval.canon.append(record & 0xFFFFFFFF)
            interval.frames.append((index, record & 0xFFFFFFFF))
        else:
            interval.seq = record & 0xFFFF
            self.last_crc[core] = interval.crc
            self.closed[core].append(interval)
            self.open[core] = Interval()
            self.decide_ready()
        return False

    # PROTOCOL RULES

    def wrong_in_itself(self, core, record):
        """Errors that are taken in the first cycle in the first stage, even while a stall
        rule holds the record there."""
        kind = record_type(record)
        if kind == STORE:
            return (record >> 50 & 0xF) == 0 or (record >> 43 & 0x7F) != self.region
        if kind == FRAME:
            index = record >> 32 & 0x7F
            return index < self.canon_len and index != len(self.open[core].canon)
        return kind == MARKER and bool(record >> 16 & 1)

    def breaks_protocol(self, core, record, handshake=None):
        if self.wrong_in_itself(core, record):
            return True
        return record_type(record) == STORE and self.never_completes(core, record >> 32 & 0x7FF, handshake)

    def never_completes(self, core, word, handshake=None):
        # The first coal_depth words of the open interval take every entry once older
        # intervals are written or dropped, and the next word waits aside. A further store
        # that needs an entry is then stuck, and so is the store after a full log of the open
        # interval. A store that merges into an entry of its interval still goes on, unless
        # it was accepted after a load that waits for the store aside.
        interval = self.open[core]
        needs_entry = word not in interval.words[:self.coal_depth]
        behind_load = (interval.load_waits_from is not None and handshake is not None
                       and handshake >= interval.load_waits_from)
        waits_aside = len(interval.words) > self.coal_depth
        return (waits_aside and (needs_entry or behind_load)) or len(interval.stores) == self.log_depth

    def store_waits(self, core, record, handshake=None):
        """A stuck store is no error while entries or log space of an older interval of its
        own core are still in use. It is held until that interval is written, or dropped
        with it by a rollback."""
        if self.dropping(core) or record_type(record) != STORE or self.wrong_in_itself(core, record):
            return False
        if not self.never_completes(core, record >> 32 & 0x7FF, handshake):
            return False
        older = any(interval.stores for interval in self.closed[core])
        if self.doomed:
            older = older or bool(self.doomed[core].stores)
        if self.track_writes:
            older = older or any(self.unwritten)
        return older

    # DECISIONS

    def decide_ready(self):
        while self.closed[0] and self.closed[1] and not self.rollback_due():
            a = self.closed[0].pop(0)
            b = self.closed[1].pop(0)
            if self.decision_delay:
                self.releases.append(self.now + self.decision_delay)
            agree = (a.stores == b.stores and a.crc == b.crc and a.canon == b.canon and a.seq == b.seq)
            if agree:
                self.commit(a, b)
            else:
                self.mismatch_due = True
                self.doomed = (a, b)

    def commit(self, a, b):
        self.decisions.append(AGREE)
        for record in a.stores:
            word = record >> 32 & 0x7FF
            strobes = record >> 50 & 0xF
            self.image[word] = merge_bytes(self.image[word], record & 0xFFFFFFFF, strobes)
            self.known[word] |= strobes
        for core, interval in ((0, a), (1, b)):
            for index, data in interval.frames:
                self.frame[core][index] = data
                self.frame_changes.append((core, index, self.now))
        self.last_seq = a.seq
        self.counts["commit"] += 1
        self.retry_count = 0
        if self.track_writes:
            self.unwritten.append([record >> 32 & 0x7FF for record in a.stores])

    def written(self):
        """sm_commit: the oldest agreed interval is in the TCM."""
        self.unwritten.popleft()
        self.pump()

    # One rollback serves a mismatch and a protocol error checked before it starts.
    def start_rollback(self):
        if not self.rollback_due():
            return
        self.decisions.append(MISMATCH if self.mismatch_due else PROTOCOL)
        self.counts["rollback"] += 1
        self.counts["mismatch"] += self.mismatch_due
        self.counts["protocol"] += self.protocol_due
        self.mismatch_due = False
        self.protocol_due = False
        self.doomed = None
        self.releases.clear()
        for core in range(2):
            self.renewed[core] = self.in_rollback[core]
            self.closed[core] = []
            self.open[core] = Interval()
            self.in_rollback[core] = True
            self.waiting[core].clear()
        self.retry_count += 1
        if self.retry_limit and self.retry_count >= self.retry_limit:
            self.hold = True

    def run(self, stream_a, stream_b):
        """Feed each core one interval at a time and start a due rollback before either core
        goes on to its next interval or to a record that waits for the rollback. An interval
        ends at a marker with the restart flag clear or at a restart marker taken in a
        rollback. The generated cases are written so that this order gives the same outcome
        as any timing at the ports."""
        position = [0, 0]
        streams = (stream_a, stream_b)
        while position[0] < len(stream_a) or position[1] < len(stream_b):
            for core in range(2):
                while position[core] < len(streams[core]):
                    entry = streams[core][position[core]]
                    position[core] += 1
                    if entry >> 56 & WAIT_FOR_ROLLBACK:
                        self.start_rollback()
                        if not self.in_rollback[core]:
                            raise ValueError(f"core {'AB'[core]} record {position[core] - 1} waits for a rollback "
                                             "that does not come")
                    record = entry & RECORD_MASK
                    restart = bool(record >> 16 & 1)
                    boundary = record_type(record) == MARKER and (not restart or self.in_rollback[core])
                    self.accept(core, record)
                    if boundary:
                        break
            self.start_rollback()
            self.renewed = [False, False]
        return self


# TRACE REPLAY

class Difference(Exception):
    pass


class Replay:
    """Runs a testbench trace through the checker. Handshakes come from the trace and the
    checker decides every outcome, which must match what the design did: each rollback and
    its cause, each sm_commit, and the data of each load."""

    FRAME_SLACK = 8                     # cycles around a decision in which a frame load may see either copy
    DECISION_DELAY = 6                  # a record behind one held for a decision is checked as if accepted this late
    STUCK_DELAY = 2                     # a store that can never proceed is checked after the other core's
                                        # records of the cycle after its handshake

    def __init__(self):
        self.checker = self.fresh(Checker())
        self.in_flight = [deque(), deque()]
        self.unjudged_from = [None, None]
        self.history = [[[(-1, None)] for _ in range(FRAME_WORDS)] for _ in range(2)]
        self.frame_seen = 0
        self.cycle = -1
        self.rollback = None                # first cycle of the last rollback and the stores it dropped
        self.counts = {"records": 0, "loads": 0, "judged": 0, "commits": 0, "rollbacks": 0}

    def fresh(self, checker):
        checker.track_writes = True
        checker.decision_delay = self.DECISION_DELAY
        checker.stuck_delay = self.STUCK_DELAY
        checker.coal_depth = COAL_DEPTH
        return checker

    def view(self, core, word, extra=None):
        c = self.checker
        data, known = c.image[word], c.known[word]
        stores = []
        if not c.hold:
            for interval in c.closed[core]:
                stores += interval.stores
            if c.doomed:
                stores = c.doomed[core].stores + stores
            stores += c.open[core].stores
            stores += [record for record, _ in c.waiting[core] if record_type(record) == STORE]
        if extra is not None:
            stores = extra
        for record in stores:
            if (record >> 32 & 0x7FF) == word:
                strobes = record >> 50 & 0xF
                data = merge_bytes(data, record & 0xFFFFFFFF, strobes)
                known |= strobes
        return data & mask(known), known

    def pending_stores(self, core):
        c = self.checker
        stores = (c.doomed[core].stores if c.doomed else [])
        for interval in c.closed[core]:
            stores = stores + interval.stores
        return stores + c.open[core].stores

    def note_errors(self):
        for core, handshake in self.checker.errors_checked:
            if handshake is None:
                continue
            if self.unjudged_from[core] is None or handshake < self.unjudged_from[core]:
                self.unjudged_from[core] = handshake
            for load in self.in_flight[core]:
                if load["issued"] >= handshake:
                    load["judge"] = False
        self.checker.errors_checked = []

    def note_frames(self):
        changes = self.checker.frame_changes
        for core, index, cycle in changes[self.frame_seen:]:
            self.history[core][index].append((cycle, self.checker.frame[core][index]))
        self.frame_seen = len(changes)

    def step(self, line):
        fields = line.split()
        kind, cycle = fields[0], int(fields[1])
        if cycle != self.cycle:
            self.checker.renewed = [False, False]
            self.cycle = cycle
            self.checker.now = cycle
            self.checker.pump()
            self.note_errors()
        c = self.checker

        if kind == "W":
            index, value = int(fields[2], 16), int(fields[3], 16)
            if index == 0x01:
                c.region = value & 0x7F
            elif index == 0x02:
                c.canon_len = min(value & 0xFF, FRAME_WORDS)
            elif index == 0x03:
                c.retry_limit = value & 0xFF
            elif index == 0x10 and value & 0x8:
                raise Difference(f"cycle {cycle}: error injection armed, which the model does not follow")
        elif kind == "X":
            for words in c.unwritten:
                for word in words:
                    c.known[word] = 0
            fresh = self.fresh(Checker())
            fresh.image, fresh.known = c.image, c.known
            self.checker = fresh
            self.in_flight = [deque(), deque()]
            self.unjudged_from = [None, None]
            self.history = [[[(cycle, None)] for _ in range(FRAME_WORDS)] for _ in range(2)]
            self.frame_seen = 0
        elif kind == "S":
            commit, mismatch, protocol = (bool(int(x)) for x in fields[2:5])
            if commit:
                if not c.unwritten:
                    raise Difference(f"cycle {cycle}: sm_commit, but the model has no agreed interval left to write")
                c.written()
                self.counts["commits"] += 1
            if (mismatch or protocol) and not c.hold:
                if not c.rollback_due():
                    raise Difference(f"cycle {cycle}: rollback (sm_mismatch {int(mismatch)}, sm_protocol {int(protocol)}), "
                                     "but the model has none due")
                if mismatch != c.mismatch_due or protocol != c.protocol_due:
                    raise Difference(f"cycle {cycle}: rollback with sm_mismatch {int(mismatch)}, sm_protocol {int(protocol)}, "
                                     f"the model has mismatch {int(c.mismatch_due)}, protocol {int(c.protocol_due)}")
                before = [self.pending_stores(core) for core in range(2)]
                c.start_rollback()
                self.counts["rollbacks"] += 1
                self.rollback = (cycle, before)
                self.unjudged_from = [None, None]
                for core in range(2):
                    for load in self.in_flight[core]:
                        if not load["frame"]:
                            load["other"].append(self.view(core, load["word"]))
        elif kind == "R":
            core, record = int(fields[2]), int(fields[3], 16)
            c.accept(core, record, cycle)
            self.counts["records"] += 1
        elif kind == "L":
            core, address = int(fields[2]), int(fields[3], 16)
            load = {"issued": cycle, "frame": bool(address >> 11 & 1), "word": address & 0x7FF,
                    "index": address & 0x7F, "judge": True, "other": []}
            if not load["frame"]:
                if self.unjudged_from[core] is not None or (c.in_rollback[core] and c.waiting[core]):
                    load["judge"] = False
                else:
                    load["expect"] = self.view(core, load["word"])
                    if self.rollback and self.rollback[0] == cycle:
                        load["other"].append(self.view(core, load["word"], extra=self.rollback[1][core]))
            if not load["frame"]:
                c.load(core, cycle, load["word"])
            self.in_flight[core].append(load)
            self.counts["loads"] += 1
        elif kind == "V":
            core, data = int(fields[2]), int(fields[3], 16)
            if not self.in_flight[core]:
                raise Difference(f"cycle {cycle}: core {'AB'[core]} load response with no load outstanding")
            load = self.in_flight[core].popleft()
            self.note_frames()
            self.judge(core, load, data, cycle)
        else:
            raise Difference(f"cycle {cycle}: unknown trace line: {line.strip()}")

        self.note_errors()
        self.note_frames()

    def judge(self, core, load, data, cycle):
        if not load["judge"]:
            return
        if load["frame"]:
            # Every value that the word held from shortly before the load until its response
            history = self.history[core][load["index"]] + [(cycle + 1, None)]
            first = load["issued"] - self.FRAME_SLACK
            allowed = [value for (start, value), (end, _) in zip(history, history[1:]) if start <= cycle and end > first]
            if None in allowed:
                return
            self.counts["judged"] += 1
            if data not in allowed:
                raise Difference(f"cycle {cycle}: core {'AB'[core]} frame load of word {load['index']} issued in cycle "
                                 f"{load['issued']} returned {data:08x}, the model has "
                                 + " or ".join(f"{value:08x}" for value in allowed))
            return
        choices = [load["expect"]] + load["other"]
        self.counts["judged"] += 1
        if not any(data & mask(known) == value for value, known in choices):
            expected = " or ".join(f"{value:08x} (bytes {known:04b})" for value, known in choices)
            raise Difference(f"cycle {cycle}: core {'AB'[core]} load of word {load['word']:03x} issued in cycle "
                             f"{load['issued']} returned {data:08x}, the model has {expected}")

    def finish(self):
        c = self.checker
        if c.rollback_due():
            raise Difference("end of trace: the model has a rollback due that the design never made "
                             f"(mismatch {int(c.mismatch_due)}, protocol {int(c.protocol_due)})")
        if c.unwritten:
            raise Difference(f"end of trace: {len(c.unwritten)} agreed intervals without sm_commit")
        if any(self.in_flight):
            raise Difference("end of trace: loads without a response")


def replay(path):
    run = Replay()
    number = 0
    try:
        with open(path) as trace:
            for number, line in enumerate(trace, 1):
                if line.strip():
                    run.step(line)
        run.finish()
    except Difference as difference:
        print(f"{path}:{number}: {difference}")
        print("trace replay: FAIL")
        return False
    counts = run.counts
    print(f"{path}: {counts['records']} records, {counts['loads']} loads ({counts['judged']} judged), "
          f"{counts['commits']} commits, {counts['rollbacks']} rollbacks")
    # A trace without records means the bench wrote none, which proves nothing.
    if counts['records'] == 0:
        print("trace replay: FAIL, no records in the trace")
        return False
    print("trace replay: PASS")
    return True


# CASE GENERATION

def make_interval(rng, region, canon_len, words, seq):
    records = []
    canon = rng.randint(0, canon_len)
    for _ in range(rng.randint(0, 24)):
        word = rng.choice(words)
        strobes = 0xF if rng.random() < 0.6 else rng.randint(1, 14)
        records.append(store_record(strobes, region << 11 | word, rng.getrandbits(32)))
    for _ in range(rng.randint(0, 3)):
        records.insert(rng.randint(0, len(records)), id_record(rng.getrandbits(32)))
    while len(records) < 8:
        records.append(id_record(rng.getrandbits(32)))
    records += [frame_record(i, rng.getrandbits(32)) for i in range(canon)]
    for _ in range(rng.randint(0, 2)):
        records.append(frame_record(rng.randint(canon_len, 127), rng.getrandbits(32)))
    records.append(marker_record(seq))
    return records


def spoil(rng, records, kind):
    records = list(records)
    if kind == 0:
        stores = [i for i, r in enumerate(records) if record_type(r) == STORE]
        if stores:
            records[rng.choice(stores)] ^= 1 << rng.randint(0, 31)
            return records
    if kind == 1:
        frames = [i for i, r in enumerate(records) if record_type(r) == FRAME and (r >> 32 & 0x7F) == 0]
        if frames:
            records[frames[0]] ^= 0x100
            return records
    if kind == 2:
        records[-1] ^= 1
        return records
    records.insert(0, id_record(0x5EED0000 | kind))
    return records


# The erroneous record follows a frame record. The first frame record of an interval waits
# for the decision of the interval before, so every earlier interval is decided before the
# error is checked, whatever the timing of the other core.
def break_protocol(rng, records, region, canon_len, words, kind):
    records = list(records)
    frames = [i for i, r in enumerate(records) if record_type(r) == FRAME]
    if not frames:
        frames = [len(records) - 1]
        records.insert(frames[0], frame_record(rng.randint(canon_len, FRAME_WORDS - 1), rng.getrandbits(32)))
    position = rng.randint(frames[0] + 1, len(records) - 1)
    sent = sum(1 for r in records[:position] if record_type(r) == FRAME and (r >> 32 & 0x7F) < canon_len)
    word = rng.choice(words)
    if kind == 0:
        bad = store_record(0xF, (region ^ rng.randint(1, 0x7F)) << 11 | word, rng.getrandbits(32))
    elif kind == 1:
        bad = store_record(0, region << 11 | word, rng.getrandbits(32))
    elif kind == 2:
        bad = marker_record(rng.getrandbits(16), restart=True)
    else:
        bad = frame_record(rng.choice([i for i in range(canon_len) if i != sent]), rng.getrandbits(32))
    records.insert(position, bad)
    return records


def generate(seed, intervals=48):
    rng = random.Random(seed)
    region, canon_len = 0x13, 4
    words = rng.sample(range(WORDS), 40)
    restart = WAIT_FOR_ROLLBACK << 56 | marker_record(0xFFFF, True)
    stream_a, stream_b = [], []
    broken = 0
    for seq in range(1, intervals + 1):
        records = make_interval(rng, region, canon_len, words, seq)

        # A protocol error is never placed in the last interval, because whether the other core's
        # marker is taken before the rollback, and so sets its CRC register, depends on timing.
        draw = rng.random()
        if draw < 0.2:
            pair = (records, spoil(rng, records, rng.randint(0, 3)))
        elif draw < 0.35 and seq < intervals:
            bad = break_protocol(rng, records, region, canon_len, words, broken % 4)
            broken += 1
            pair = (bad, records) if rng.randrange(2) == 0 else (records, bad)
        else:
            stream_a += records
            stream_b += records
            continue
        stream_a += pair[0] + [restart]
        stream_b += pair[1] + [restart]
    checker = Checker(region, canon_len, retry_limit=0).run(stream_a, stream_b)
    return region, canon_len, stream_a, stream_b, checker


def case_text(seed):
    region, canon_len, stream_a, stream_b, checker = generate(seed)
    header = f"// generated by model/lsc_model.py gen --seed {seed}, do not edit\n"
    summary = [0] * 512
    summary[0:12] = [len(stream_a), len(stream_b), region, canon_len, len(checker.decisions), checker.last_seq,
                     checker.last_crc[0], checker.last_crc[1], checker.counts["commit"], checker.counts["mismatch"],
                     checker.counts["rollback"], checker.retry_limit]
    for i, kind in enumerate(checker.decisions):
        summary[16 + i] = kind
    frames = []
    for core in range(2):
        frames += [f"0{0:08x}" if word is None else f"1{word:08x}" for word in checker.frame[core]]
    return {
        "model_a.hex": header + "".join(f"{r:016x}\n" for r in stream_a),
        "model_b.hex": header + "".join(f"{r:016x}\n" for r in stream_b),
        "model_summary.hex": header + "".join(f"{w:08x}\n" for w in summary),
        "model_image.hex": header + "".join(f"{k:01x}{d & mask(k):08x}\n" for k, d in zip(checker.known, checker.image)),
        "model_frames.hex": header + "".join(line + "\n" for line in frames),
    }


def mask(known):
    return sum(0xFF << (8 * i) for i in range(4) if known >> i & 1)


# SELF-TEST ON HAND-WORKED CASES

def self_test(wrong=False):
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, expected {want!r}")

    # CRC-32 of the bytes "12345678" is 0x9AE0DAAF; without the final inversion 0x651F2550.
    crc = crc_step(crc_step(0xFFFFFFFF, 0x34333231), 0x38373635)
    expect("crc of 12345678", crc, 0x651F2550)
    expect("crc of a zero ID", crc_step(0xFFFFFFFF, 0), 0xDEBB20E3)
    expect("merge", merge_bytes(0x11223344, 0xAABBCCDD, 0b0101), 0x11BB33DD)

    # Agreement with two partial stores to one word and a full store
    stream = [store_record(0xF, 5, 0x11223344), store_record(0b0001, 5, 0x000000AA),
              store_record(0b1000, 5, 0xBB000000), id_record(0x01020304),
              frame_record(0, 0xF0), frame_record(9, 0xF9), marker_record(7)]
    c = Checker(canon_len=1).run(stream, stream)
    expect("agree decision", c.decisions, [AGREE])
    expect("merged word", c.image[5], 0xBB2233AA)
    expect("last seq", c.last_seq, 7)
    expect("verified frame word 9", c.frame[0][9], 0xF9)
    expect("crc of one ID", c.last_crc[0], crc_step(0xFFFFFFFF, 0x01020304))

    # Store data mismatch drops the interval and waits for the restart
    other = list(stream)
    other[0] ^= 1
    restart = marker_record(0, True)
    c = Checker(canon_len=1).run(stream + [restart], other + [restart])
    expect("mismatch decision", c.decisions, [MISMATCH])
    expect("mismatch leaves the TCM", c.known[5], 0)
    expect("mismatch counts", (c.counts["mismatch"], c.counts["rollback"]), (1, 1))

    # Store count, canonical count and sequence number
    fewer = [r for r in stream if r != stream[2]]
    expect("store count", Checker(canon_len=1).run(stream, fewer).decisions, [MISMATCH])
    no_canon = [r for r in stream if r != stream[4]]
    expect("canonical count", Checker(canon_len=1).run(stream, no_canon).decisions, [MISMATCH])
    expect("non-canonical frame is not compared", Checker(canon_len=1).run(stream, stream[:5] + stream[6:]).decisions, [AGREE])
    expect("sequence", Checker().run(stream, stream[:-1] + [marker_record(8)]).decisions, [MISMATCH])

    # Records in rollback are dropped, the first interval after the restart commits
    after = [store_record(0xF, 6, 0x66), marker_record(9)]
    c = Checker(canon_len=1).run(stream + [store_record(0xF, 7, 1), restart] + after, other + [restart] + after)
    expect("after restart", c.decisions, [MISMATCH, AGREE])
    expect("dropped store", c.known[7], 0)
    expect("store after restart", c.image[6], 0x66)
    expect("mismatch verifies no frame word", c.frame[1][9], None)

    # A frame word keeps the value of the last agreed interval that wrote it
    second = [frame_record(0, 0xA0), marker_record(8)]
    third = [frame_record(0, 0xB0), frame_record(9, 0x99), marker_record(9)]
    third_b = [frame_record(0, 0xB1), frame_record(9, 0x99), marker_record(9)]
    c = Checker(canon_len=1).run(stream + second + third + [restart], stream + second + third_b + [restart])
    expect("frame decisions", c.decisions, [AGREE, AGREE, MISMATCH])
    expect("frame word 9 kept", c.frame[0][9], 0xF9)
    expect("frame word 0 of the second interval", c.frame[1][0], 0xA0)

    # Protocol error: store outside the region
    bad = [store_record(0xF, 1 << 11 | 3, 1), marker_record(1)]
    c = Checker().run(bad, bad)
    expect("protocol decision", c.decisions, [PROTOCOL])
    expect("protocol count", c.counts["protocol"], 1)

    # Canonical frame out of order
    c = Checker(canon_len=4).run([frame_record(1, 0), marker_record(1)], [frame_record(1, 0), marker_record(1)])
    expect("canonical order", c.decisions, [PROTOCOL])

    # Restart marker outside a rollback, store with no strobes
    expect("restart outside rollback", Checker().run([marker_record(3, True)], []).decisions, [PROTOCOL])
    blank = [store_record(0, 5, 1), marker_record(1)]
    expect("store with no strobes", Checker().run(blank, blank).decisions, [PROTOCOL])

    # Check order around a protocol error
    def in_check_order(events, **settings):
        checker = Checker(**settings)
        for core, record in events:
            checker.accept(core, record)
        checker.start_rollback()
        return checker

    first = [store_record(0xF, 4, 0x44), id_record(0x99), marker_record(1)]
    first_b = first[:2] + [marker_record(2)]
    outside = store_record(0xF, 1 << 11 | 4, 0x44)
    both_first = [(0, r) for r in first] + [(1, r) for r in first]
    c = in_check_order(both_first + [(0, outside)])
    expect("decided before the check", (c.decisions, c.image[4], c.counts["protocol"]), ([AGREE, PROTOCOL], 0x44, 1))

    c = in_check_order([(0, r) for r in first] + [(0, outside)] + [(1, r) for r in first])
    expect("marker after the check", (c.decisions, c.known[4]), ([PROTOCOL], 0))
    expect("marker after the check still sets the CRC", c.last_crc[1], crc_step(0xFFFFFFFF, 0x99))

    c = in_check_order([(0, r) for r in first] + [(1, r) for r in first_b] + [(0, outside)])
    expect("one rollback for both", (c.decisions, c.counts), ([MISMATCH], {"commit": 0, "mismatch": 1, "rollback": 1, "protocol": 1}))

    c = Checker().run(first + [outside], first_b + [restart])
    expect("record after the rollback start", (c.decisions, c.counts["protocol"]), ([MISMATCH], 0))

    # Interval over the buffer depth: the third word waits aside, a store that needs a fourth entry is stuck
    words = [store_record(0xF, w, w) for w in (1, 2, 3, 1)]
    expect("waiting store", Checker(coal_depth=2).run(words + [marker_record(1)], words + [marker_record(1)]).decisions, [AGREE])
    for name, last in (("new word", 4), ("word of the waiting store", 3)):
        over = words[:3] + [store_record(0xF, last, 0), marker_record(1)]
        expect(f"buffer depth, {name}", Checker(coal_depth=2).run(over, over).decisions, [PROTOCOL])

    # A load of the waiting store's word holds a later store that merges, which can never go on
    c = Checker(coal_depth=2)
    for core in range(2):
        for cycle, record in enumerate(words[:3]):
            c.accept(core, record, cycle)
        c.load(core, 3, 3)
        c.accept(core, store_record(0xF, 1, 9), 4)
        c.accept(core, marker_record(1), 5)
    c.start_rollback()
    expect("store behind a load of the waiting store", c.decisions, [PROTOCOL])
    c = Checker(coal_depth=2)
    for core in range(2):
        for cycle, record in enumerate(words[:3]):
            c.accept(core, record, cycle)
        c.load(core, 3, 2)
        c.accept(core, store_record(0xF, 1, 9), 4)
        c.accept(core, marker_record(1), 5)
    expect("store behind a load of another word", c.decisions, [AGREE])
    c = Checker(coal_depth=2)
    for core in range(2):
        for cycle, record in enumerate(words[:3] + [store_record(0xF, 1, 9), marker_record(1)]):
            c.accept(core, record, cycle)
    expect("store that merges with no load behind the waiting store", c.decisions, [AGREE])

    # Interval over the log depth
    three = [store_record(0xF, 1, i) for i in range(3)]
    expect("log depth", Checker(log_depth=3).run(three + [marker_record(1)], three + [marker_record(1)]).decisions, [AGREE])
    four = three + [store_record(0xF, 1, 3), marker_record(1)]
    expect("log over depth", Checker(log_depth=3).run(four, four).decisions, [PROTOCOL])

    # A stuck store behind an undecided interval of its own core waits for its decision
    ahead = [(0, r) for r in first] + [(0, store_record(0xF, w, 0)) for w in (5, 6, 7)]
    c = in_check_order(ahead + [(1, r) for r in first], coal_depth=1)
    expect("stuck store, older interval agrees", (c.decisions, c.counts["protocol"]), ([AGREE, PROTOCOL], 1))
    c = in_check_order(ahead + [(1, r) for r in first_b], coal_depth=1)
    expect("stuck store, older interval mismatches", (c.decisions, c.counts["protocol"]), ([MISMATCH], 0))
    c = in_check_order([(0, r) for r in first] + [(1, r) for r in first] + ahead[3:], coal_depth=1)
    expect("stuck store after the decision", c.decisions, [AGREE, PROTOCOL])

    # A frame record of k+1 waits for the decision of k, so an error behind it comes after that decision
    held_frame = [frame_record(5, 0x77)]
    late = [(0, r) for r in first + held_frame + [id_record(0x55), outside]] + [(1, r) for r in first]
    c = in_check_order(late)
    expect("error behind a record held for a decision", (c.decisions, c.known[4]), ([AGREE, PROTOCOL], 0xF))
    c = in_check_order([(0, r) for r in first + [frame_record(1, 0x77)]] + [(1, r) for r in first], canon_len=2)
    expect("held record wrong in itself", (c.decisions, c.known[4]), ([PROTOCOL], 0))

    # A restart marker in the first cycle of a rollback that renews one does not count
    c = Checker()
    c.accept(0, bad[0])
    c.start_rollback()
    c.renewed = [False, False]
    c.protocol_due = True
    c.start_rollback()
    c.accept(0, restart)
    expect("restart in a renewed rollback", c.in_rollback[0], True)

    # A record that waits for a rollback needs one
    waiting = [WAIT_FOR_ROLLBACK << 56 | restart]
    try:
        Checker().run(stream + waiting, stream + waiting)
        expect("wait without a rollback", "accepted", "refused")
    except ValueError:
        pass

    # Protocol rollbacks count toward the retry hold
    c = Checker(retry_limit=2).run(bad + [restart] + bad, bad + [restart] + bad)
    expect("retry hold on protocol errors", (c.hold, c.decisions, c.counts["protocol"]), (True, [PROTOCOL, PROTOCOL], 2))

    # Retry hold at the limit: records after it are ignored
    c = Checker(retry_limit=2).run(stream + [restart] + stream + [restart] + after,
                                   other + [restart] + other + [restart] + after)
    expect("retry hold", (c.hold, c.decisions), (True, [MISMATCH, MISMATCH]))

    if wrong:
        expect("deliberately wrong", c.counts["rollback"], 3)

    for line in failures:
        print("FAIL", line)
    print("model self-test:", "FAIL" if failures else "PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    test = sub.add_parser("selftest")
    test.add_argument("--wrong", action="store_true", help="add one wrong expectation, which must fail")
    gen = sub.add_parser("gen")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--out", type=Path, default=Path("tests/cases"))
    trace = sub.add_parser("replay")
    trace.add_argument("traces", type=Path, nargs="+")
    check = sub.add_parser("check")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--dir", type=Path, default=Path("tests/cases"))
    args = parser.parse_args()

    if args.command == "selftest":
        return 0 if self_test(args.wrong) else 1
    if args.command == "replay":
        return 0 if all([replay(path) for path in args.traces]) else 1
    if args.command == "gen":
        args.out.mkdir(parents=True, exist_ok=True)
        for name, text in case_text(args.seed).items():
            (args.out / name).write_text(text)
        return 0
    stale = [name for name, text in case_text(args.seed).items()
             if not (args.dir / name).exists() or (args.dir / name).read_text() != text]
    for name in stale:
        print(f"{args.dir / name} differs from the model, run: model/lsc_model.py gen --seed {args.seed}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
