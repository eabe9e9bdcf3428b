#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rate_estimate.py : sustained rate and macro budget per workload stream
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import deque

import sueca_model as model

# -----------------------------------------------------------------------------
# Sizes of the design and of the candidate changes
# -----------------------------------------------------------------------------

BANK_WORDS = 128
XBAR_DEPTH = 4
REC_DEPTH = 4
SWEEP_SHARE = 16
CREDIT_MIN = -64
CREDIT_MAX = 15
FREE_LOW = 4
FREE_LAUNCH = 2
HOLD_DEPTH = 2
INIT_DEPTH = 2
IN_DEPTH = 2
WRITE_DEPTH = 4
CMPL_DEPTH = 4
DEC_DEPTH = 4
PEND_DEPTH = 2
HELD_ENTRIES = 4
POOL_WORDS = 256
CREDITS = 16
CORES = 16

OP_DEC, OP_WALK, OP_LINK_WRITE, OP_LINK_READ, OP_TOKEN, OP_APPEND, OP_INIT = range(7)
OP_NAMES = ["dec", "walk", "link_write", "link_read", "token", "append", "init"]

CANDIDATES = {
    "tracker64": "lookup tracker of 64 entries",
    "ready16": "ready queue with 16 front registers",
    "append2": "two append pipes, one per pair of task-table macros",
    "reuse": "in-place reuse of a dead head reader node and of a dead entry",
    "noinit": "no task-table init (stale generation reads as a fresh word)",
    "payload0": "payload macros interleaved by identifier bit 0",
    "port1": "intake port taking one descriptor per cycle (hold buffer of 3)",
    "takeover": "dead-entry takeover also of an entry whose readers are all dead",
    "inline": "reader held in the writer fields while no writer is live",
    "sweep2": "sweeper ends a home entry without readers at its capture cycle",
    "xbar8": "crossbar queues of 8 entries per bank",
    "forward": "entry register: a lookup of the bank's last entry skips its read",
    "batch": "one append operation takes two records of the same predecessor",
    "initq": "one init queue of two entries per task-table macro",
    "skipread": "a reader behind a live writer pushes its node without reading the head",
    "pair": "two successors per pool node, a pending slot in the task word, two decrements per cycle",
    "held": "four held entries per bank: a lookup of a held entry skips its home read",
    "heldreader": "with held entries, a reader behind a live writer writes only its node",
    "lanes4": "four append lanes, one per task-table macro",
    "oneway": "one held entry per bank instead of four",
    "reserve": "with pair, oldest-first release: the walk ends on a reserved node, whose read releases the pending successor",
    "dec1": "with pair, one decrement per cycle",
}

FIRST_FIVE = ("tracker64", "ready16", "append2", "reuse", "noinit")

# The RTL of the inline reader, as far as the model goes: crossbar queues of
# 4 entries, a ready queue of 4 front registers and an init operation.
BUILT = ("tracker64", "append2", "reuse", "payload0", "port1", "takeover", "inline",
         "sweep2", "initq", "skipread")

# Changes of the linked-stream attempt that follows the built RTL, and the
# combination chosen from the table of --table
LINKED = ("pair", "batch", "xbar8", "held", "heldreader", "lanes4", "noinit")
CHOSEN = ("lanes4", "pair", "batch", "heldreader", "noinit", "oneway")

# Warm-up and window of each stream, as the testbench's workload run takes them
WINDOWS = {"linked": (200, 1000), "unlinked": (600, 2000), "linked009": (200, 1000)}


class Design:
    def __init__(self, changes=(), tracker=None):
        unknown = set(changes) - set(CANDIDATES)
        if unknown:
            raise ValueError("unknown change: " + ", ".join(sorted(unknown)))
        self.changes = tuple(changes)
        self.tracker = 64 if "tracker64" in changes else 16
        if tracker is not None:
            self.tracker = tracker
        self.tracker_set = tracker is not None
        self.front = 16 if "ready16" in changes else 4
        self.pipes = 2 if "append2" in changes else 1
        if "lanes4" in changes:
            self.pipes = 4
        self.reuse = "reuse" in changes
        self.init = "noinit" not in changes
        self.payload_bit = 0 if "payload0" in changes else 8
        self.hold_depth = HOLD_DEPTH + 1 if "port1" in changes else HOLD_DEPTH
        self.node_reuse = self.reuse
        self.entry_takeover = self.reuse or "takeover" in changes
        self.list_takeover = "takeover" in changes
        self.inline = "inline" in changes
        self.sweep2 = "sweep2" in changes
        self.forward = "forward" in changes
        self.batch = "batch" in changes
        self.xbar_depth = 2 * XBAR_DEPTH if "xbar8" in changes else XBAR_DEPTH
        self.init_queues = 4 if "initq" in changes else 1
        self.skip_read = "skipread" in changes
        self.pair = "pair" in changes
        self.reserve = self.pair and "reserve" in changes
        self.decs_per_cycle = 1 if "dec1" in changes or not self.pair else 2
        self.held = HELD_ENTRIES if "held" in changes or "heldreader" in changes else 0
        if self.held and "oneway" in changes:
            self.held = 1
        self.held_reader = "heldreader" in changes

    def name(self):
        text = "+".join(self.changes) if self.changes else "current"
        if self.tracker_set:
            text += " tracker %d" % self.tracker
        return text


# -----------------------------------------------------------------------------
# Workload streams, drawn as the testbench draws them
# -----------------------------------------------------------------------------

PRODUCER = 4 << 30
UNWRITTEN = (4 << 30) | (1 << 20)
RESULT = 5 << 30
JOIN = (5 << 30) | (1 << 20)
PRIVATE = (5 << 30) | (2 << 20)
HANDOFF = 6 << 30
INOUT = 7 << 30


def linked_stream(seed, total, third=True):
    """Groups of four or five tasks with two live links per task. The later
    tasks of a group read the line that the previous group's third task
    updated (the testbench since run 010), or with third=False the previous
    group's producer line (run 009)."""
    rng = model.XorShift32(seed)
    out = []
    group = 0
    third_line = UNWRITTEN | total
    third_next = third_line
    while len(out) < total:
        size = 4 + rng.below(2)
        for role in range(size):
            if len(out) >= total:
                break
            number = len(out)
            if third:
                earlier = third_line
            else:
                earlier = (PRODUCER | (group - 1)) if group > 0 else (UNWRITTEN | number)
            a = [PRODUCER | group, 0, RESULT | number, 0]
            if role == 0:
                a = [HANDOFF | (2 * group), HANDOFF | (2 * group + 1), PRODUCER | group,
                     INOUT | (group % 32)]
            elif role < 3:
                a[1] = JOIN | group
                a[3] = (HANDOFF | (2 * group + role - 3)) if group > 0 else (UNWRITTEN | number)
                if role == 2:
                    third_next = a[3]
            elif role < size - 1:
                a[1] = earlier
                a[3] = PRIVATE | number
            else:
                a[1] = earlier
                a[3] = JOIN | group
            rng.word64()
            modes = [model.MODE_IN, model.MODE_IN, model.MODE_OUT, model.MODE_INOUT]
            out.append(list(zip(a, modes)))
        third_line = third_next
        group += 1
    return out


def linked_stream_009(seed, total):
    return linked_stream(seed, total, third=False)


def unlinked_stream(seed, total):
    """The stream of the first measurements, whose reads mostly find dead writers."""
    rng = model.XorShift32(seed)
    out = []
    for number in range(total):
        out.append(model.workload_operands(rng, number))
        rng.word64()
    return out


STREAMS = {"linked": linked_stream, "unlinked": unlinked_stream, "linked009": linked_stream_009}


# -----------------------------------------------------------------------------
# Task record
# -----------------------------------------------------------------------------

class Task:
    __slots__ = ("number", "lookups", "links", "count", "state", "active", "init_done",
                 "accept", "issue", "token", "ready", "dispatch", "complete", "walk_start",
                 "walk_end", "head", "tail", "tail_succ", "list", "writes_pending",
                 "pending")

    def __init__(self, number):
        self.number = number
        self.lookups = 0
        self.links = 0
        self.count = 1
        self.state = "LINKING"
        self.active = True
        self.init_done = False
        self.accept = self.issue = self.token = self.ready = None
        self.dispatch = self.complete = self.walk_start = self.walk_end = None
        self.list = []
        self.writes_pending = 0
        self.pending = None


