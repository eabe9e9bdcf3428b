#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_cells.py : cells and area of the block by kind
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

# Rows of the report, in order
KINDS = [
    ("flip-flop", "Flip-flops (scan flip-flops in the DEF)"),
    ("qn-inverter", "Inverters on flip-flop QN outputs"),
    ("clock-gate", "Clock gates"),
    ("logic", "Other synthesized logic"),
    ("tie", "Tie cells"),
    ("repair", "Setup and slew repair"),
    ("hold", "Hold buffers and delay cells"),
    ("clock-tree", "Clock tree buffers and delay cells"),
    ("scan-enable", "Scan-enable tree"),
    ("port-buffer", "Port buffers"),
    ("lockup", "Scan lockup latch"),
    ("spare", "Spare cells (gates, flip-flops and ties)"),
]

# Kinds left out of the totals
UNCOUNTED = {"tap", "spacer", "macro"}

# Master families of the ASAP7 cell library
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^INV")
DELAY = re.compile(r"^HB")

# Spare cells are named by group and kind, and counted apart from the logic
# that they resemble
SPARE = re.compile(r"^spare_\d+_")

# Instance names that placement and routing give the cells they add
ADDED_NAMES = [
    ("hold", re.compile(r"^hold\d+$")),
    ("port-buffer", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|remap)\d+$")),
]

CLOCK_PORTS = ("core_clk", "apb_pclk")
SCAN_ENABLE_PORT = "scan_en"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ============================================================================
# Library
# ============================================================================

def read_lef(paths):
    """Class, area in um2 and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        found = 0
        macro = None
        pin = None
        properties = False
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif properties:
                        properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    elif words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                        if macro in masters:
                            fail(f"{path}: macro {macro} is also defined in {masters[macro]['file']}")
                        masters[macro] = {"file": path, "class": "", "area": None, "outputs": set()}
                        found += 1
                    elif macro is None:
                        continue
                    elif words[0] == "CLASS" and pin is None:
                        masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE" and pin is None:
                        try:
                            masters[macro]["area"] = float(words[1]) * float(words[3])
                        except (IndexError, ValueError):
                            fail(f"{path}: unreadable size of {macro}: {line.strip()}")
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin is not None:
                        if words[1] == "OUTPUT":
                            masters[macro]["outputs"].add(pin)
                            masters[macro]["outputs"].add(pin.split("[")[0])
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            if masters[macro]["area"] is None:
                                fail(f"{path}: macro {macro} has no size")
                            macro = None
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if found == 0:
            fail(f"{path} defines no macros")
    return masters


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.\#=])
""", re.S | re.X)

PORT_DIRECTIONS = {"input", "output", "inout"}
DECLARATIONS = PORT_DIRECTIONS | {"wire"}


