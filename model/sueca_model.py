#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sueca_model.py : port-level reference model of the scheduler
# -----------------------------------------------------------------------------

import argparse
import os
import sys

# -----------------------------------------------------------------------------
# Sizes and encodings
# -----------------------------------------------------------------------------

NUM_BANKS = 8
NUM_IDS = 512
GEN_MOD = 1024
EPOCH_COUNT = 128
ADDR_MASK = (1 << 34) - 1

MODE_NONE = 0
MODE_IN = 1
MODE_OUT = 2
MODE_INOUT = 3

CASE_MAGIC = 0x5355454341534531
CASE_END = 0x454E444F46434153
CONTROL_LATENCY_SHIFT = 16
CONTROL_GAP_SHIFT = 32
CONTROL_CASE_SHIFT = 48


def bank_hash(addr, num_banks=NUM_BANKS):
    """Bank, home index and tag of a 34-bit line address."""
    a = addr & ADDR_MASK
    fold = 0
    for shift in (0, 6, 12, 18, 24):
        fold ^= (a >> shift) & 0x3F
    fold ^= (a >> 30) & 0xF
    index = 0
    for shift in (0, 7, 14, 21):
        index ^= (a >> shift) & 0x7F
    return fold % num_banks, index, a >> 7


def task_id(number):
    return number % NUM_IDS


def task_gen(number):
    return (number // NUM_IDS) % GEN_MOD


# -----------------------------------------------------------------------------
# Random source shared with the testbench
# -----------------------------------------------------------------------------

class XorShift32:
    """The same generator as the testbench's, so both draw equal streams."""

    def __init__(self, seed):
        self.state = (seed * 2654435761 + 1) & 0xFFFFFFFF
        if self.state == 0:
            self.state = 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, bound):
        return self.next() % bound

    def word64(self):
        return (self.next() << 32) | self.next()


# -----------------------------------------------------------------------------
# Descriptors
# -----------------------------------------------------------------------------

def encode_descriptor(payload, operands, reserved=0):
    """operands: up to four (address, mode) pairs, in slot order."""
    word = payload & ((1 << 64) - 1)
    for slot, (addr, mode) in enumerate(operands):
        field = ((mode & 3) << 34) | (addr & ADDR_MASK)
        word |= field << (64 + 36 * slot)
    word |= (reserved & ((1 << 48) - 1)) << 208
    return word


def decode_operands(word):
    operands = []
    for slot in range(4):
        field = (word >> (64 + 36 * slot)) & ((1 << 36) - 1)
        operands.append((field & ADDR_MASK, field >> 34))
    return operands


def merge_operands(operands):
    """Equal addresses merge into one operand whose mode is the OR."""
    merged = {}
    for addr, mode in operands:
        if mode == MODE_NONE:
            continue
        merged[addr] = merged.get(addr, 0) | mode
    return merged


# -----------------------------------------------------------------------------
# Dependence model
# -----------------------------------------------------------------------------

class Task:
    def __init__(self, number, payload, operands):
        self.number = number
        self.id = task_id(number)
        self.gen = task_gen(number)
        self.payload = payload
        self.operands = operands
        self.preds = []
        self.all_preds = []
        self.dispatched = False
        self.completed = False


class Scheduler:
    """Order semantics at the ports, with no timing."""

    def __init__(self):
        self.epoch = 0
        self.reset()

    def reset(self):
        self.tasks = []
        self.last_writer = {}
        self.readers = {}
        self.touched = {}
        self.by_id = {}
        self.dropped = 0

    def core_reset(self):
        """Discards every task. The reset epoch survives the core reset and
        advances, so completions of discarded tasks are dropped."""
        self.epoch = (self.epoch + 1) % EPOCH_COUNT
        self.reset()

    def accept(self, payload, raw_operands):
        number = len(self.tasks)
        operands = merge_operands(raw_operands)
        task = Task(number, payload, operands)
        preds = set()
        for addr, mode in operands.items():
            writer = self.last_writer.get(addr)
            if writer is not None:
                preds.add(writer)
            if mode & MODE_OUT:
                preds.update(self.readers.get(addr, []))
        task.preds = sorted(preds)
        task.all_preds = self._all_conflicts(operands)
        for addr, mode in operands.items():
            if mode & MODE_OUT:
                self.last_writer[addr] = number
                self.readers[addr] = []
            else:
                self.readers.setdefault(addr, []).append(number)
            self.touched.setdefault(addr, []).append((number, mode))
        self.tasks.append(task)
        return task

    def _all_conflicts(self, operands):
        found = set()
        for addr, mode in operands.items():
            for earlier, earlier_mode in self.touched.get(addr, []):
                if (mode | earlier_mode) & MODE_OUT:
                    found.add(earlier)
        return sorted(found)

    def can_dispatch(self, number):
        return all(self.tasks[p].completed for p in self.tasks[number].preds)

    def dispatch(self, number):
        task = self.tasks[number]
        assert not task.dispatched and self.can_dispatch(number)
        task.dispatched = True
        self.by_id[task.id] = number
        return task

    def complete(self, ident, epoch=None):
        """Returns the completed task number, or None for a dropped completion."""
        if epoch is not None and epoch != self.epoch:
            self.dropped += 1
            return None
        number = self.by_id.pop(ident, None)
        if number is None:
            self.dropped += 1
            return None
        self.tasks[number].completed = True
        return number