# -----------------------------------------------------------------------------
# Address bank
# -----------------------------------------------------------------------------

class Entry:
    __slots__ = ("tag", "valid", "writer", "inline", "readers")

    def __init__(self, tag, valid=True, writer=None):
        self.tag = tag
        self.valid = valid
        self.writer = writer
        self.inline = None
        self.readers = []


class Bank:
    """One bank: lookups and sweeper with the cycle counts of the RTL."""

    def __init__(self, sim, number):
        self.sim = sim
        self.number = number
        self.slots = [[] for _ in range(BANK_WORDS)]
        self.used = 0
        self.queue = deque()
        self.records = deque()
        self.state = "idle"
        self.steps = deque()
        self.credit = CREDIT_MIN
        self.low_turn = False
        self.forced = False
        self.sweep_index = 0
        self.visit = None
        self.last = None
        self.held = deque()
        self.dirty = set()
        self.hit = False
        self.flush = 0
        self.compared = True
        self.stats = sim.stats
        self.busy_key = "bank%d_busy" % number

    # liveness of a reference held in the table
    def live(self, number):
        return number is not None and self.sim.tasks[number].active

    def free(self):
        return BANK_WORDS - self.used

    # -------------------------------------------------------------------------
    # Lookup plan
    # -------------------------------------------------------------------------

    def plan_lookup(self, lookup):
        """Applies the lookup to the table and returns its cycles as steps."""
        index, tag, is_write, task = lookup
        chain = self.slots[index]
        stats = self.stats
        design = self.sim.design
        steps = []
        match = None
        for position, entry in enumerate(chain):
            if entry.valid and entry.tag == tag:
                match = position
                break
        self.hit = design.forward and match is not None and self.last == (index, tag)
        self.last = (index, tag)
        self.flush = 0
        if design.held:
            key = (index, tag)
            self.hit = match is not None and key in self.held and self.compared
            if key in self.held:
                self.held.remove(key)
            elif len(self.held) == design.held:
                # a held entry with a deferred write is written back on its way out
                old = self.held.popleft()
                if old in self.dirty:
                    self.dirty.discard(old)
                    self.flush = 1
                    stats["held_flushes"] += 1
            self.held.append(key)
        if self.hit:
            stats["lk_forwarded"] += 1
            chain_reads = 0
        else:
            reads = len(chain) if match is None else match
            chain_reads = max(reads - 1, 0) if match is None else reads
        stats["chain_reads"] += chain_reads
        steps += [("read", None)] * chain_reads

        if match is not None:
            entry = chain[match]
            if is_write:
                # the writer fields hold a writer or an inline reader, never both
                first = entry.writer if self.live(entry.writer) else None
                if first is None and self.live(entry.inline):
                    first = entry.inline
                    stats["inline_taken"] += 1
                readers = entry.readers
                sent = False
                if not readers:
                    stats["lk_writer_found"] += 1
                    self.kind = "writer"
                    steps.append(("term", (task, first, True)))
                else:
                    stats["lk_writer_readers"] += 1
                    self.kind = "writer_readers"
                    stats["nodes_taken"] += len(readers)
                    steps.append(("term", (task, first, False) if first is not None else None))
                    sent = first is not None
                    for k, reader in enumerate(readers):
                        last = k == len(readers) - 1
                        reader_live = self.live(reader)
                        record = None
                        if reader_live or last:
                            pred = reader if (reader_live or sent) else None
                            record = (task, pred, last)
                            sent = sent or reader_live
                        steps.append(("take", record))
                    self.used -= len(readers)
                    entry.readers = []
                entry.writer = task
                entry.inline = None
            else:
                writer_live = self.live(entry.writer)
                if design.inline and not writer_live and not self.live(entry.inline):
                    stats["lk_reader_inline"] += 1
                    self.kind = "reader_inline"
                    steps.append(("term", (task, None, True)))
                    entry.writer = None
                    entry.inline = task
                elif design.node_reuse and entry.readers and not self.live(entry.readers[0]) \
                        and not (design.skip_read and writer_live):
                    stats["lk_reader_reuse"] += 1
                    self.kind = "reader_reuse"
                    stats["nodes_reused"] += 1
                    steps.append(("read", None))
                    steps.append(("term", (task, entry.writer if writer_live else None, True)))
                    entry.readers[0] = task
                elif self.hit and design.held_reader and writer_live:
                    # the node write carries the record, and the entry's new
                    # reader head stays in the register until it leaves
                    stats["lk_reader_found"] += 1
                    self.kind = "reader_writer" if writer_live else "reader"
                    stats["lk_reader_held"] += 1
                    steps.append(("term", (task, entry.writer, True)))
                    self.dirty.add((index, tag))
                    entry.readers.insert(0, task)
                    self.used += 1
                else:
                    stats["lk_reader_found"] += 1
                    self.kind = "reader_writer" if writer_live else "reader"
                    if design.node_reuse and entry.readers and not (design.skip_read and writer_live):
                        stats["lk_reader_head_read"] += 1
                        steps.append(("read", None))
                    steps.append(("term", (task, entry.writer if writer_live else None, True)))
                    steps.append(("write", None))
                    entry.readers.insert(0, task)
                    self.used += 1
            return steps

        # miss: a dead entry on the way is taken over when allowed
        if design.entry_takeover:
            taken = self.takeover(chain, steps)
            if taken is not None:
                stats["lk_new_reuse"] += 1
                self.kind = "new"
                stats["entries_reused"] += 1
                entry, freed = taken
                entry.tag = tag
                entry.writer = task if is_write else None
                entry.inline = None
                steps.append(("term", (task, None, True)))
                if not is_write:
                    if design.inline:
                        entry.inline = task
                    else:
                        # a freed node of the old list is written again
                        steps.append(("write", None))
                        entry.readers = [task]
                        self.used += 1
                return steps

        if chain and not chain[0].valid:
            # invalid home word heading a chain is taken
            stats["lk_new_home"] += 1
            self.kind = "new"
            entry = chain[0]
            entry.tag = tag
            entry.valid = True
            entry.writer = task if is_write else None
            entry.inline = None
            entry.readers = []
            steps.append(("term", (task, None, True)))
        elif not chain:
            stats["lk_new_home"] += 1
            self.kind = "new"
            entry = Entry(tag, True, task if is_write else None)
            chain.append(entry)
            steps.append(("term", (task, None, True)))
        else:
            stats["lk_new_chain"] += 1
            self.kind = "new"
            entry = Entry(tag, True, task if is_write else None)
            chain.append(entry)
            self.used += 1
            steps.append(("term", (task, None, True)))
            steps.append(("write", None))
        if not is_write:
            if design.inline:
                entry.inline = task
            else:
                entry.readers = [task]
                self.used += 1
                steps.append(("write", None))
        return steps

    def takeover(self, chain, steps):
        """The first valid entry of the chain with no live reference in its
        writer fields and an empty reader list, else, when allowed, the first
        such entry with a reader list, whose nodes are read one per cycle and
        freed if every reader is dead. Returns (entry, nodes freed) or None."""
        stats = self.stats
        candidates = [entry for entry in chain if entry.valid and not self.live(entry.writer)
                      and not self.live(entry.inline)]
        for entry in candidates:
            if not entry.readers:
                return entry, 0
        if not self.sim.design.list_takeover or not candidates:
            return None
        entry = candidates[0]
        for k, reader in enumerate(entry.readers):
            steps.append(("read", None))
            stats["takeover_reads"] += 1
            if self.live(reader):
                stats["takeover_failed"] += 1
                return None
        freed = len(entry.readers)
        stats["takeover_nodes"] += freed
        stats["takeover_lists"] += 1
        self.used -= freed
        entry.readers = []
        return entry, freed

    # -------------------------------------------------------------------------
    # Sweeper visit plan
    # -------------------------------------------------------------------------

    def plan_visit(self, index):
        """Cycles of one visit, whether each holds an unwritten change, and the
        removals that it makes. Changes are applied when the visit ends."""
        chain = self.slots[index]
        cycles = [False, False]
        if any(key[0] == index for key in self.dirty):
            cycles.insert(0, False)
            self.stats["held_flushes"] += 1
        dirty = False
        result = {"nodes": [], "entries": [], "writers": []}
        if not chain:
            if not self.sim.design.sweep2:
                cycles.append(False)
            return cycles, result
        prev_dirty = False
        for position, entry in enumerate(chain):
            if position > 0:
                if prev_dirty:
                    cycles.append(True)
                cycles.append(dirty)
            held = entry.writer if entry.writer is not None else entry.inline
            writer_dead = held is not None and not self.live(held)
            if writer_dead:
                result["writers"].append((position, entry))
                dirty = True
            # the cheaper sweeper decides a home entry without readers as it
            # captures it, and writes it back in that cycle
            if not (self.sim.design.sweep2 and position == 0 and not entry.readers):
                cycles.append(dirty)
            live_readers = 0
            last_dirty = False
            for reader in entry.readers:
                if self.live(reader):
                    live_readers += 1
                    if last_dirty:
                        cycles.append(True)
                    cycles.append(dirty)
                    last_dirty = False
                else:
                    result["nodes"].append((entry, reader))
                    dirty = True
                    last_dirty = True
                    cycles.append(True)
            if entry.readers:
                cycles.append(dirty)
            writer_live = held is not None and not writer_dead
            if entry.valid and not writer_live and live_readers == 0:
                result["entries"].append((position, entry))
                dirty = True
            prev_dirty = dirty and position == 0 and len(chain) > 1
        return cycles, result

    def apply_visit(self, index, result):
        chain = self.slots[index]
        if self.last is not None and self.last[0] == index:
            self.last = None
        for key in [key for key in self.held if key[0] == index]:
            self.held.remove(key)
            self.dirty.discard(key)
        stats = self.stats
        for position, entry in result["writers"]:
            entry.writer = None
            entry.inline = None
            stats["writers_cleared"] += 1
        for entry, reader in result["nodes"]:
            entry.readers.remove(reader)
            self.used -= 1
            stats["nodes_swept"] += 1
        removed = set(id(entry) for _, entry in result["entries"])
        if removed:
            kept = []
            for position, entry in enumerate(chain):
                if id(entry) not in removed:
                    kept.append(entry)
                elif position == 0:
                    stats["entries_swept"] += 1
                    if len(chain) > 1:
                        entry.valid = False
                        entry.writer = None
                        entry.inline = None
                        entry.readers = []
                        kept.append(entry)
                else:
                    stats["entries_swept"] += 1
                    self.used -= 1
            if len(kept) == 1 and not kept[0].valid:
                kept = []
            self.slots[index] = kept

    # -------------------------------------------------------------------------
    # One cycle
    # -------------------------------------------------------------------------

    def sweep_force(self):
        return self.credit >= 0 or (self.free() < FREE_LOW and self.low_turn)

    def step(self, cycle):
        stats = self.stats
        request = self.queue and self.queue[0][0] < cycle
        self.compared = True
        if request and self.sim.design.held and self.queue[0][0] == cycle - 1 \
                and self.state != "lookup":
            # no compare against the held entries was made for this lookup
            self.compared = False
            if self.dirty:
                request = False
                stats["held_waits"] += 1
        force = self.sweep_force()
        can_launch = request and not force and self.free() >= FREE_LAUNCH
        if request and self.state != "lookup":
            if force:
                stats["bank_wait_force"] += 1
            elif self.free() < FREE_LAUNCH:
                stats["bank_wait_free"] += 1
        sweeping = False
        launch = False

        if self.state == "lookup":
            kind, record = self.steps[0]
            if kind == "term" and len(self.records) >= REC_DEPTH:
                stats["bank_stall_cycles"] += 1
            elif kind == "take" and len(self.records) >= REC_DEPTH - 1:
                stats["bank_stall_cycles"] += 1
            else:
                self.steps.popleft()
                stats[self.busy_key] += 1
                if record is not None:
                    self.records.append((cycle,) + record)
                if not self.steps:
                    self.state = "idle"
            stats["bank_lookup_cycles"] += 1
        elif self.state == "sweep":
            cycles, result, position = self.visit
            clean = not cycles[position - 1] if position > 0 else True
            if can_launch and not self.forced and clean:
                stats["visits_aborted"] += 1
                self.visit = None
                self.state = "idle"
                launch = True
            else:
                if force:
                    self.forced = True
                sweeping = True
                position += 1
                self.visit = (cycles, result, position)
                if position == len(cycles):
                    self.apply_visit(self.sweep_index, result)
                    removed = len(result["nodes"]) + len(result["entries"])
                    stats["visits"] += 1
                    if removed or result["writers"]:
                        stats["visits_useful"] += 1
                        stats["sweep_useful_cycles"] += len(cycles)
                        stats[self.busy_key] += len(cycles)
                    self.sweep_index = (self.sweep_index + 1) % BANK_WORDS
                    self.low_turn = False
                    self.state = "idle"
                    self.visit = None
        elif self.state == "idle":
            if can_launch:
                launch = True
            else:
                cycles, result = self.plan_visit(self.sweep_index)
                self.visit = (cycles, result, 1)
                self.forced = force
                self.state = "sweep"
                sweeping = True

        if launch:
            _, lookup = self.queue.popleft()
            self.steps = deque(self.plan_lookup(lookup))
            self.state = "lookup"
            cost = len(self.steps) + 1 + self.flush - (1 if self.hit and not self.flush else 0)
            stats["kind_" + self.kind] += 1
            stats["kind_cycles_" + self.kind] += cost
            stats["bank%d_kind_cycles_%s" % (self.number, self.kind)] += cost
            if self.flush:
                self.steps.appendleft(("write", None))
            if self.hit and not self.flush:
                # the entry register replaces the home read, so the first
                # step of the lookup runs in its launch cycle
                kind, record = self.steps[0]
                room = REC_DEPTH - (1 if kind == "take" else 0)
                if record is None or len(self.records) < room:
                    self.steps.popleft()
                    if record is not None:
                        self.records.append((cycle,) + record)
                    if not self.steps:
                        self.state = "idle"
            self.low_turn = True
            stats["bank_lookup_cycles"] += 1
            stats[self.busy_key] += 1
            stats["lookups"] += 1

        if sweeping:
            stats["bank_sweep_cycles"] += 1
            self.credit = max(CREDIT_MIN, self.credit + 1 - SWEEP_SHARE)
        elif self.credit < CREDIT_MAX:
            self.credit += 1