class VerilogReader:
    """Flat gate-level netlist: one module of cell instances."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as netlist:
                self.text = netlist.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = VERILOG_TOKEN.match(self.text, position)
            if match is None:
                self.error(position, f"unreadable text {self.text[position:position + 20]!r}")
            if match.lastgroup != "space":
                kind = "name" if match.lastgroup == "escaped" else match.lastgroup
                word = match.group()[1:] if match.lastgroup == "escaped" else match.group()
                self.tokens.append((kind, word, position))
            position = match.end()
        self.index = 0

    def error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.error(token[2], "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.error(token[2], f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def net_bits(self):
        """Nets of one connection, most significant first, None for a constant bit."""
        kind, word, position = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.net_bits())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            if "'" not in word:
                self.error(position, f"unsized constant {word}")
            width = word.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind != "name":
            self.error(position, f"unreadable connection at '{word}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                self.error(position, f"part select of {word} is not read")
            self.take("]")
            word = f"{word}[{index}]"
        return [word]

    def declaration(self, keyword):
        """Bit names of the ports in one declaration."""
        bits = None
        if self.peek()[1] == "[":
            self.take()
            first = self.take()
            self.take(":")
            last = self.take()
            self.take("]")
            if not (first[1].isdigit() and last[1].isdigit()):
                self.error(first[2], f"unreadable range [{first[1]}:{last[1]}]")
            low, high = sorted((int(first[1]), int(last[1])))
            bits = range(low, high + 1)
        names = []
        while True:
            kind, word, position = self.take()
            if kind != "name":
                self.error(position, f"unreadable declaration at '{word}'")
            names.append(word)
            separator = self.take()[1]
            if separator == ";":
                break
            if separator != ",":
                self.error(position, f"unreadable declaration after '{word}'")
        if keyword not in PORT_DIRECTIONS:
            return []
        if bits is None:
            return names
        return [f"{name}[{bit}]" for name in names for bit in bits]

    def read(self):
        """Master of each instance, and the instance pins and ports on each net."""
        masters = {}
        connections = defaultdict(list)
        ports = []
        aliases = {}
        design = None
        ended = False
        while self.peek()[0] != "end":
            kind, word, position = self.take()
            if word == "module":
                if design is not None:
                    self.error(position, "a second module, only flat netlists are read")
                design = self.take()[1]
                self.skip_statement()
            elif word == "endmodule":
                ended = True
            elif word in DECLARATIONS:
                ports.extend(self.declaration(word))
            elif word == "assign":
                left = self.net_bits()
                self.take("=")
                right = self.net_bits()
                self.take(";")
                if len(left) != 1 or len(right) != 1 or left[0] is None:
                    self.error(position, "only single-bit assignments are read")
                if right[0] is not None:
                    aliases[left[0]] = right[0]
            elif kind == "name" and design is not None and not ended:
                master = word
                if self.peek()[1] == "#":
                    self.error(position, f"parameters on {master} are not read")
                instance = self.take()[1]
                if instance in masters:
                    self.error(position, f"instance {instance} appears twice")
                masters[instance] = master
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.net_bits()
                    self.take(")")
                    if len(bits) == 1:
                        if bits[0] is not None:
                            connections[bits[0]].append((instance, pin))
                    else:
                        for bit, net in enumerate(reversed(bits)):
                            if net is not None:
                                connections[net].append((instance, f"{pin}[{bit}]"))
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
            else:
                self.error(position, f"unreadable statement at '{word}'")
        if design is None:
            fail(f"{self.path} has no module")
        if not ended:
            fail(f"{self.path}: module {design} has no endmodule")

        # Assigned nets join the net that drives them
        def root(net):
            seen = set()
            while net in aliases:
                if net in seen:
                    fail(f"{self.path}: assignments form a loop through {net}")
                seen.add(net)
                net = aliases[net]
            return net

        nets = defaultdict(list)
        for net, pins in connections.items():
            nets[root(net)].extend(pins)
        for port in ports:
            nets[root(port)].append(("PIN", port))
        return design, masters, nets


# ============================================================================
# DEF
# ============================================================================

def def_name(word):
    return re.sub(r"\\(.)", r"\1", word)


def read_def(path):
    """Design name, master of each component and the pins on each net."""
    design = None
    masters = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    net = None
    routing = False
    try:
        def_file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue

            # Section boundaries
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unreadable section header {line.strip()}")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or net is not None:
                    fail(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Components, one statement each up to its semicolon
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    fail(f"{path}:{number}: unreadable component {' '.join(statement)}")
                name = def_name(statement[1])
                if name in masters:
                    fail(f"{path}:{number}: component {name} appears twice")
                masters[name] = statement[2]
                statement = []
                continue

            # Nets, whose connections come before the first option
            position = 0
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    fail(f"{path}:{number}: unreadable net {line.strip()}")
                net = def_name(words[1])
                nets.setdefault(net, [])
                routing = False
                position = 2
            if not routing:
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        end = position + 3
                        if end >= len(words) or words[end] != ")" or words[position + 1] == "*":
                            fail(f"{path}:{number}: unreadable connection on net {net}")
                        nets[net].append((def_name(words[position + 1]), def_name(words[position + 2])))
                        position = end + 1
                    elif word in ("+", ";"):
                        routing = True
                        break
                    else:
                        fail(f"{path}:{number}: unreadable connection on net {net} at '{word}'")
            if words[-1] == ";":
                net = None

    if section is not None:
        fail(f"{path}: {section} has no END")
    if design is None:
        fail(f"{path} has no DESIGN statement")
    if "COMPONENTS" not in declared:
        fail(f"{path} has no COMPONENTS section")
    if "NETS" not in declared:
        fail(f"{path} has no NETS section")
    if declared["COMPONENTS"] != len(masters):
        fail(f"{path} declares {declared['COMPONENTS']} components and lists {len(masters)}")
    if declared["NETS"] != len(nets):
        fail(f"{path} declares {declared['NETS']} nets and lists {len(nets)}")
    return design, masters, nets


# ============================================================================
# Classification
# ============================================================================

class Connectivity:
    """Drivers, loads and outputs of a design's nets."""

    def __init__(self, masters, nets, library):
        self.masters = masters
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = {}
        self.ports = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports[pin].append(net)
                elif pin in library[masters[instance]]["outputs"]:
                    self.outputs[instance].append(net)
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def port_nets(self, ports):
        found = []
        for port in ports:
            if port not in self.ports:
                fail(f"no net carries the port {port}")
            found.extend(self.ports[port])
        return found

    def trace(self, start_nets, passes):
        """Cells reached from the start nets through cells that passes() accepts."""
        reached = set()
        visited = set()
        pending = list(start_nets)
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.loads[net]:
                if instance not in reached and passes(self.masters[instance], pin):
                    reached.add(instance)
                    pending.extend(self.outputs[instance])
        return reached

    def on_qn(self, instance):
        """True if an input of the instance is driven by a flip-flop's QN pin."""
        for net in self.inputs[instance]:
            driver = self.drivers.get(net)
            if driver is not None and driver[1] == "QN" and FLIP_FLOP.match(self.masters[driver[0]]):
                return True
        return False


