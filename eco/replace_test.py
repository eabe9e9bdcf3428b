#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replace_test.py : banned-cell replacements against their Liberty functions
# ----------------------------------------------------------------------------

import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_kit import KitError, cell_pins, liberty_cells, read_text, truth_table  # noqa: E402


def read_library(paths):
    cells = {}
    for path in paths:
        text = read_text(Path(path))
        for name, (start, end) in liberty_cells(text).items():
            if name not in cells:
                cells[name] = cell_pins(text[start:end])
    return cells


def signal_pins(pins):
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output" and "function" in a)
    return inputs, outputs


# ============================================================================
# Test netlist: one instance of each banned cell, every pin on a port
# ============================================================================

def write_netlist(banned, cells, path):
    ports = []
    body = []
    for index, name in enumerate(banned):
        if name not in cells:
            raise KitError("%s has no Liberty view" % name)
        inputs, outputs = signal_pins(cells[name])
        connections = []
        for pin in inputs + outputs:
            port = "c%d_%s" % (index, pin)
            ports.append(("input" if pin in inputs else "output", port))
            connections.append(".%s(%s)" % (pin, port))
        body.append(" %s c%d (%s);" % (name, index, ", ".join(connections)))
    lines = ["module replace_cases (%s);" % ", ".join(port for _, port in ports)]
    lines += [" %s %s;" % (direction, port) for direction, port in ports]
    lines += body + ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Replaced netlist, evaluated gate by gate
# ============================================================================

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^)\s]*)\s*\)", connections))
        instances.append((name, master, pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=", text, re.M)
    return instances, assigns


def read_ports(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    ports = {"input": [], "output": []}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
        ports[direction] += [name.strip() for name in names.split(",")]
    return {direction: sorted(names) for direction, names in ports.items()}


TABLES = {}


def output_table(cells, master, pin, inputs):
    key = (master, pin)
    if key not in TABLES:
        TABLES[key] = truth_table(cells[master][pin]["function"], inputs)
    return TABLES[key]


def evaluate(instances, cells, values):
    values = dict(values)
    pending = list(instances)
    while pending:
        waiting = []
        for instance in pending:
            name, master, pins = instance
            inputs, outputs = signal_pins(cells[master])
            nets = [pins.get(pin, "") for pin in inputs]
            if not all(net in values for net in nets):
                waiting.append(instance)
                continue
            # Tables are indexed by the inputs in order, the first input the
            # most significant
            row = 0
            for net in nets:
                row = row * 2 + int(values[net])
            for pin in outputs:
                if pins.get(pin):
                    values[pins[pin]] = output_table(cells, master, pin, inputs)[row]
        if len(waiting) == len(pending):
            raise KitError("loop or undriven input among %s" % [p[0] for p in waiting][:5])
        pending = waiting
    return values


def groups_of(instances, count):
    # Cells that share a net with a test cell's ports belong to its group
    owner = {}
    for _, _, pins in instances:
        for net in pins.values():
            match = re.match(r"c(\d+)_", net)
            if match:
                owner.setdefault(net, int(match.group(1)))
    groups = {index: [] for index in range(count)}
    pending = list(instances)
    while pending:
        waiting = []
        for instance in pending:
            found = [owner[net] for net in instance[2].values() if net in owner]
            if not found:
                waiting.append(instance)
                continue
            groups[found[0]].append(instance)
            for net in instance[2].values():
                if net:
                    owner.setdefault(net, found[0])
        if len(waiting) == len(pending):
            raise KitError("cells joined to no test cell: %s" % [p[0] for p in waiting][:5])
        pending = waiting
    return groups


def compare(banned, cells, path):
    instances, assigns = read_netlist(path)
    if assigns:
        raise KitError("the replaced netlist has assignments: %s" % sorted(assigns)[:5])
    groups = groups_of(instances, len(banned))
    failures = []
    for index, name in enumerate(banned):
        inputs, outputs = signal_pins(cells[name])
        prefix = "c%d_" % index
        for row, combination in enumerate(itertools.product((False, True), repeat=len(inputs))):
            values = {prefix + pin: value for pin, value in zip(inputs, combination)}
            result = evaluate(groups[index], cells, values)
            wrong = [pin for pin in outputs
                     if result.get(prefix + pin) != output_table(cells, name, pin, inputs)[row]]
            if wrong:
                failures.append("%s %s: wrong for inputs %s = %s"
                                % (name, " ".join(wrong), " ".join(inputs),
                                   "".join(str(int(v)) for v in combination)))
                break
    return len(instances), failures


# ============================================================================
# Kept case: open outputs
# ============================================================================

def compare_case(banned, cells, case_path, path):
    original, _ = read_netlist(case_path)
    instances, assigns = read_netlist(path)
    ports = read_ports(case_path)
    if not ports["input"] or not ports["output"]:
        raise KitError("%s has no input or no output port" % case_path)
    if assigns:
        raise KitError("the replaced netlist has assignments: %s" % sorted(assigns)[:5])
    if read_ports(path) != ports:
        raise KitError("the replaced netlist has other ports than %s" % case_path)
    failures = ["%s (%s) is banned" % (name, master) for name, master, _ in instances if master in banned]

    # Every output of a cell left by the replacement drives a cell or a port
    loads = set(ports["output"])
    for _, master, pins in instances:
        inputs, _ = signal_pins(cells[master])
        loads.update(pins[pin] for pin in inputs if pins.get(pin))
    for name, master, pins in instances:
        _, outputs = signal_pins(cells[master])
        for pin in outputs:
            if pins.get(pin) not in loads:
                failures.append("%s (%s) %s drives no load" % (name, master, pin))

    for combination in itertools.product((False, True), repeat=len(ports["input"])):
        values = dict(zip(ports["input"], combination))
        expected = evaluate(original, cells, values)
        if any(port not in expected for port in ports["output"]):
            raise KitError("%s leaves an output port undriven" % case_path)
        result = evaluate(instances, cells, values)
        wrong = [port for port in ports["output"] if result.get(port) != expected.get(port)]
        if wrong:
            failures.append("%s: wrong for inputs %s = %s"
                            % (" ".join(wrong), " ".join(ports["input"]),
                               "".join(str(int(v)) for v in combination)))
            break
    return len(instances), failures


def main():
    parser = argparse.ArgumentParser(description="Test the banned-cell replacements")
    parser.add_argument("--banned", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--write", help="test netlist to write")
    parser.add_argument("--check", help="replaced netlist to check")
    parser.add_argument("--case", help="kept netlist that the checked one was replaced from")
    args = parser.parse_args()

    try:
        banned = [line.strip() for line in open(args.banned) if line.strip()]
        cells = read_library(args.libs)
        if args.write:
            write_netlist(banned, cells, args.write)
            print("replace_test: %d banned cells written to %s" % (len(banned), args.write))
            return 0
        if args.case:
            count, failures = compare_case(banned, cells, args.case, args.check)
        else:
            count, failures = compare(banned, cells, args.check)
    except (KitError, OSError, KeyError, ValueError, SyntaxError) as error:
        print("FAIL replace_test: %s" % error)
        return 1
    for line in failures:
        print("FAIL %s" % line)
    if args.case:
        print("replace_test: %s, %d cells after replacement, %d failures"
              % (Path(args.case).name, count, len(failures)))
    else:
        print("replace_test: %d banned cells, %d cells after replacement, %d failures"
              % (len(banned), count, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