# -----------------------------------------------------------------------------
# The block and the testbench's core model
# -----------------------------------------------------------------------------

class Block:
    def __init__(self, stream, design, latency, seed, num_banks):
        self.design = design
        self.stream = stream
        self.num_banks = num_banks
        self.latency = latency
        self.core_rng = model.XorShift32(seed + 1000)
        self.tasks = []
        self.stats = {key: 0 for key in STAT_KEYS}
        self.banks = [Bank(self, b) for b in range(num_banks)]
        self.later = {}

        # intake
        self.next_desc = 0
        self.port = None
        self.hold = deque()
        self.desc_ready = True
        self.alloc_ptr = 0
        self.id_busy = {}
        self.track = {}

        # link engine
        self.inits = [deque() for _ in range(design.init_queues)]
        self.pipes = [deque() for _ in range(design.pipes)]
        self.flight = []
        self.rr = 0
        self.writes = [deque() for _ in range(design.pipes)]

        # pool, walker, ready queue, dispatch
        self.pool_free = [POOL_WORDS] * 4
        self.pool_taken = [0] * 4
        self.cmpl_queue = deque()
        self.walk_wait = None
        self.pend = deque()
        self.loop = None
        self.decs = deque()
        self.front = deque()
        self.listed = deque()
        self.link_writes = deque()
        self.credits = CREDITS
        self.payload_slots = deque()
        self.payload_ready = True

        # testbench core model
        self.core_queue = deque()
        self.running = []
        self.cmpl_pending = deque()
        self.pending_credits = 0
        self.cmpl_out = None

    def at(self, cycle, action):
        self.later.setdefault(cycle, []).append(action)

    # -------------------------------------------------------------------------
    # Task table arbitration
    # -------------------------------------------------------------------------

    def table_cycle(self, cycle, requests):
        """requests: op -> list of (task number, action). One grant per macro,
        by priority, and each requester gets at most one grant per cycle. The
        append lanes and the init queues per macro are requesters of their
        own, so their operation can be granted in more than one macro."""
        granted = {}
        busy = [False] * 4
        several = {OP_APPEND} if self.design.pipes > 1 else set()
        if self.design.pair:
            several.add(OP_DEC)
        if self.design.init_queues > 1:
            several.add(OP_INIT)
        for op in sorted(requests):
            for task, action in requests[op]:
                macro = self.tasks[task].number % model.NUM_IDS % 4
                if busy[macro]:
                    self.stats["wait_" + OP_NAMES[op]] += 1
                    continue
                busy[macro] = True
                self.stats["op_" + OP_NAMES[op]] += 1
                self.stats["tt%d_ops" % macro] += 1
                granted.setdefault(op, []).append(task)
                action()
                if op not in several:
                    break
        return granted

    # -------------------------------------------------------------------------
    # Simulation
    # -------------------------------------------------------------------------

    def run(self, warmup, window):
        stats = self.stats
        total = len(self.stream)
        cycle = 0
        self.window = None
        start = end = None
        while True:
            cycle += 1
            if cycle > 400000:
                raise RuntimeError("no progress after %d cycles" % cycle)
            for action in self.later.pop(cycle, []):
                action()
            in_window = start is not None and end is None
            if in_window:
                self.window_cycle(cycle)
            self.bench_cores(cycle)
            self.walker(cycle)
            self.table(cycle)
            self.link_records(cycle)
            for bank in self.banks:
                bank.step(cycle)
            self.intake(cycle)
            self.payload(cycle)
            fired = self.accept(cycle, total)
            if fired is not None and fired == warmup:
                start = cycle
                self.snapshot = dict(stats)
            if fired is not None and fired == warmup + window:
                end = cycle
                break
        self.window = (start, end)
        self.window_stats = {key: stats[key] - self.snapshot.get(key, 0) for key in stats}
        return (end - start) / window

    def window_cycle(self, cycle):
        stats = self.stats
        in_flight = sum(1 for t in self.tasks if t.walk_end is None)
        stats["track_busy_sum"] += len(self.track)
        stats["ids_busy_sum"] += in_flight
        stats["cycles"] += 1
        # busier payload macro over blocks of 64 cycles, since the macro
        # selected by bit 8 changes only every 256 identifiers
        if stats["cycles"] % 64 == 0:
            counts = (stats["payload0"], stats["payload1"])
            last = getattr(self, "payload_mark", counts)
            stats["payload_busy"] += max(counts[0] - last[0], counts[1] - last[1])
            self.payload_mark = counts
        elif stats["cycles"] == 1:
            self.payload_mark = (stats["payload0"], stats["payload1"])

    # testbench: cores, credits and completions
    def bench_cores(self, cycle):
        done = [n for n, end in self.running if end <= cycle]
        self.running = [(n, end) for n, end in self.running if end > cycle]
        for n in done:
            self.cmpl_pending.append(n)
        while len(self.running) < CORES and self.core_queue:
            n = self.core_queue.popleft()
            low, high = self.latency
            length = low + self.core_rng.below(high - low + 1)
            self.running.append((n, cycle + length))
            self.pending_credits += 1
            self.stats["core_busy_sum"] += length
        if self.pending_credits:
            self.pending_credits -= 1
            self.at(cycle + 2, self.credit_return)
        if self.cmpl_pending and len(self.cmpl_queue) + 1 <= CMPL_DEPTH - 1:
            n = self.cmpl_pending.popleft()
            self.at(cycle + 1, lambda n=n: self.cmpl_queue.append((cycle + 1, n)))

    def credit_return(self):
        self.credits += 1

    # walker: walk starts, node loop and decrements
    def walker(self, cycle):
        self.pool_read = [False] * 4
        self.walk_request = None
        if self.cmpl_queue and self.cmpl_queue[0][0] < cycle and len(self.pend) < PEND_DEPTH \
                and self.walk_wait is None:
            _, n = self.cmpl_queue[0]
            self.walk_request = n

        if self.loop is None and self.pend and self.pend[0][0] <= cycle:
            _, n = self.pend[0]
            task = self.tasks[n]
            nodes = [(node, list(succs)) for node, succs in task.list]
            if self.design.reserve and (nodes or task.pending is not None):
                # the reserved node ends the list, and its read releases the
                # pending successor
                nodes.append((4 * POOL_WORDS + n % 4, [task.pending] if task.pending is not None else []))
            if not nodes:
                self.pend.popleft()
                self.finish_walk(n, cycle)
            elif task.writes_pending == 0 and len(self.decs) < self.dec_room():
                self.pend.popleft()
                self.loop = [n, nodes, cycle]
        room = self.dec_room()
        if self.loop is not None:
            n, nodes, ready = self.loop
            if ready <= cycle and len(self.decs) < room:
                node, succs = nodes.pop(0)
                self.stats["pool_reads"] += 1
                self.stats["pool%d_reads" % (node % 4)] += 1
                self.pool_read[node % 4] = True
                self.at(cycle + 1, lambda node=node: self.free_node(node))
                for succ in succs:
                    self.at(cycle + 1, lambda succ=succ: self.decs.append((cycle + 1, succ)))
                if nodes:
                    self.loop = [n, nodes, cycle + 1]
                else:
                    self.loop = None
                    self.at(cycle + 1, lambda n=n: self.finish_walk(n, cycle + 1))

    def dec_room(self):
        """The node loop reads while the decrement queue has room for its
        decrements and for a pending successor released by a walk start in
        the same cycle: 4 entries for single nodes, 8 for node pairs."""
        if self.design.pair:
            return 2 * DEC_DEPTH - 3
        return DEC_DEPTH

    def free_node(self, node):
        # the reserved node is not drawn from the free map here
        if node < 4 * POOL_WORDS:
            self.pool_free[node % 4] += 1

    def finish_walk(self, n, cycle):
        task = self.tasks[n]
        task.walk_end = cycle
        self.at(cycle + 1, lambda: self.id_busy.pop(n % model.NUM_IDS, None))

    # task table, one cycle
    def table(self, cycle):
        requests = {}

        if self.decs and self.decs[0][0] < cycle:
            # with two successors per node, the two oldest decrements can go
            # in one cycle when they fall in different macros
            ready = [item for item in list(self.decs)[:self.design.decs_per_cycle]
                     if item[0] < cycle]
            if len(ready) == 2 and ready[0][1] % 4 == ready[1][1] % 4:
                ready = ready[:1]
            requests[OP_DEC] = [(item[1], lambda item=item: self.do_dec(item, cycle))
                                for item in ready]
        if self.walk_request is not None:
            n = self.walk_request
            requests[OP_WALK] = [(n, lambda: self.do_walk(cycle))]
        if self.link_writes:
            requests[OP_LINK_WRITE] = [(self.link_writes[0], lambda: self.do_link_write(cycle))]
        if self.listed and self.listed[0][0] < cycle and len(self.front) < self.design.front \
                and self.listed[0][1] not in self.link_writes:
            requests[OP_LINK_READ] = [(self.listed[0][1], lambda: self.do_link_read(cycle))]
        token = self.token_candidate(cycle)
        if self.design.pair and token is not None and len(requests.get(OP_DEC, [])) > 1:
            # the ready queue takes two new ready tasks per cycle, so a token
            # holds back the second decrement
            requests[OP_DEC] = requests[OP_DEC][:1]
        if token is not None:
            requests[OP_TOKEN] = [(token, lambda: self.do_token(cycle))]
        appends = self.append_candidates(cycle)
        if appends:
            requests[OP_APPEND] = appends
        inits = [(queue[0][1], lambda queue=queue: self.do_init(queue, cycle))
                 for queue in self.inits if queue and queue[0][0] < cycle]
        if inits:
            requests[OP_INIT] = inits
        self.table_cycle(cycle, requests)
        self.pool_writes(cycle)

    def do_dec(self, item, cycle):
        self.decs.remove(item)
        succ = item[1]
        task = self.tasks[succ]
        task.count -= 1
        if task.count == 0 and task.state == "WAITING":
            task.state = "READY"
            self.at(cycle + 1, lambda: self.make_ready(succ, cycle + 1))

    def do_walk(self, cycle):
        _, n = self.cmpl_queue.popleft()
        task = self.tasks[n]
        if task.pending is not None and not self.design.reserve:
            succ = task.pending
            self.at(cycle + 1, lambda: self.decs.append((cycle + 1, succ)))
        task.state = "WALKING"
        task.walk_start = cycle
        self.at(cycle + 1, lambda: setattr(task, "active", False))
        self.pend.append((cycle + 1, n))

    def do_link_write(self, cycle):
        self.link_writes.popleft()

    def do_link_read(self, cycle):
        _, n = self.listed.popleft()
        self.at(cycle + 1, lambda: self.front.append((cycle + 1, n)))

    def make_ready(self, n, cycle):
        self.tasks[n].ready = cycle
        if not self.listed and len(self.front) < self.design.front:
            self.front.append((cycle, n))
        else:
            self.listed.append((cycle, n))
            self.link_writes.append(n)

    def token_candidate(self, cycle):
        due = [slot for slot, entry in self.track.items()
               if entry["pending"] == 0 and entry["due"] < cycle
               and self.tasks[entry["task"]].init_done]
        if not due or len(self.link_writes) >= 3:
            return None
        slot = min(due)
        self.token_slot = slot
        return self.track[slot]["task"]

    def do_token(self, cycle):
        slot = self.token_slot
        entry = self.track[slot]
        n = entry["task"]
        task = self.tasks[n]
        task.token = cycle
        self.stats["track_hold_sum"] += cycle - task.issue
        self.at(cycle + 1, lambda: self.track.pop(slot, None))
        task.count += task.links - 1
        if task.count == 0:
            task.state = "READY"
            self.at(cycle + 1, lambda: self.make_ready(n, cycle + 1))
        else:
            task.state = "WAITING"

    def do_init(self, queue, cycle):
        _, n = queue.popleft()
        self.at(cycle + 1, lambda: setattr(self.tasks[n], "init_done", True))

    # link engine: record intake and append pipes
    def link_records(self, cycle):
        stats = self.stats
        for bank in self.banks:
            if bank.records and bank.records[0][0] < cycle and bank.records[0][2] is None:
                _, succ, _, last = bank.records.popleft()
                stats["records_direct"] += 1
                self.lookup_done(succ, cycle)
        taken = [False] * len(self.pipes)
        for k in range(self.num_banks):
            b = (self.rr + k) % self.num_banks
            bank = self.banks[b]
            if not (bank.records and bank.records[0][0] < cycle and bank.records[0][2] is not None):
                continue
            pred = bank.records[0][2]
            pipe = (pred % 4) * len(self.pipes) // 4
            if taken[pipe] or len(self.pipes[pipe]) >= IN_DEPTH:
                continue
            taken[pipe] = True
            _, succ, pred, last = bank.records.popleft()
            stats["records_pred"] += 1
            self.pipes[pipe].append((cycle + 1, succ, pred, last))
            self.rr = (b + 1) % self.num_banks
            if all(taken):
                break

    def lookup_done(self, succ, cycle):
        entry = self.track[succ % model.NUM_IDS % self.design.tracker]
        entry["pending"] -= 1
        if entry["pending"] == 0:
            entry["due"] = cycle

    def offers(self, cycle):
        return sum(1 for m in range(4)
                   if self.pool_free[m] > 0 and self.pool_taken[m] not in (cycle - 1, cycle))

    def append_candidates(self, cycle):
        out = []
        # each append of the cycle needs an offer of its own
        offers = self.offers(cycle)
        for p, queue in enumerate(self.pipes):
            if not queue or queue[0][0] > cycle:
                continue
            _, succ, pred, last = queue[0]
            if len(self.writes[p]) + sum(1 for f in self.flight if f[0] == p) >= WRITE_DEPTH:
                self.stats["append_hold_writes"] += 1
                continue
            if not self.tasks[pred].init_done or not self.tasks[succ].init_done:
                self.stats["append_hold_init"] += 1
                continue
            if offers == 0:
                self.stats["append_hold_offer"] += 1
                continue
            offers -= 1
            out.append((pred, lambda p=p: self.do_append(p, cycle)))
        return out

    def do_append(self, p, cycle):
        records = [self.pipes[p].popleft()]
        # a batched append takes the next record too when it names the same
        # predecessor; with single-successor nodes it writes both nodes and
        # the old tail, with two-successor nodes one node
        queue = self.pipes[p]
        spare = self.offers(cycle) - sum(1 for q in self.pipes[p + 1:] if q and q[0][0] <= cycle)
        need = 1 if self.design.pair else 2
        if self.design.batch and queue and queue[0][0] <= cycle \
                and queue[0][2] == records[0][2] and spare >= need:
            records.append(queue.popleft())
            self.stats["append_batched"] += 1
        if self.design.pair:
            self.append_pair(p, cycle, records)
            return
        for k, (_, succ, pred, last) in enumerate(records):
            self.append_one(p, cycle, succ, pred, last, chained=k > 0)

    def append_pair(self, p, cycle, records):
        """Two successors per node. A successor without a partner waits in
        the predecessor's pending slot, and a node is written once, whole,
        at the head of the list."""
        pred = records[0][2]
        ptask = self.tasks[pred]
        alive = ptask.state not in ("WALKING",) and ptask.walk_start is None
        entry = None
        if alive:
            succs = ([ptask.pending] if ptask.pending is not None else []) + [r[1] for r in records]
            ptask.pending = succs.pop() if len(succs) % 2 else None
            if succs:
                avoid = ptask.list[0][0] % 4 if ptask.list else 0
                macro = None
                for k in range(1, 5):
                    m = (avoid + k) % 4
                    if self.pool_free[m] > 0 and self.pool_taken[m] not in (cycle - 1, cycle):
                        macro = m
                        break
                if macro is None:
                    raise RuntimeError("no pool offer for an append in cycle %d" % cycle)
                self.pool_taken[macro] = cycle
                node = macro + 4 * (POOL_WORDS - self.pool_free[macro])
                self.pool_free[macro] -= 1
                ptask.list.insert(0, (node, succs))
                ptask.writes_pending += 1
                entry = [pred, node, None]
            else:
                self.stats["append_pending"] += 1
            self.stats["append_live"] += len(records)
        else:
            self.stats["append_dead"] += len(records)
        for k, (_, succ, _, last) in enumerate(records):
            self.flight.append((p, cycle + 2))
            self.at(cycle + 2, lambda succ=succ, last=last, k=k:
                    self.resolve(p, succ, last, entry if k == 0 else None, cycle + 2, alive))

    def append_one(self, p, cycle, succ, pred, last, chained):
        ptask = self.tasks[pred]
        alive = ptask.state not in ("WALKING",) and ptask.walk_start is None
        entry = None
        if alive:
            avoid = ptask.list[-1][0] % 4 if ptask.list else 0
            macro = None
            # an offer taken in one cycle is refilled in the next
            for k in range(1, 5):
                m = (avoid + k) % 4
                if self.pool_free[m] > 0 and self.pool_taken[m] not in (cycle - 1, cycle):
                    macro = m
                    break
            if macro is None:
                raise RuntimeError("no pool offer for an append in cycle %d" % cycle)
            self.pool_taken[macro] = cycle
            node = macro + 4 * (POOL_WORDS - self.pool_free[macro])
            self.pool_free[macro] -= 1
            tail = ptask.list[-1][0] if ptask.list else None
            if chained:
                # the first node of the batch is written with its next pointer
                tail = None
            ptask.list.append((node, [succ]))
            ptask.writes_pending += 1
            entry = [pred, node, tail]
            self.stats["append_live"] += 1
        else:
            self.stats["append_dead"] += 1
        self.flight.append((p, cycle + 2))
        self.at(cycle + 2, lambda: self.resolve(p, succ, last, entry, cycle + 2))

    def resolve(self, p, succ, last, entry, cycle, live=False):
        self.flight = [f for f in self.flight if not (f[0] == p and f[1] == cycle)]
        if entry is not None or live:
            self.tasks[succ].links += 1
        if entry is not None:
            self.writes[p].append(entry)
        if last:
            self.lookup_done(succ, cycle)

    def pool_writes(self, cycle):
        used = [False] * 4
        for queue in self.writes:
            for entry in list(queue):
                pred, node, tail = entry
                for which in (2, 1):
                    target = entry[which]
                    if target is None:
                        continue
                    macro = target % 4
                    if self.pool_read[macro] or used[macro]:
                        self.stats["pool_write_wait"] += 1
                        continue
                    used[macro] = True
                    entry[which] = None
                    self.stats["pool_writes"] += 1
                    self.stats["pool%d_writes" % macro] += 1
                if entry[1] is None and entry[2] is None:
                    queue.remove(entry)
                    self.tasks[pred].writes_pending -= 1

    # intake: hold buffer, identifier, tracker, crossbar, init and payload
    def intake(self, cycle):
        stats = self.stats
        issue = False
        if self.hold and self.hold[0][0] < cycle:
            _, number, lookups = self.hold[0]
            ident = self.alloc_ptr
            slot = ident % self.design.tracker
            need = {}
            for lookup in lookups:
                need[lookup[0]] = need.get(lookup[0], 0) + 1
            if ident in self.id_busy:
                stats["stall_id"] += 1
            elif slot in self.track:
                stats["stall_tracker"] += 1
            elif any(len(self.banks[b].queue) + k > self.design.xbar_depth
                     for b, k in need.items()):
                stats["stall_crossbar"] += 1
            elif self.design.init and len(self.init_queue(ident)) >= INIT_DEPTH:
                stats["stall_alloc"] += 1
            elif not self.payload_ready:
                stats["stall_payload"] += 1
            else:
                issue = True
        else:
            stats["stall_empty"] += 1

        if issue:
            _, number, lookups = self.hold.popleft()
            task = self.tasks[number]
            task.issue = cycle
            task.lookups = len(lookups)
            ident = self.alloc_ptr
            self.alloc_ptr = (self.alloc_ptr + 1) % model.NUM_IDS
            self.id_busy[ident] = number
            slot = ident % self.design.tracker
            self.track[slot] = {"task": number, "pending": len(lookups), "due": cycle}
            if self.design.init:
                self.init_queue(ident).append((cycle, number))
            else:
                task.init_done = True
            self.payload_slots.append(number)
            for bank, index, tag, is_write in lookups:
                self.banks[bank].queue.append((cycle, (index, tag, is_write, number)))
            stats["issued"] += 1
        self.issued = issue

    def init_queue(self, ident):
        return self.inits[ident % 4 % len(self.inits)]

    def payload_macro(self, n):
        return ((n % model.NUM_IDS) >> self.design.payload_bit) & 1

    def payload(self, cycle):
        # dispatch pops one ready task per cycle with a credit
        reading = None
        if self.front and self.front[0][0] < cycle and self.credits > 0:
            _, n = self.front.popleft()
            self.credits -= 1
            reading = self.payload_macro(n)
            self.stats["payload%d" % reading] += 1
            if self.payload_slots and reading == self.payload_macro(self.payload_slots[0]):
                self.stats["payload_shared"] += 1
            task = self.tasks[n]
            task.dispatch = cycle + 2
            self.at(cycle + 2, lambda n=n: self.core_queue.append(n))
        if self.payload_slots:
            n = self.payload_slots[0]
            macro = self.payload_macro(n)
            if macro != reading:
                self.payload_slots.popleft()
                self.stats["payload%d" % macro] += 1
        self.payload_ready = len(self.payload_slots) < 2

    # descriptor port: ready is a flop that leaves room for the port register
    def accept(self, cycle, total):
        fired = None
        port = self.port
        fill = len(self.hold) + (1 if port is not None else 0) + (1 if self.desc_ready else 0) \
            - (1 if self.issued else 0)
        if port is not None:
            self.hold.append(port)
        self.port = None
        if self.desc_ready and self.next_desc < total:
            number = self.next_desc
            self.next_desc += 1
            task = Task(number)
            task.accept = cycle
            self.tasks.append(task)
            operands = model.merge_operands(self.stream[number])
            lookups = []
            for addr, mode in operands.items():
                bank, index, tag = model.bank_hash(addr, self.num_banks)
                lookups.append((bank, index, tag, bool(mode & model.MODE_OUT)))
            self.port = (cycle, number, lookups)
            fired = number
        if len(self.hold) > self.design.hold_depth:
            raise RuntimeError("hold buffer overflow in cycle %d" % cycle)
        self.desc_ready = fill <= self.design.hold_depth - 1
        return fired