def closure_check(scheduler):
    """The reduced predecessor sets order every conflicting pair."""
    reach = []
    for task in scheduler.tasks:
        covered = set(task.preds)
        for pred in task.preds:
            covered |= reach[pred]
        missing = set(task.all_preds) - covered
        if missing:
            return "task %d misses %s" % (task.number, sorted(missing))
        if not set(task.preds) <= set(task.all_preds):
            return "task %d has a false predecessor" % task.number
        reach.append(covered)
    return None


# -----------------------------------------------------------------------------
# Address helpers
# -----------------------------------------------------------------------------

def line_in(rng, bank=None, index=None, region=0):
    """A fresh line address in a region, optionally on a given bank and index."""
    for _ in range(100000):
        tag_bits = (region << 24) | rng.below(1 << 24)
        addr = (tag_bits << 7) | rng.below(128)
        addr &= ADDR_MASK
        b, i, _ = bank_hash(addr)
        if bank is not None and b != bank:
            continue
        if index is not None:
            low = index
            for shift in (7, 14, 21):
                low ^= (addr >> shift) & 0x7F
            addr = (addr & ~0x7F) | low
            b, i, _ = bank_hash(addr)
            if (bank is not None and b != bank) or i != index:
                continue
        return addr
    raise RuntimeError("no address found for bank %s index %s" % (bank, index))


# -----------------------------------------------------------------------------
# Dependence cases
# -----------------------------------------------------------------------------

R, W, RW = MODE_IN, MODE_OUT, MODE_INOUT


def case_list(rng):
    """Named cases, each a list of operand lists."""
    cases = []

    def fresh(**kw):
        return line_in(rng, region=len(cases) + 1, **kw)

    x = fresh()
    cases.append(("raw", [[(x, W)], [(x, R)], [(x, R)]]))

    x = fresh()
    cases.append(("war", [[(x, R)], [(x, W)]]))

    x = fresh()
    cases.append(("waw", [[(x, W)], [(x, W)], [(x, W)]]))

    x, y = fresh(), fresh()
    cases.append(("inout", [[(x, RW)], [(x, RW), (y, R)], [(x, R)], [(x, R)],
                            [(x, RW)], [(y, RW)]]))

    x = fresh()
    cases.append(("readers_then_writer", [[(x, R)] for _ in range(6)] + [[(x, W)], [(x, R)]]))

    x = fresh()
    cases.append(("writer_then_readers", [[(x, W)]] + [[(x, R)] for _ in range(6)] + [[(x, W)]]))

    bank = rng.below(NUM_BANKS)
    same = [fresh(bank=bank) for _ in range(4)]
    cases.append(("same_bank", [[(same[0], W)], [(same[1], R), (same[2], R)],
                                [(same[0], R), (same[1], W)], [(same[2], W), (same[3], W)],
                                [(same[3], R), (same[0], RW)], [(same[1], R), (same[2], R)]]))

    x, y, z = fresh(), fresh(), fresh()
    cases.append(("duplicate_operands", [
        [(x, W)],
        [(x, R), (x, R)],
        [(y, R), (y, W)],
        [(y, R), (x, R), (y, R), (x, W)],
        [(z, R), (z, R), (z, R), (z, R)],
        [(z, W), (z, RW), (x, MODE_NONE), (y, MODE_NONE)],
        [(x, MODE_NONE), (y, R)],
    ]))

    bank, index = rng.below(NUM_BANKS), rng.below(128)
    chain = [fresh(bank=bank, index=index) for _ in range(4)]
    cases.append(("chain_collision", [
        [(chain[0], W)], [(chain[1], W)], [(chain[0], R)], [(chain[2], W), (chain[3], R)],
        [(chain[1], R), (chain[2], R)], [(chain[3], W)], [(chain[0], W), (chain[1], RW)],
        [(chain[2], R), (chain[3], R)], [(chain[0], R), (chain[1], R), (chain[2], R), (chain[3], R)],
        [(chain[2], W)],
    ]))

    cases.append(("no_operands", [[] for _ in range(5)] + [[(fresh(), W)], []]))

    lines = [fresh() for _ in range(6)] + [fresh(bank=bank, index=index) for _ in range(4)]
    mixed = []
    for _ in range(160):
        count = rng.below(5)
        operands = []
        for _ in range(count):
            operands.append((lines[rng.below(len(lines))], 1 + rng.below(3)))
        mixed.append(operands)
    cases.append(("random_mix", mixed))
    return cases


