# ----------------------------------------------------------------------------
# netlist.py : gate netlists, cell functions and register cuts
# ----------------------------------------------------------------------------

import fnmatch
import gzip
import hashlib
import os
import random
import re
import subprocess

# ============================================================================
# Liberty
# ============================================================================

CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
BUS_WIDTH = re.compile(r'\bbus_type\s*:\s*"?(\w+)')
TYPE_WIDTH = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', re.S)


class Cell:
    """Pins, directions and output functions of one library cell."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.widths = {}
        self.area = 0.0

    def verilog(self):
        """The cell as a Verilog module of assigns, for combinational kinds."""
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        for pin in self.outputs:
            lines.append(f"  assign {pin} = {liberty_expression(self.functions[pin])};")
        lines.append("endmodule")
        return "\n".join(lines)


def liberty_cover(text, inputs):
    """Liberty function of products as a BLIF cover over the given inputs."""
    text = text.strip()
    if text in ("0", "1"):
        return [] if text == "0" else [""]
    rows = []
    for term in text.split("+"):
        term = term.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        row = ["-"] * len(inputs)
        for literal in term.split("*"):
            literal = literal.strip()
            match = re.fullmatch(r"(!?)(\w+)", literal)
            if not match or match.group(2) not in inputs:
                raise ValueError(f"function {text} is not a sum of products")
            value = "0" if match.group(1) else "1"
            index = inputs.index(match.group(2))
            if row[index] not in ("-", value):
                row = None
                break
            row[index] = value
        if row is not None:
            rows.append("".join(row))
    return rows


def liberty_expression(text):
    """Liberty function syntax as a Verilog expression."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w+)\s*'", r"~\1", text)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    """Cells by name. The first file that defines a cell wins."""
    cells = {}
    for path in paths:
        text = read_text(path)
        widths = {name: int(width) for name, width in TYPE_WIDTH.findall(text)}
        starts = [(match.start(), match.end(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, body, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if name in cells:
                continue
            cells[name] = parse_cell(name, text[body:end], widths)
    return cells


def parse_cell(name, chunk, widths):
    if "clock_gating_integrated_cell" in chunk:
        kind = "gate"
    elif re.search(r"\bff\s*\(", chunk):
        kind = "flop"
    elif re.search(r"\blatch\s*\(", chunk) or "statetable" in chunk:
        kind = "latch"
    else:
        kind = "logic"
    cell = Cell(name, kind)
    area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", chunk)
    if area:
        cell.area = float(area.group(1))

    pins = list(PIN_START.finditer(chunk))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(chunk)
        span = chunk[match.end():end]
        direction = DIRECTION.search(span)
        if not direction:
            continue
        pin = match.group(2)
        if match.group(1) == "bus":
            bus_type = BUS_WIDTH.search(span)
            cell.widths[pin] = widths.get(bus_type.group(1), 1) if bus_type else 1
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction.group(1) == "output":
            cell.outputs.append(pin)
            function = FUNCTION.search(span)
            if function:
                cell.functions[pin] = function.group(1)

    if cell.kind == "logic":
        if cell.outputs and all(pin in cell.functions for pin in cell.outputs):
            if all(cell.functions[pin].strip() in ("0", "1") for pin in cell.outputs):
                cell.kind = "tie"
        else:
            cell.kind = "macro"
    return cell


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif constant:
            yield "'" + constant
        elif number:
            yield number
        elif mark:
            yield mark


class Netlist:
    """A flat module: ports, and instances with their pins' nets."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.renamed = {}
        self.parse(read_text(path))
        self.index()

    # ------------------------------------------------------------------------
    # Parser
    # ------------------------------------------------------------------------

    def parse(self, text):
        stream = tokens(text)
        self.look = None

        def take():
            if self.look is not None:
                word, self.look = self.look, None
                return word
            return next(stream)

        def peek():
            if self.look is None:
                self.look = next(stream, None)
            return self.look

        def expression():
            word = take()
            if word == "{":
                bits = []
                while True:
                    bits += expression()
                    separator = take()
                    if separator == "}":
                        return bits
            if word == ")":
                self.look = ")"
                return []
            if word.startswith("'"):
                return ["1'b1" if word.rstrip("_")[-1] == "1" else "1'b0"]
            if peek() == "[":
                take()
                high = int(take())
                low = high
                if peek() == ":":
                    take()
                    low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            return [word]

        while take() != "module":
            pass
        self.name = take()
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                names, width = [], None
                while True:
                    item = take()
                    if item == ";":
                        break
                    if item == "[":
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    elif item != ",":
                        names.append(item)
                if word == "wire":
                    continue
                for name in names:
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
            elif word == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master, name = word, take()
                take()
                pins = {}
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item != ".":
                        continue
                    pin = take()
                    take()
                    bits = expression()
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                take()
                self.instances[name] = (master, pins)

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)
            else:
                self.loads.setdefault(self.net(port), []).append(("port", port, None))
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"FAIL {self.path}: no library cell {master} for {name}")
            for pin, net in pins.items():
                net = self.net(net)
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.drivers[net] = ("instance", name, pin)
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append(("instance", name, pin))

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.net(net) if net else None

    def register_name(self, name):
        """A register's RTL name, or the one that a spare flop took over."""
        return self.renamed.get(name) or register_key(name)

    def registers(self):
        return [name for name in self.instances if self.kind(name) in ("flop", "latch")]

    def clock_source(self, name, pin="CLK"):
        """Port or clock gate at the root of a pin's clock, through buffers."""
        net = self.pin_net(name, pin)
        inverted = False
        for _ in range(200):
            if net is None or net.startswith("1'b"):
                return "none"
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven"
            what, source, out_pin = driver
            if what == "port":
                return ("~" if inverted else "") + source
            cell = self.cells[self.instances[source][0]]
            if cell.kind == "gate":
                return ("~" if inverted else "") + "gate:" + source
            if cell.kind != "logic" or len(cell.inputs) != 1:
                return "logic:" + source
            function = cell.functions[out_pin].replace(" ", "")
            inverted ^= function.startswith("!")
            net = self.pin_net(source, cell.inputs[0])
        return "deep"


# ============================================================================
# Register cuts
# ============================================================================

REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def register_key(name):
    """A register's RTL name, without the suffix that synthesis appends."""
    return REGISTER_SUFFIX.sub("", name)


def source_name(netlist, net):
    """Name of a cut point that drives a net, shared by both netlists."""
    if net.startswith("1'b"):
        return None
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven:" + net
    what, name, pin = driver
    if what == "port":
        return "port:" + name
    kind = netlist.kind(name)
    if kind in ("flop", "latch"):
        return f"register:{netlist.register_name(name)}:{pin}"
    if kind == "gate":
        return f"gate:{name}:{pin}"
    if kind == "macro":
        return f"macro:{name}:{pin}"
    return None


def data_pins(netlist, name):
    """Compare points of an instance: a register's D, a gate's enables, a macro's inputs."""
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    if cell.kind in ("flop", "latch"):
        return [(f"register:{netlist.register_name(name)}:D", "D")]
    if cell.kind == "gate":
        return [(f"gate:{name}:{pin}", pin) for pin in cell.inputs if pin != "CLK"]
    if cell.kind == "macro":
        return [(f"macro:{name}:{pin}", pin) for pin in pins if pin.split("[")[0] in cell.inputs
                and pin.split("[")[0] not in ("clk",)]
    return []


def cone(netlist, nets, stops=None):
    """Logic instances in the fan-in of nets, up to cut points, and the cut points met.

    Nets in stops are cut points too, named by the value given there.
    """
    stops = stops or {}
    seen_nets = set()
    logic = []
    cuts = {}
    stack = [netlist.net(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net.startswith("1'b"):
            continue
        source = stops.get(net) or source_name(netlist, net)
        if source:
            cuts[net] = source
            continue
        what, name, pin = netlist.drivers[net]
        logic.append(name)
        cell = netlist.cells[netlist.instances[name][0]]
        for input_pin in cell.inputs:
            input_net = netlist.pin_net(name, input_pin)
            if input_net is None:
                raise SystemExit(f"FAIL {netlist.path}: {name} pin {input_pin} is unconnected")
            stack.append(input_net)
    return logic, cuts


class CutModule:
    """A combinational copy of cones, with cut points as ports by shared names."""

    def __init__(self, netlist, prefix, port_names, stops=None):
        self.netlist = netlist
        self.prefix = prefix
        self.port_names = port_names
        self.stops = stops or {}
        self.instances = []
        self.inputs = {}
        self.outputs = {}
        self.seen = set()
        self.wires = {}

    def port(self, name, direction):
        if name not in self.port_names:
            self.port_names[name] = f"{direction[0]}_{len(self.port_names)}"
        return self.port_names[name]

    def wire(self, net):
        if net.startswith("1'b"):
            return net
        if net not in self.wires:
            self.wires[net] = f"{self.prefix}_{len(self.wires)}"
        return self.wires[net]

    def add_output(self, name, net):
        """A cone's output. A cut point named with a leading ~ is read inverted."""
        logic, cuts = cone(self.netlist, [net], self.stops)
        for cut_net, source in cuts.items():
            inverted = source.startswith("~")
            port = self.port(source.lstrip("~"), "input")
            self.inputs.setdefault(port, set()).add((self.wire(cut_net), inverted))
        for instance in logic:
            if instance not in self.seen:
                self.seen.add(instance)
                self.instances.append(instance)
        self.outputs[self.port(name, "output")] = self.wire(self.netlist.net(net))
        return cuts

    def verilog(self, module, inputs, outputs):
        """The module with the given port lists. Inputs that it does not read stay open."""
        lines = [f"module {module} ({', '.join(inputs + outputs)});"]
        lines += [f"  input {port};" for port in inputs]
        lines += [f"  output {port};" for port in outputs]
        wires = set()
        body = []
        for port in inputs:
            for wire, inverted in sorted(self.inputs.get(port, ())):
                body.append(f"  assign {wire} = {'~' if inverted else ''}{port};")
                wires.add(wire)
        for port in outputs:
            body.append(f"  assign {port} = {self.outputs[port]};")
        for index, name in enumerate(self.instances):
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            connections = []
            for pin in cell.inputs + cell.outputs:
                net = self.netlist.pin_net(name, pin)
                if net is None:
                    continue
                wire = self.wire(net)
                if not wire.startswith("1'b"):
                    wires.add(wire)
                connections.append(f".{pin}({wire})")
            body.append(f"  {master} {self.prefix}_cell_{index} ({', '.join(connections)});")
        lines += [f"  wire {wire};" for wire in sorted(wires)]
        lines += body
        lines.append("endmodule")
        return "\n".join(lines)

    def masters(self):
        return {self.netlist.instances[name][0] for name in self.instances}

    def blif(self, inputs):
        """The cones as BLIF gates, cut inputs buffered from shared input names."""
        lines = []
        for port in inputs:
            for wire, inverted in sorted(self.inputs.get(port, ())):
                lines += [f".names {port} {wire}", "0 1" if inverted else "1 1"]
        for name in self.instances:
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            nets = [self.blif_net(self.netlist.pin_net(name, pin)) for pin in cell.inputs]
            for pin in cell.outputs:
                net = self.netlist.pin_net(name, pin)
                if net is None:
                    continue
                lines.append(f".names {' '.join(nets)} {self.wire(net)}")
                lines += [f"{row} 1" if row else "1" for row in liberty_cover(cell.functions[pin], cell.inputs)]
        return lines

    def blif_net(self, net):
        if net is None:
            raise SystemExit(f"FAIL {self.netlist.path}: unconnected input in a cone")
        if net == "1'b0":
            return "constant_0"
        if net == "1'b1":
            return "constant_1"
        return self.wire(net)


def write_miter(path, gold, gate, inputs, outputs, inverted=()):
    """One BLIF model whose outputs are the difference of each output pair.

    Pairs in inverted are compared with one side complemented.
    """
    lines = [".model miter", ".inputs " + " ".join(inputs),
             ".outputs " + " ".join(f"difference_{port}" for port in outputs),
             ".names constant_0", ".names constant_1", "1"]
    lines += gold.blif(inputs) + gate.blif(inputs)
    constants = {"1'b0": "constant_0", "1'b1": "constant_1"}
    for port in outputs:
        old = constants.get(gold.outputs[port], gold.outputs[port])
        new = constants.get(gate.outputs[port], gate.outputs[port])
        rows = ["11 1", "00 1"] if port in inverted else ["10 1", "01 1"]
        lines += [f".names {old} {new} difference_{port}"] + rows
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# AIGER
# ============================================================================

def read_aiger(path):
    """Inputs, outputs and AND gates of a binary AIGER file."""
    with open(path, "rb") as handle:
        data = handle.read()
    header_end = data.index(b"\n")
    fields = data[:header_end].split()
    if fields[0] != b"aig":
        raise SystemExit(f"FAIL {path}: not a binary AIGER file")
    maximum, inputs, latches, outputs, ands = (int(value) for value in fields[1:6])
    if latches:
        raise SystemExit(f"FAIL {path}: {latches} latches in a combinational miter")
    position = header_end + 1
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1
    gates = []
    for index in range(ands):
        left = 2 * (inputs + 1 + index)
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        right0 = left - deltas[0]
        right1 = right0 - deltas[1]
        gates.append((left, right0, right1))
    return inputs, output_literals, gates


def simulate_aiger(inputs, gates, literals, patterns, seed):
    """Values of literals over random input patterns, as integers of bits."""
    generator = random.Random(seed)
    mask = (1 << patterns) - 1
    values = {0: 0}
    for index in range(inputs):
        values[2 * (index + 1)] = generator.getrandbits(patterns)

    def value(literal):
        base = values[literal & ~1]
        return base ^ mask if literal & 1 else base

    for left, right0, right1 in gates:
        values[left] = value(right0) & value(right1)
    return [value(literal) for literal in literals]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ============================================================================
# Simulation
# ============================================================================

def source_value(name, patterns, seed):
    """Random bits of a cut point, the same for every netlist."""
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    return random.Random(int.from_bytes(digest[:8], "big")).getrandbits(patterns)


def simulate(netlist, nets, patterns, seed):
    """Values of nets over random cut-point patterns, as integers of bits."""
    mask = (1 << patterns) - 1
    values = {"1'b0": 0, "1'b1": mask}
    covers = {}
    for start in nets:
        stack = [netlist.net(start)]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = source_name(netlist, net)
            if source:
                values[net] = source_value(source, patterns, seed)
                stack.pop()
                continue
            what, name, pin = netlist.drivers[net]
            master = netlist.instances[name][0]
            cell = netlist.cells[master]
            inputs = [netlist.pin_net(name, input_pin) for input_pin in cell.inputs]
            waiting = [input_net for input_net in inputs if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            key = (master, pin)
            if key not in covers:
                covers[key] = liberty_cover(cell.functions[pin], cell.inputs)
            result = 0
            for row in covers[key]:
                term = mask
                for value, input_net in zip(row, inputs):
                    if value == "1":
                        term &= values[input_net]
                    elif value == "0":
                        term &= ~values[input_net] & mask
                result |= term
            values[net] = result
    return values


# ============================================================================
# Proof
# ============================================================================

def compare(work, gold, gate, inputs, outputs, inverted=(), name="miter", abc="yosys-abc"):
    """Output ports proven equal, shown to differ, and left undecided.

    SAT sweeping merges every difference output that it proves constant 0.
    An output left over differs only if a random input pattern shows it.
    """
    write_miter(os.path.join(work, f"{name}.blif"), gold, gate, inputs, outputs, inverted)
    commands = f"read_blif {name}.blif; strash; &get; &fraig -x; &put; write_aiger {name}_swept.aig"
    log_path = os.path.join(work, f"{name}.log")
    swept = os.path.join(work, f"{name}_swept.aig")
    if os.path.exists(swept):
        os.remove(swept)
    with open(log_path, "w") as log:
        status = subprocess.run([abc, "-c", commands], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(swept):
        raise SystemExit(f"FAIL sweep: exit {status}, see {log_path}")
    input_count, literals, gates = read_aiger(swept)
    if len(literals) != len(outputs) or input_count != len(inputs):
        raise SystemExit(f"FAIL sweep: {input_count} inputs and {len(literals)} outputs, "
                         f"expected {len(inputs)} and {len(outputs)}")
    open_outputs = [index for index, literal in enumerate(literals) if literal != 0]
    witnesses = simulate_aiger(input_count, gates, [literals[index] for index in open_outputs], 4096, 1)
    equal = [port for index, port in enumerate(outputs) if literals[index] == 0]
    differ = [outputs[index] for index, witness in zip(open_outputs, witnesses) if witness]
    undecided = [outputs[index] for index, witness in zip(open_outputs, witnesses) if not witness]
    return equal, differ, undecided


def supports(netlist, nets, allowed):
    """Cut points that each net depends on, or None where one is not in allowed."""
    result = {}
    for start in nets:
        stack = [netlist.net(start)]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            if net.startswith("1'b"):
                result[net] = frozenset()
                stack.pop()
                continue
            source = source_name(netlist, net)
            if source:
                result[net] = frozenset([source]) if source in allowed else None
                stack.pop()
                continue
            what, name, pin = netlist.drivers[net]
            cell = netlist.cells[netlist.instances[name][0]]
            inputs = [netlist.pin_net(name, input_pin) for input_pin in cell.inputs]
            waiting = [input_net for input_net in inputs if input_net not in result]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            support = frozenset()
            for input_net in inputs:
                if result[input_net] is None:
                    support = None
                    break
                support |= result[input_net]
            result[net] = support
    return result