LOOKUP_KINDS = ["writer", "writer_readers", "reader_inline", "reader_reuse", "reader",
                "reader_writer", "new"]

STAT_KEYS = [
    "cycles", "issued", "lookups", "chain_reads",
    "lk_writer_found", "lk_writer_readers", "lk_reader_found", "lk_reader_reuse",
    "lk_reader_head_read",
    "lk_new_home", "lk_new_chain", "lk_new_reuse",
    "nodes_taken", "nodes_swept", "nodes_reused", "entries_swept", "entries_reused",
    "writers_cleared", "lk_forwarded", "inline_taken", "lk_reader_inline",
    "held_flushes", "lk_reader_held", "bank_wait_force", "bank_wait_free", "append_pending", "held_waits",
    "takeover_reads", "takeover_failed", "takeover_nodes", "takeover_lists", "visits", "visits_useful", "visits_aborted", "sweep_useful_cycles",
    "bank_lookup_cycles", "bank_sweep_cycles", "bank_stall_cycles",
    "records_direct", "records_pred", "append_live", "append_dead",
    "append_hold_writes", "append_batched", "append_hold_init", "append_hold_offer",
    "pool_reads", "pool_writes", "pool_write_wait",
    "stall_empty", "stall_id", "stall_tracker", "stall_crossbar", "stall_alloc", "stall_payload",
    "track_busy_sum", "track_hold_sum", "ids_busy_sum", "core_busy_sum",
] + ["op_" + name for name in OP_NAMES] + ["wait_" + name for name in OP_NAMES] \
  + ["tt%d_ops" % j for j in range(4)] + ["pool%d_reads" % j for j in range(4)] \
  + ["pool%d_writes" % j for j in range(4)] + ["payload0", "payload1", "payload_shared", "payload_busy"] \
  + ["bank%d_busy" % j for j in range(8)] \
  + ["kind_" + k for k in LOOKUP_KINDS] + ["kind_cycles_" + k for k in LOOKUP_KINDS] \
  + ["bank%d_kind_cycles_%s" % (j, k) for j in range(8) for k in LOOKUP_KINDS]


