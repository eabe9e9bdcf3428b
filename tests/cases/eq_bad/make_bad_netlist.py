#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_netlist.py : placed netlist with one gate changed
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")

# AND2 and OR2, and NAND2 and NOR2, share drive strengths and pins (A, B, Y)
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
GATE = re.compile(r"^(AND2|OR2|NAND2|NOR2)(x\d+(?:p\d+)?_ASAP7_75t_\w+)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(SDF|DFF)")


def read_netlist(text):
    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return cells, drivers


def register_behind(port, cells, drivers):
    """The register that drives an output port through buffers and inverters."""
    net = port
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            return None
        master, pins, _ = cells[name]
        if REGISTER.match(master):
            return name
        if not PASS_THROUGH.match(master):
            return None
        net = pins.get("A")
    return None


def nearest_gate(register, cells, drivers):
    """The swappable gate closest to the data pin of the register."""
    queue = collections.deque([(cells[register][1]["D"], 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen or depth > 12:
            continue
        seen.add(name)
        master, pins, _ = cells[name]
        if REGISTER.match(master) or master.startswith(("TIE", "fake")):
            continue
        if GATE.match(master):
            return name
        for pin, input_net in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                queue.append((input_net, depth + 1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="apb_pslverr", help="output whose register cone is changed")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells, drivers = read_netlist(text)
    register = register_behind(args.port, cells, drivers)
    if register is None:
        print(f"make_bad_netlist: no register drives {args.port} in {args.netlist}")
        return 1
    gate = nearest_gate(register, cells, drivers)
    if gate is None:
        print(f"make_bad_netlist: no AND2, OR2, NAND2 or NOR2 ahead of {register}")
        return 1

    master, _, start = cells[gate]
    kind, rest = GATE.match(master).groups()
    swapped = SWAPS[kind] + rest
    with open(args.out, "w") as out:
        out.write(text[:start] + swapped + text[start + len(master):])
    print(f"make_bad_netlist: {gate} ahead of register {register} ({args.port}) "
          f"changed from {master} to {swapped}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
