#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# find_change.py : registers whose next state the change alters
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--ignore-ports", nargs="*", default=[])
    parser.add_argument("--spares", nargs="*", default=[])
    parser.add_argument("--max-registers", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", help="spare table of the metal stage: spare flops by register name")
    parser.add_argument("--expect-same", action="store_true",
                        help="check a finished change: every register must be proven equal")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    start = time.time()
    cells = nl.read_liberty(args.libs)
    database = nl.Netlist(args.database, cells)
    changed = nl.Netlist(args.changed, cells)
    print(f"find_change: read {len(database.instances)} and {len(changed.instances)} instances "
          f"in {time.time() - start:.0f} s")

    # ------------------------------------------------------------------------
    # Registers by name
    # ------------------------------------------------------------------------

    # A spare flop that the change took over carries the new register's name
    renamed = {}
    if args.record:
        with open(args.record) as handle:
            for line in handle:
                fields = line.split()
                if fields[:2] == ["register", "new"]:
                    renamed[fields[3]] = fields[2]
    database.renamed = renamed
    old_registers = {}
    spares = 0
    for name in database.registers():
        if name in renamed:
            old_registers[renamed[name]] = name
        elif nl.matches(name, args.spares):
            spares += 1
        else:
            old_registers[nl.register_key(name)] = name
    new_registers = {nl.register_key(name): name for name in changed.registers()}

    added = sorted(set(new_registers) - set(old_registers))
    missing = sorted(set(old_registers) - set(new_registers))
    common = sorted(set(old_registers) & set(new_registers))
    print(f"find_change: {len(common)} registers in both, {len(added)} new, "
          f"{len(missing)} only in the database, {spares} spare registers left out")

    # A register that the database holds alone is kept as it is. Only scan
    # lockup latches are expected there.
    for key in missing:
        name = old_registers[key]
        print(f"find_change: only in the database: {name} ({database.instances[name][0]})")

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------

    reclocked = []
    for key in common:
        old_clock = database.clock_source(old_registers[key])
        new_clock = changed.clock_source(new_registers[key])
        if old_clock != new_clock:
            reclocked.append((key, old_clock, new_clock))

    # ------------------------------------------------------------------------
    # Next-state functions, cut at registers, gates, macros and ports
    # ------------------------------------------------------------------------

    port_names = {}
    gold = nl.CutModule(database, "gold", port_names)
    gate = nl.CutModule(changed, "gate", port_names)

    points = []
    for key in common:
        points.append((f"register:{key}:D", database.pin_net(old_registers[key], "D"),
                       changed.pin_net(new_registers[key], "D")))
    for name in sorted(set(database.instances) & set(changed.instances)):
        if database.kind(name) in ("gate", "macro") and changed.kind(name) == database.kind(name):
            old_pins = dict(nl.data_pins(database, name))
            for point, pin in nl.data_pins(changed, name):
                if point in old_pins:
                    points.append((point, database.pin_net(name, pin), changed.pin_net(name, pin)))
    for port, direction in sorted(changed.ports.items()):
        if direction == "output" and database.ports.get(port) == "output" \
                and not nl.matches(port, args.ignore_ports):
            points.append((f"port:{port}", database.net(port), changed.net(port)))

    for point, old_net, new_net in points:
        if old_net is None or new_net is None:
            raise SystemExit(f"FAIL {point}: unconnected in one netlist")
        gold.add_output(point, old_net)
        gate.add_output(point, new_net)

    inputs = sorted(set(gold.inputs) | set(gate.inputs))
    outputs = sorted(set(gold.outputs) & set(gate.outputs))
    with open(os.path.join(args.work, "ports.txt"), "w") as handle:
        for name, port in sorted(port_names.items(), key=lambda item: item[1]):
            handle.write(f"{port} {name}\n")
    print(f"find_change: {len(outputs)} compare points, {len(inputs)} cut points")

    # ------------------------------------------------------------------------
    # Proof of each compare point
    # ------------------------------------------------------------------------

    equal, differ_ports, undecided = nl.compare(args.work, gold, gate, inputs, outputs, abc=args.abc)
    names = {value: key for key, value in port_names.items()}
    differ = sorted(names[port] for port in differ_ports)
    failures = [f"{names[port]} is neither proven equal nor shown to differ" for port in undecided]
    proven = len(equal)

    # ------------------------------------------------------------------------
    # Change list
    # ------------------------------------------------------------------------

    rows = []
    for point in differ:
        what, name, pin = point.split(":")
        if what == "register":
            rows.append(("changed", old_registers[name], new_registers[name],
                         changed.clock_source(new_registers[name])))
        else:
            failures.append(f"{point} differs, and only register inputs can be changed")
    for key in added:
        name = new_registers[key]
        rows.append(("new", "-", name, changed.clock_source(name)))
    for key, old_clock, new_clock in reclocked:
        failures.append(f"register {key} moves from clock {old_clock} to {new_clock}")

    print(f"find_change: {proven} compare points proven equal, {len(differ)} differ, "
          f"in {time.time() - start:.0f} s")
    with open(args.out, "w") as handle:
        handle.write("# registers of the change: kind, database register, new register, clock\n")
        for row in rows:
            line = "{:<8} {:<44} {:<44} {}".format(*row)
            handle.write(line + "\n")
            print(f"find_change: {line}")

    if args.expect_same:
        for row in rows:
            failures.append(f"{row[0]} register {row[2]} after the change")
    elif not rows:
        failures.append("no register differs: the netlists carry the same function")
    if len(rows) > args.max_registers:
        failures.append(f"{len(rows)} registers differ, more than {args.max_registers}")
    for failure in failures:
        print(f"FAIL {failure}")
    if args.expect_same and not failures:
        print(f"find_change: every register of the database is proven equal to the changed netlist")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