# -----------------------------------------------------------------------------
# Budget per descriptor
# -----------------------------------------------------------------------------

def measure(stream_name, design, latency, seed, banks, warmup, window):
    stream = STREAMS[stream_name](seed, warmup + window + 200)
    block = Block(stream, design, latency, seed, banks)
    rate = block.run(warmup, window)
    w = block.window_stats
    per = {key: value / window for key, value in w.items()}
    cycles = w["cycles"]
    tasks = [t for t in block.tasks[warmup:warmup + window]]
    holds = sorted(t.token - t.issue + 1 for t in tasks if t.token is not None)
    lives = sorted(t.walk_end - t.issue + 1 for t in tasks if t.walk_end is not None)
    per["rate"] = rate
    per["track_hold"] = sum(holds) / len(holds)
    per["track_hold_p95"] = holds[int(0.95 * (len(holds) - 1))]
    per["lifetime"] = sum(lives) / len(lives)
    per["lifetime_p95"] = lives[int(0.95 * (len(lives) - 1))]
    per["busiest_bank"] = max(w["bank%d_busy" % j] for j in range(banks)) / window
    per["busiest_tt"] = max(w["tt%d_ops" % j] for j in range(4)) / window
    per["busiest_pool"] = max(w["pool%d_reads" % j] + w["pool%d_writes" % j] for j in range(4)) / window
    per["busiest_payload"] = w["payload_busy"] / (cycles - cycles % 64) * cycles / window
    for key in ("stall_empty", "stall_id", "stall_tracker", "stall_crossbar", "stall_alloc",
                "stall_payload", "bank_lookup_cycles", "bank_sweep_cycles"):
        per[key + "_share"] = w[key] / cycles / (banks if key.startswith("bank") else 1)
    removals = w["nodes_swept"] + w["entries_swept"]
    per["removals"] = removals / window
    per["cycles_per_removal"] = w["sweep_useful_cycles"] / removals if removals else 0.0
    per["lookup_bank_cycles"] = (w["bank_lookup_cycles"] - w["bank_stall_cycles"]) / window
    return per


