#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rate_estimate.py : sustained descriptor rate from the macro budget
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import deque

import sueca_model as model

# -----------------------------------------------------------------------------
# Assumptions (printed with the estimate)
# -----------------------------------------------------------------------------

ASSUMPTIONS = [
    "a lookup holds its bank for one read and one write-back cycle",
    "a reader push adds one write, and a writer adds one read per reader node",
    "a line adds one chain read per older line resident on its home index",
    "a line stays resident for --resident descriptors after its last lookup",
    "each bank queues --queue lookups, and intake pushes a descriptor's lookups together",
    "intake takes at most one descriptor per cycle",
    "the sweeper takes one bank cycle in every --sweep-slot",
    "every successor reference counts as a live link (pool upper bound)",
]

# -----------------------------------------------------------------------------
# Access counts per lookup
# -----------------------------------------------------------------------------


def lookup_costs(count, seed, num_banks, resident):
    """Bank, cost and successor references for each descriptor's lookups."""
    rng = model.XorShift32(seed)
    scheduler = model.Scheduler()
    readers = {}
    last_seen = {}
    home = {}
    descriptors = []
    totals = {"lookups": 0, "pushes": 0, "node_reads": 0, "chain_reads": 0, "refs": 0}

    for number in range(count):
        operands = model.workload_operands(rng, number)
        rng.word64()
        task = scheduler.accept(0, operands)
        totals["refs"] += len(task.preds)
        lookups = []
        for addr, mode in task.operands.items():
            bank, index, _ = model.bank_hash(addr, num_banks)
            slot = home.setdefault((bank, index), [])
            slot[:] = [line for line in slot if number - last_seen[line] < resident]
            if addr not in slot:
                slot.append(addr)
            chain = slot.index(addr)
            last_seen[addr] = number
            cost = 2 + chain
            if mode & model.MODE_OUT:
                nodes = readers.pop(addr, 0)
                cost += nodes
                totals["node_reads"] += nodes
            else:
                readers[addr] = readers.get(addr, 0) + 1
                cost += 1
                totals["pushes"] += 1
            totals["lookups"] += 1
            totals["chain_reads"] += chain
            lookups.append((bank, cost))
        descriptors.append(lookups)
    return descriptors, totals


# -----------------------------------------------------------------------------
# Bank queueing
# -----------------------------------------------------------------------------


def simulate(descriptors, num_banks, queue_depth, sweep_slot):
    queues = [deque() for _ in range(num_banks)]
    busy = [0] * num_banks
    accepted = []
    cycle = 0
    position = 0
    while position < len(descriptors):
        lookups = descriptors[position]
        need = [0] * num_banks
        for bank, _ in lookups:
            need[bank] += 1
        if all(len(queues[b]) + need[b] <= max(queue_depth, need[b]) for b in range(num_banks)):
            for bank, cost in lookups:
                queues[bank].append(cost)
            accepted.append(cycle)
            position += 1
        for bank in range(num_banks):
            if busy[bank] > 0:
                busy[bank] -= 1
            if busy[bank] == 0 and queues[bank]:
                if sweep_slot and cycle % sweep_slot == bank % sweep_slot:
                    continue
                busy[bank] = queues[bank].popleft()
        cycle += 1
    return accepted


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="sustained rate estimate")
    parser.add_argument("--tasks", type=int, default=4000)
    parser.add_argument("--warmup", type=int, default=500)
    parser.add_argument("--banks", type=int, default=model.NUM_BANKS)
    parser.add_argument("--queue", type=int, default=4)
    parser.add_argument("--resident", type=int, default=256)
    parser.add_argument("--sweep-slot", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    descriptors, totals = lookup_costs(args.tasks, args.seed, args.banks, args.resident)
    accepted = simulate(descriptors, args.banks, args.queue, args.sweep_slot)
    window = accepted[args.warmup:]
    rate = (window[-1] - window[0]) / (len(window) - 1)

    per = {key: value / args.tasks for key, value in totals.items()}
    bank_cycles = 2 * per["lookups"] + per["pushes"] + per["node_reads"] + per["chain_reads"]
    links = per["refs"]

    print("assumptions:")
    for text in ASSUMPTIONS:
        print("  - " + text)
    print("settings: banks %d, queue %d lookups per bank, resident %d descriptors, "
          "sweeper 1 cycle in %d" % (args.banks, args.queue, args.resident, args.sweep_slot))
    print("workload: %d descriptors (two in, one out, one inout), seed %d" % (args.tasks, args.seed))
    print("per descriptor: lookups %.2f, reader pushes %.2f, reader-node reads %.2f, "
          "chain reads %.2f, successor references %.2f"
          % (per["lookups"], per["pushes"], per["node_reads"], per["chain_reads"], links))

    period = 2.0
    rows = [
        ("address banks", bank_cycles, args.banks * period),
        ("successor pool", 2 * links + links, 4 * period),
        ("task table reads", links + links + 1 + 1, 4 * period),
        ("task table writes", links + links + 1 + 1 + 1, 4 * period),
        ("payload", 2, 2 * period),
    ]
    print("%-18s %8s %10s %6s" % ("macro group", "used", "available", "load"))
    for name, used, available in rows:
        print("%-18s %8.2f %10.1f %5.0f%%" % (name, used, available, 100 * used / available))
    print("estimate cycles_per_desc %.3f (bank queueing, descriptors %d to %d)"
          % (rate, args.warmup, args.tasks - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