def random_stream(rng, count, line_count):
    """Heavy-conflict stream on a few lines, with collisions and duplicates."""
    bank, index = rng.below(NUM_BANKS), rng.below(128)
    lines = [line_in(rng, region=40 + i % 3) for i in range(line_count - 4)]
    lines += [line_in(rng, bank=bank, index=index, region=50) for _ in range(4)]
    stream = []
    for _ in range(count):
        operands = []
        for _ in range(4):
            mode = rng.below(4)
            operands.append((lines[rng.below(len(lines))], mode))
        stream.append(operands)
    return [("random_stream", stream)]


# -----------------------------------------------------------------------------
# Unlinked workload (the testbench's second workload stream draws the same)
# -----------------------------------------------------------------------------

WORKLOAD_CHAIN = 32
WORKLOAD_READ_LINES = 1024
WORKLOAD_DISTANCE = (16, 48)


def workload_operands(rng, number):
    """Two in, one out, one inout, about two successor references."""
    low, high = WORKLOAD_DISTANCE
    distance = low + rng.below(high - low + 1)
    shared = rng.below(WORKLOAD_READ_LINES)
    if number >= distance:
        first_in = (1 << 30) | (number - distance)
    else:
        first_in = (2 << 30) | shared
    return [
        (first_in, MODE_IN),
        ((2 << 30) | (1 << 20) | shared, MODE_IN),
        ((1 << 30) | number, MODE_OUT),
        ((3 << 30) | (number % WORKLOAD_CHAIN), MODE_INOUT),
    ]


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def build_case_file(cases, rng, generator):
    scheduler = Scheduler()
    words = []
    names = []
    for case_number, (name, stream) in enumerate(cases):
        names.append("%2d %s (%d tasks)" % (case_number, name, len(stream)))
        for operands in stream:
            payload = rng.word64()
            padded = list(operands) + [(rng.below(1 << 30), MODE_NONE)] * (4 - len(operands))
            desc = encode_descriptor(payload, padded, reserved=rng.word64())
            task = scheduler.accept(payload, padded)
            latency = 1 + rng.below(60)
            gap = rng.below(4) if rng.below(8) == 0 else 0
            control = (len(task.preds) | (latency << CONTROL_LATENCY_SHIFT)
                       | (gap << CONTROL_GAP_SHIFT) | (case_number << CONTROL_CASE_SHIFT))
            for part in range(4):
                words.append((desc >> (64 * part)) & ((1 << 64) - 1))
            words.append(control)
            words.extend(task.preds)
    problem = closure_check(scheduler)
    if problem:
        raise RuntimeError("predecessor sets are not closed: " + problem)
    body = [CASE_MAGIC, len(scheduler.tasks)] + words + [CASE_END]
    header = [
        "// Generated by model/sueca_model.py (%s); regenerate, do not edit." % generator,
        "// Words: magic, task count, then per task four descriptor words (low first),",
        "// a control word (predecessors [15:0], core latency [31:16], gap [47:32],",
        "// case [63:48]) and the predecessor task numbers; an end word closes the file.",
    ]
    header += ["// case " + name for name in names]
    return header, body, scheduler