def resources(per, design, banks, latency):
    """Rows of (resource, use per descriptor, units, note). A unit serves one
    use per cycle, so use / units is the rate at which the resource is full."""
    low, high = latency
    tt_ops = sum(per["op_" + name] for name in OP_NAMES)
    garbage = per["nodes_swept"] + per["entries_swept"]
    sweep = garbage * per["cycles_per_removal"]
    rows = [
        ("intake port", 1.0 if design.hold_depth > HOLD_DEPTH else 1.5, 1,
         "1 descriptor per cycle" if design.hold_depth > HOLD_DEPTH else "2 descriptors in 3 cycles"),
        ("address banks", per["lookup_bank_cycles"] + sweep, banks,
         "lookups %.2f, sweeper %.2f" % (per["lookup_bank_cycles"], sweep)),
        ("busiest bank", per["busiest_bank"] * banks, banks,
         "lookup and useful sweeper cycles of the busiest bank"),
        ("record path", per["records_pred"], design.pipes, "records with a predecessor"),
        ("append path", per["op_append"], design.pipes,
         "live %.2f, dead %.2f" % (per["append_live"], per["append_dead"])),
        ("task table, busiest", per["busiest_tt"] * 4, 4, "%.2f operations in all" % tt_ops),
        ("successor pool, busiest", per["busiest_pool"] * 4, 4,
         "reads %.2f, writes %.2f" % (per["pool_reads"], per["pool_writes"])),
        ("payload macro", per["busiest_payload"], 1,
         "busier macro, 64-cycle blocks; reads meeting a write %.2f" % per["payload_shared"]),
        ("walker node loop", per["pool_reads"], 1, "one node per cycle"),
        ("lookup tracker", per["track_hold"], design.tracker,
         "%.1f cycles held (95%%: %d)" % (per["track_hold"], per["track_hold_p95"])),
        ("identifiers", per["lifetime"], model.NUM_IDS,
         "%.1f cycles lifetime (95%%: %d)" % (per["lifetime"], per["lifetime_p95"])),
        ("cores (testbench)", (low + high) / 2.0, CORES, "task length %d to %d" % (low, high)),
    ]
    return rows