def clock_passes(master, pin):
    if CLOCK_GATE.match(master):
        return pin == "CLK"
    return BUFFER.match(master) is not None


def scan_passes(master, pin):
    return BUFFER.match(master) is not None


def classify(masters, nets, library, synthesized):
    """Kind of every instance. synthesized holds the netlist's instance names."""
    unknown = sorted({master for master in masters.values() if master not in library})
    if unknown:
        fail("masters missing from the LEF files: " + " ".join(unknown[:10]))
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in masters:
                fail(f"net {net} connects to {instance}, which is not a component")

    connectivity = Connectivity(masters, nets, library)
    clock_cells = connectivity.trace(connectivity.port_nets(CLOCK_PORTS), clock_passes)
    scan_cells = connectivity.trace(connectivity.port_nets([SCAN_ENABLE_PORT]), scan_passes)

    kinds = {}
    unclassified = []
    for instance, master in masters.items():
        lef_class = library[master]["class"]
        added = instance not in synthesized
        kind = None
        if added and SPARE.match(instance):
            kind = "spare"
        elif lef_class.startswith("BLOCK"):
            kind = "macro"
        elif lef_class == "CORE WELLTAP":
            kind = "tap"
        elif lef_class == "CORE SPACER":
            kind = "spacer"
        elif lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
            kind = "tie"
        elif FLIP_FLOP.match(master):
            kind = "flip-flop"
        elif CLOCK_GATE.match(master):
            kind = "clock-gate"
        elif LATCH.match(master):
            if added:
                kind = "lockup"
        elif instance in clock_cells:
            kind = "clock-tree"
        elif INVERTER.match(master) and connectivity.on_qn(instance):
            kind = "qn-inverter"
        elif instance in scan_cells:
            kind = "scan-enable"
        elif not added:
            kind = "logic"
        elif DELAY.match(master):
            kind = "hold"
        else:
            for name_kind, pattern in ADDED_NAMES:
                if pattern.match(instance):
                    kind = name_kind
                    break
        if kind is None:
            unclassified.append(f"{instance} ({master})")
        kinds[instance] = kind
    if unclassified:
        fail(f"{len(unclassified)} cells neither in the netlist nor named as layout names its cells: "
             + " ".join(unclassified[:10]))
    return kinds