def write_case_file(path, header, body):
    with open(path, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        for word in body:
            handle.write("%016x\n" % word)


def generate(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    written = []

    rng = XorShift32(11)
    header, body, scheduler = build_case_file(case_list(rng), rng, "cases")
    path = os.path.join(out_dir, "deps.hex")
    write_case_file(path, header, body)
    written.append((path, len(scheduler.tasks), len(body)))

    rng = XorShift32(23)
    header, body, scheduler = build_case_file(random_stream(rng, 600, 16), rng, "cases")
    path = os.path.join(out_dir, "random.hex")
    write_case_file(path, header, body)
    written.append((path, len(scheduler.tasks), len(body)))
    return written


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def self_check():
    failures = []
    passed = []

    def expect(condition, text):
        (passed if condition else failures).append(text)

    expect(bank_hash(0) == (0, 0, 0), "hash of zero")
    expect(bank_hash(1 << 30)[0] == 1, "upper nibble folds into the bank")
    expect(bank_hash(0x7F)[1] == 0x7F and bank_hash(0x7F << 7)[1] == 0x7F, "index fold")
    expect(task_id(512) == 0 and task_gen(512) == 1 and task_gen(512 * 1024) == 0, "numbering")

    scheduler = Scheduler()
    x, y = 0x100, 0x200
    scheduler.accept(1, [(x, MODE_OUT)])
    scheduler.accept(2, [(x, MODE_IN)])
    scheduler.accept(3, [(x, MODE_IN)])
    scheduler.accept(4, [(x, MODE_IN), (x, MODE_OUT)])
    scheduler.accept(5, [(y, MODE_NONE)])
    scheduler.accept(6, [(x, MODE_NONE), (y, MODE_IN)])
    expect(scheduler.tasks[1].preds == [0], "read after write")
    expect(scheduler.tasks[3].operands == {x: MODE_INOUT}, "merge to inout")
    expect(scheduler.tasks[3].preds == [0, 1, 2], "write after readers")
    expect(scheduler.tasks[4].preds == [] and scheduler.tasks[5].preds == [], "mode none ignored")
    expect(closure_check(scheduler) is None, "closure")

    scheduler.tasks[2].preds = []
    expect(closure_check(scheduler) is not None, "closure check catches a missing predecessor")

    scheduler = Scheduler()
    scheduler.accept(1, [])
    expect(scheduler.complete(0) is None and scheduler.dropped == 1, "completion before dispatch drops")
    scheduler.dispatch(0)
    expect(scheduler.complete(0) == 0 and scheduler.complete(0) is None, "second completion drops")

    scheduler = Scheduler()
    scheduler.accept(1, [(x, MODE_OUT)])
    scheduler.dispatch(0)
    old_epoch = scheduler.epoch
    scheduler.core_reset()
    scheduler.accept(2, [(x, MODE_OUT)])
    scheduler.accept(3, [(x, MODE_IN)])
    scheduler.dispatch(0)
    expect(scheduler.complete(0, old_epoch) is None and not scheduler.tasks[0].completed,
           "completion from before a core reset drops")
    expect(scheduler.complete(0, scheduler.epoch) == 0 and scheduler.can_dispatch(1),
           "completion with the current epoch releases the successor")

    rng = XorShift32(5)
    bank, index = 3, 77
    for _ in range(8):
        addr = line_in(rng, bank=bank, index=index)
        expect(bank_hash(addr)[:2] == (bank, index), "line_in places lines")

    expect(XorShift32(1).next() == xorshift_reference(1), "generator matches its definition")
    return len(passed), failures


def xorshift_reference(seed):
    x = (seed * 2654435761 + 1) & 0xFFFFFFFF
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def main():
    parser = argparse.ArgumentParser(description="Sueca-TSU reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    cases = sub.add_parser("cases", help="write the testbench's case files")
    cases.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    sub.add_parser("check", help="run the model's own checks")
    args = parser.parse_args()

    if args.command == "check":
        passed, failures = self_check()
        for text in failures:
            print("FAIL " + text)
        print("%d passed, %d failed" % (passed, len(failures)))
        return 1 if failures else 0

    for path, tasks, words in generate(args.out):
        print("%s: %d tasks, %d words" % (os.path.normpath(path), tasks, words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