def print_budget(title, rows, rate):
    print(title)
    print("  %-24s %8s %6s %10s %8s  %s" % ("resource", "use", "units", "full at", "load", "note"))
    for name, use, units, note in rows:
        full = use / units
        print("  %-24s %8.2f %6d %10.3f %7.0f%%  %s" % (name, use, units, full, 100 * full / rate, note))
    bound = max(rows, key=lambda row: row[1] / row[2])
    print("  bottleneck: %s, full at %.3f cycles per descriptor" % (bound[0], bound[1] / bound[2]))


# -----------------------------------------------------------------------------
# Check against the access probe
# -----------------------------------------------------------------------------

# Probe figures per descriptor, seed 1, 1,000-descriptor window after 200:
# the linked stream of run 009 and the unlinked stream of runs 006 and 009.
PROBE = {
    "linked": {
        "rate": 2.959, "op_append": 1.979, "append_live": 1.729, "append_dead": 0.250,
        "op_dec": 1.709, "op_walk": 0.993, "op_token": 0.997, "op_init": 1.000,
        "pool_reads": 1.708, "pool_writes": 2.797,
        "stall_tracker_share": 0.242, "stall_alloc_share": 0.175,
        "busiest_tt": 1.688, "busiest_pool": 1.702,
    },
    "unlinked": {
        "rate": 2.529, "op_append": 0.088, "op_dec": 0.061, "op_walk": 1.006,
        "op_token": 1.001, "op_init": 1.001, "bank_lookup_cycles_share": 0.535,
        "stall_crossbar_share": 0.320,
    },
}

# Probe figures per descriptor of the built RTL, seed 1, at the testbench's
# windows: make perf on commit fed033b (run 017).
PROBE_BUILT = {
    "linked": {
        "rate": 2.411, "op_append": 1.996, "op_dec": 1.872, "op_walk": 0.983,
        "op_token": 1.003, "op_init": 0.999, "pool_reads": 1.873, "pool_writes": 3.134,
        "stall_crossbar_share": 0.517, "stall_alloc_share": 0.024, "stall_payload_share": 0.044,
    },
    "unlinked": {
        "rate": 1.581, "op_append": 0.159, "op_dec": 0.092, "op_walk": 1.000,
        "op_token": 1.000, "op_init": 1.000, "pool_reads": 0.092,
        "stall_crossbar_share": 0.204, "stall_payload_share": 0.164,
    },
}

# Shown beside the check and not held: the model finds fewer records whose
# predecessor has started its walk by the time of the append.
PROBE_BUILT_SHOWN = {
    "linked": {"append_live": 1.898, "append_dead": 0.099},
    "unlinked": {"append_live": 0.093, "append_dead": 0.066},
}

# Allowed difference: 4% of a rate, and a tenth of a count or share, or 0.05
# where that is small.
def within(key, value, reference):
    share = 0.04 if key == "rate" else 0.10
    return abs(value - reference) <= max(share * abs(reference), 0.0 if key == "rate" else 0.05)


def check(args):
    failures = 0
    print("first RTL, task length 8 to 40, runs 006 and 009")
    for stream in ("linked", "unlinked"):
        # the probe's linked figures come from the stream of run 009
        source = "linked009" if stream == "linked" else stream
        per = measure(source, Design(), (8, 40), 1, model.NUM_BANKS, 200, 1000)
        for key, reference in PROBE[stream].items():
            value = per[key]
            verdict = "ok" if within(key, value, reference) else "MISS"
            failures += verdict != "ok"
            print("%-9s %-26s model %7.3f  probe %7.3f  %s" % (stream, key, value, reference, verdict))
    print("built RTL, task length 8 to 24, run 017")
    for stream in ("linked", "unlinked"):
        warmup, window = WINDOWS[stream]
        per = measure(stream, Design(args.check_design), (8, 24), 1, model.NUM_BANKS,
                      warmup, window)
        for key, reference in PROBE_BUILT[stream].items():
            value = per[key]
            verdict = "ok" if within(key, value, reference) else "MISS"
            failures += verdict != "ok"
            print("%-9s %-26s model %7.3f  probe %7.3f  %s" % (stream, key, value, reference, verdict))
        for key, reference in PROBE_BUILT_SHOWN[stream].items():
            print("%-9s %-26s model %7.3f  probe %7.3f  not held" % (stream, key, per[key], reference))
    print("check: %s" % ("pass" if failures == 0 else "%d figures outside the tolerance" % failures))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Table of the linked-stream changes
# -----------------------------------------------------------------------------

TABLE = [(), ("pair",), ("batch",), ("xbar8",), ("held",), ("heldreader",), ("lanes4",),
         ("noinit",),
         ("pair", "batch", "xbar8", "heldreader"),
         ("lanes4", "pair", "batch", "xbar8", "heldreader"),
         ("pair", "batch", "xbar8", "heldreader", "noinit"),
         ("lanes4", "pair", "noinit"),
         ("lanes4", "pair", "batch", "noinit"),
         ("lanes4", "pair", "heldreader", "noinit"),
         ("lanes4", "batch", "heldreader", "noinit"),
         ("lanes4", "pair", "batch", "heldreader"),
         ("pair", "batch", "heldreader", "noinit"),
         ("lanes4", "pair", "batch", "heldreader", "noinit"),
         ("lanes4", "pair", "batch", "heldreader", "noinit", "xbar8"),
         CHOSEN,
         CHOSEN + ("reserve",),
         CHOSEN + ("reserve", "dec1")]

STALLS = [("stall_crossbar", "bank queues"), ("stall_alloc", "init queues"),
          ("stall_payload", "payload writes"), ("stall_tracker", "tracker")]