def tally(kinds, masters, library):
    counts = Counter()
    areas = Counter()
    for instance, kind in kinds.items():
        counts[kind] += 1
        areas[kind] += library[masters[instance]]["area"]
    return counts, areas


# ============================================================================
# Report
# ============================================================================

def rst_table(header, rows):
    """Simple reStructuredText table with a header of one or more lines."""
    columns = len(header[0])
    widths = [max(len(line[column]) for line in header + rows) for column in range(columns)]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()

    lines = [rule] + [format_line(line) for line in header] + [rule]
    lines += [format_line(line) for line in rows] + [rule]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells and area by kind in the netlist and the DEF.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (Verilog)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    args = parser.parse_args()

    library = read_lef(args.lef)
    netlist_design, netlist_masters, netlist_nets = VerilogReader(args.netlist).read()
    if not netlist_masters:
        fail(f"{args.netlist} has no cell instances")
    def_design, def_masters, def_nets = read_def(args.def_path)
    if not def_masters:
        fail(f"{args.def_path} has no components")
    if netlist_design != def_design:
        fail(f"the netlist holds {netlist_design} and the DEF {def_design}")

    synthesized = set(netlist_masters)
    netlist_kinds = classify(netlist_masters, netlist_nets, library, synthesized)
    netlist_counts, _ = tally(netlist_kinds, netlist_masters, library)
    def_kinds = classify(def_masters, def_nets, library, synthesized)
    def_counts, def_areas = tally(def_kinds, def_masters, library)

    def counted(counts):
        return sum(value for kind, value in counts.items() if kind not in UNCOUNTED)

    rows = []
    for kind, label in KINDS:
        rows.append([label, f"{netlist_counts[kind]:,}", f"{def_counts[kind]:,}", f"{def_areas[kind]:,.1f}"])
    rows.append(["Total", f"{counted(netlist_counts):,}", f"{counted(def_counts):,}",
                 f"{sum(area for kind, area in def_areas.items() if kind not in UNCOUNTED):,.1f}"])
    rows.append(["Tap cells, not counted", f"{netlist_counts['tap']:,}", f"{def_counts['tap']:,}",
                 f"{def_areas['tap']:,.1f}"])
    header = [["Kind", "Synthesized", "Final", "Final area"],
              ["", "", "DEF", "(um2)"]]

    removed = sum(1 for instance, kind in netlist_kinds.items()
                  if kind not in UNCOUNTED and instance not in def_masters)
    added = sum(1 for instance, kind in def_kinds.items()
                if kind not in UNCOUNTED and instance not in synthesized)

    comment = (f"Generated by scripts/count_cells.py from {os.path.basename(args.netlist)} and "
               f"{os.path.basename(args.def_path)}. The table of section 8.5 (Size as Built) "
               "of the Sueca-TSU Specification is renewed from this output.")
    summary = (f"By instance name, layout adds {added:,} cells and removes {removed:,} of the "
               f"synthesized ones. The DEF also holds {def_counts['macro']} macros and "
               f"{def_counts['spacer']:,} fill and decap cells ({def_areas['spacer']:,.1f} um2).")
    print(textwrap.fill(comment, width=78, initial_indent=".. ", subsequent_indent="   "))
    print()
    print(rst_table(header, rows))
    print()
    print(textwrap.fill(summary, width=78))


if __name__ == "__main__":
    main()