def table(args):
    """Rate of each design on both streams for seeds 1 to 3, the intake
    stall that takes most cycles on the linked stream, and the resource with
    the highest load at the design's own linked rate."""
    print("task length %d to %d, windows as the testbench, seeds 1 to 3"
          % (args.latency[0], args.latency[1]))
    print("%-40s %22s %6s %22s %6s  %s" % ("design", "linked, seeds 1 2 3", "mean",
                                          "unlinked, seeds 1 2 3", "mean", "linked binds"))
    for changes in TABLE:
        design = Design(BUILT + changes)
        rates = {}
        first = None
        for stream in ("linked", "unlinked"):
            warmup, window = WINDOWS[stream]
            rates[stream] = []
            for seed in (1, 2, 3):
                per = measure(stream, design, args.latency, seed, args.banks, warmup, window)
                rates[stream].append(per["rate"])
                if stream == "linked" and seed == 1:
                    first = per
        stall, label = max(STALLS, key=lambda item: first[item[0] + "_share"])
        rows = resources(first, design, args.banks, args.latency)
        rows = [row for row in rows if row[0] not in ("intake port", "cores (testbench)")]
        bound = max(rows, key=lambda row: row[1] / row[2])
        note = "%s %.0f%% of intake cycles, %s at %.0f%%" % (
            label, 100 * first[stall + "_share"], bound[0],
            100 * bound[1] / bound[2] / first["rate"])
        print("%-40s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %s" % (
            "+".join(changes) or "built", *rates["linked"], sum(rates["linked"]) / 3,
            *rates["unlinked"], sum(rates["unlinked"]) / 3, note))
    return 0


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def parse_latency(text):
    low, high = (int(part) for part in text.split(":"))
    if not 1 <= low <= high:
        raise argparse.ArgumentTypeError("task length must be LOW:HIGH with 1 <= LOW <= HIGH")
    return low, high


def parse_changes(text):
    changes = []
    for part in text.split(","):
        group = {"five": FIRST_FIVE, "built": BUILT}.get(part, (part,) if part else ())
        for name in group:
            if name not in changes:
                changes.append(name)
    unknown = set(changes) - set(CANDIDATES)
    if unknown:
        raise argparse.ArgumentTypeError("unknown change: " + ", ".join(sorted(unknown)))
    return tuple(changes)


def short_name(changes):
    """Design name with the first five changes folded into one word."""
    if not changes:
        return "current"
    if all(name in changes for name in CANDIDATES):
        return "all"
    if all(name in changes for name in BUILT):
        rest = [name for name in changes if name not in BUILT]
        return "+".join(["built"] + rest)
    if all(name in changes for name in FIRST_FIVE):
        rest = [name for name in changes if name not in FIRST_FIVE]
        if all(name in changes for name in CANDIDATES):
            return "all"
        return "+".join(["five"] + rest)
    return "+".join(changes)


def main():
    parser = argparse.ArgumentParser(description="sustained rate and macro budget")
    parser.add_argument("--stream", choices=["linked", "unlinked", "both", "linked009"],
                        default="both",
                        help="linked009 is the linked stream of run 009")
    parser.add_argument("--design", default="",
                        help="comma list of: five (the first five), built (the RTL "
                        "of the inline reader), " + ", ".join(CANDIDATES))
    parser.add_argument("--latency", type=parse_latency, default=(8, 24),
                        help="core task length LOW:HIGH in cycles (testbench: 8:24, "
                        "8:40 for its notes)")
    parser.add_argument("--rate", type=float, default=2.0, help="rate of the load column")
    parser.add_argument("--banks", type=int, default=model.NUM_BANKS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--warmup", type=int, default=None,
                        help="descriptors before the window (default 200 linked, 600 unlinked)")
    parser.add_argument("--window", type=int, default=None,
                        help="descriptors in the window (default 1,000 linked, 2,000 unlinked)")
    parser.add_argument("--check", action="store_true", help="compare with the probe figures")
    parser.add_argument("--check-design", type=parse_changes, default=BUILT,
                        help="design held to the built RTL's probe (default built)")
    parser.add_argument("--table", action="store_true",
                        help="rates of the linked-stream changes, alone and combined, seeds 1 to 3")
    parser.add_argument("--candidates", action="store_true",
                        help="rate of every candidate change, alone and together")
    parser.add_argument("--extra", action="append", default=[], type=parse_changes,
                        help="with --candidates, a further design to add (as --design)")
    parser.add_argument("--tracker", type=int, default=None,
                        help="lookup tracker entries, overriding the design's")
    args = parser.parse_args()

    if args.check:
        return check(args)
    if args.table:
        return table(args)

    def windows(stream):
        warmup, window = WINDOWS[stream]
        return (warmup if args.warmup is None else args.warmup,
                window if args.window is None else args.window)

    streams = ["linked", "unlinked"] if args.stream == "both" else [args.stream]
    if args.candidates:
        later = [name for name in CANDIDATES if name not in FIRST_FIVE]
        designs = [()] + [(name,) for name in CANDIDATES] + [FIRST_FIVE] \
            + [FIRST_FIVE + (name,) for name in later] + [tuple(CANDIDATES)] \
            + args.extra
        columns = [("address banks", "banks"), ("busiest bank", "bank1"),
                   ("append path", "append"), ("task table, busiest", "table"),
                   ("successor pool, busiest", "pool"), ("payload macro", "paylo"),
                   ("walker node loop", "walk"), ("lookup tracker", "track"),
                   ("intake port", "port")]
        print("loads at %.2f cycles per descriptor, task length %d to %d, seed %d"
              % (args.rate, args.latency[0], args.latency[1], args.seed))
        print("%-9s %-24s %6s %s  %s" % ("stream", "design", "rate",
                                        " ".join("%6s" % short for _, short in columns),
                                        "bottleneck"))
        for stream in streams:
            for changes in designs:
                design = Design(changes, args.tracker)
                per = measure(stream, design, args.latency, args.seed, args.banks,
                              *windows(stream))
                rows = resources(per, design, args.banks, args.latency)
                load = {name: use / units / args.rate for name, use, units, _ in rows}
                bound = max(rows, key=lambda row: row[1] / row[2])
                print("%-9s %-24s %6.3f %s  %s %.3f" % (
                    stream, short_name(changes), per["rate"],
                    " ".join("%5.0f%%" % (100 * load[name]) for name, _ in columns),
                    bound[0], bound[1] / bound[2]))
        return 0

    try:
        changes = parse_changes(args.design)
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))
    design = Design(changes, args.tracker)
    for stream in streams:
        warmup, window = windows(stream)
        per = measure(stream, design, args.latency, args.seed, args.banks, warmup, window)
        print("stream %s, design %s, task length %d to %d, seed %d" %
              (stream, design.name(), args.latency[0], args.latency[1], args.seed))
        print("  lookups: writer found %.2f, writer with readers %.2f (nodes %.2f), "
              "reader inline %.2f, reader found %.2f (head read %.2f), "
              "reader reusing a node %.2f, new at home %.2f, new in chain %.2f, "
              "new reusing an entry %.2f (node reads %.2f), chain reads %.2f" %
              (per["lk_writer_found"], per["lk_writer_readers"], per["nodes_taken"],
               per["lk_reader_inline"], per["lk_reader_found"], per["lk_reader_head_read"],
               per["lk_reader_reuse"], per["lk_new_home"], per["lk_new_chain"],
               per["lk_new_reuse"], per["takeover_reads"], per["chain_reads"]))
        print("  record queues: a finished lookup waits for room in %.1f%% of bank cycles"
              % (100 * per["bank_stall_cycles"] / per["cycles"] / args.banks
                 if per["cycles"] else 0.0))
        print("  sweeper: nodes %.2f, entries %.2f, writers cleared %.2f, %.2f cycles per removal, "
              "%.1f%% of bank cycles; nodes taken by writers %.2f" %
              (per["nodes_swept"], per["entries_swept"], per["writers_cleared"],
               per["cycles_per_removal"], 100 * per["bank_sweep_cycles_share"], per["nodes_taken"]))
        print("  task table: " + ", ".join("%s %.2f" % (name, per["op_" + name]) for name in OP_NAMES))
        print("  intake stalls: " + ", ".join("%s %.1f%%" % (key, 100 * per["stall_%s_share" % key])
                                              for key in ("empty", "id", "tracker", "crossbar",
                                                          "alloc", "payload")))
        print_budget("  budget at %.2f cycles per descriptor:" % args.rate,
                     resources(per, design, args.banks, args.latency), args.rate)
        print("  estimate cycles_per_desc %.3f (descriptors %d to %d)" %
              (per["rate"], warmup, warmup + window))
    return 0


if __name__ == "__main__":
    sys.exit(main())
