#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_kit.py : constrained ASAP7 kit for the late ECO
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.is_symlink():
        path.unlink()
    opener = gzip.open if path.name.endswith(".gz") else open
    options = {"compresslevel": 6} if path.name.endswith(".gz") else {}
    with opener(path, "wt", **options) as handle:
        handle.write(text)


def link(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source.resolve())


# ============================================================================
# Liberty
# ============================================================================

BRACE = re.compile(r'/\*.*?\*/|"[^"]*"|[{}]', re.S)
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)


def block_end(text, open_brace):
    depth = 0
    for match in BRACE.finditer(text, open_brace):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise KitError("unbalanced braces")


def liberty_cells(text):
    # One pass over the braces, skipping comments and strings, gives the end
    # of every cell group
    opens = {match.end() - 1: match.group(1) for match in CELL_START.finditer(text)}
    cells = {}
    stack = []
    for match in BRACE.finditer(text):
        token = match.group(0)
        if token == "{":
            stack.append(match.start())
        elif token == "}":
            if not stack:
                raise KitError("unbalanced braces")
            start = stack.pop()
            if start in opens:
                cells[opens[start]] = (text.rindex("\n", 0, start) + 1, match.end())
    if stack or len(cells) != len(opens):
        raise KitError("unbalanced braces")
    return cells


def cell_pins(body):
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body, re.M):
        end = block_end(body, match.end() - 1)
        pin_text = body[match.end():end]
        # Only the pin's own attributes, ahead of its timing and power groups
        head = re.split(r"^\s*(?:timing|internal_power)\s*\(", pin_text, maxsplit=1, flags=re.M)[0]
        attributes = {}
        for key in ("direction", "function", "capacitance", "max_capacitance"):
            found = re.search(r"^\s*%s\s*:\s*\"?([^\";]+)\"?\s*;" % key, head, re.M)
            if found:
                attributes[key] = found.group(1).strip()
        pins[match.group(1)] = attributes
    return pins


def cell_area(name, body):
    found = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
    if not found:
        raise KitError("%s: no area" % name)
    return float(found.group(1))


# ----------------------------------------------------------------------------
# Functions and truth tables
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!*&+|()]|\S)")


# The kit's functions use only !, * and + with parentheses, whose precedence
# Python's not, and and or share. Any other operator stops the script.
def truth_table(function, inputs):
    tokens = TOKEN.findall(function)
    python = []
    for token in tokens:
        if token in inputs:
            python.append("v[%r]" % token)
        elif token == "!":
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token in ("(", ")"):
            python.append(token)
        else:
            raise KitError("unparsed token %r in function %r" % (token, function))
    expression = compile("".join(python).strip(), "<liberty>", "eval")
    table = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        table.append(bool(eval(expression, {}, {"v": dict(zip(inputs, values))})))
    return tuple(table)


def table_of(inputs, rule):
    return tuple(bool(rule(dict(zip(inputs, values))))
                 for values in itertools.product((False, True), repeat=len(inputs)))


def pin_groups(inputs):
    groups = {}
    for pin in inputs:
        groups.setdefault(re.match(r"[A-Za-z]+", pin).group(0), []).append(pin)
    return [groups[letter] for letter in sorted(groups)]


def aoi_table(inputs, groups, family):
    if family == "AOI":
        return table_of(inputs, lambda v: not any(all(v[p] for p in g) for g in groups))
    return table_of(inputs, lambda v: not all(any(v[p] for p in g) for g in groups))


def majority(v, a, b, c):
    return (v[a] and v[b]) or (v[a] and v[c]) or (v[b] and v[c])


# ============================================================================
# Banned cells
# ============================================================================

def classify(name, pins, reasons):
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = {p: a["function"] for p, a in pins.items()
               if a.get("direction") == "output" and "function" in a}

    # Full adders and majority gates: an output that is a three-input majority
    if len(inputs) == 3:
        majority_tables = {table_of(inputs, lambda v: majority(v, *inputs)),
                           table_of(inputs, lambda v: not majority(v, *inputs))}
        for pin, function in outputs.items():
            if truth_table(function, inputs) in majority_tables:
                kind = "full adder" if len(outputs) == 2 else "majority"
                reasons[name] = "%s (%s = %s)" % (kind, pin, function)
                return

    # AOI and OAI cells, with groups read from the pin letters
    family = re.match(r"(AOI|OAI)(\d+)x", name)
    if family:
        groups = pin_groups(inputs)
        sizes = "".join(str(len(g)) for g in groups)
        if sizes != family.group(2):
            raise KitError("%s: pin groups %s do not match the name" % (name, sizes))
        (pin, function), = outputs.items()
        if truth_table(function, inputs) != aoi_table(inputs, groups, family.group(1)):
            raise KitError("%s: function %s is not an %s" % (name, function, family.group(1)))
        if max(len(g) for g in groups) >= 3:
            reasons[name] = "%s with a three-input group (%s)" % (family.group(1), sizes)


def smallest(cells, prefix, expected):
    candidates = []
    for name, (area, pins) in cells.items():
        if not re.match(prefix + r"x", name):
            continue
        inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
        outputs = [a for a in pins.values() if a.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        if truth_table(outputs[0]["function"], inputs) != table_of(inputs, lambda v: expected(v[inputs[0]])):
            continue
        drive = float(outputs[0].get("max_capacitance", "inf"))
        load = float(pins[inputs[0]].get("capacitance", "inf"))
        candidates.append((area, drive, load, name))
    if not candidates:
        raise KitError("no %s cell in the SLVT library" % prefix)
    candidates.sort()
    return candidates


# ============================================================================
# Steps
# ============================================================================

def ban_cells(platform, kit, report):
    library_dir = platform / "lib" / "NLDM"
    libraries = sorted(library_dir.glob("asap7sc7p5t_*_nldm_*.lib*"))
    if not libraries:
        raise KitError("no standard-cell Liberty in %s" % library_dir)

    # Cells and their reasons, from every standard-cell library
    texts = {}
    cells = {}
    reasons = {}
    classified = set()
    slvt_invbuf = {}
    for path in libraries:
        text = read_text(path)
        texts[path] = text
        cells[path] = liberty_cells(text)
        for name, (start, end) in cells[path].items():
            slvt = "_INVBUF_SLVT_" in path.name
            if name in classified and not slvt:
                continue
            body = text[start:end]
            pins = cell_pins(body)
            classify(name, pins, reasons)
            classified.add(name)
            if slvt:
                slvt_invbuf.setdefault(path.name, {})[name] = (cell_area(name, body), pins)

    # Smallest SLVT inverter and buffer: least area, then least drive, then
    # least input load. The HB delay cells are not counted as buffers.
    chosen = set()
    for library, library_cells in sorted(slvt_invbuf.items()):
        inverters = smallest(library_cells, "INV", lambda a: not a)
        buffers = smallest(library_cells, "BUF", lambda a: a)
        chosen.add((inverters[0][3], buffers[0][3]))
        report.append("%s: smallest inverter %s (area %.5f, max_capacitance %g), "
                      "buffer %s (area %.5f, max_capacitance %g)"
                      % (library, inverters[0][3], inverters[0][0], inverters[0][1],
                         buffers[0][3], buffers[0][0], buffers[0][1]))
    if len(chosen) != 1:
        raise KitError("the corners disagree on the smallest SLVT cells: %s" % chosen)
    inverter, buffer = chosen.pop()
    reasons[inverter] = "smallest SLVT inverter"
    reasons[buffer] = "smallest SLVT buffer"

    # Every family that the update names must be found
    for family in ("FAx", "MAJx", "MAJIx", "AOI33x", "OAI33x", "AOI333x", "OAI333x"):
        if not any(name.startswith(family) for name in reasons):
            raise KitError("no banned %s cell found" % family)
    named = {n for path in libraries for n in cells[path]
             if re.match(r"(FA|MAJ)", n)}
    if named - set(reasons):
        raise KitError("FA or MAJ cells not recognised by function: %s" % sorted(named - set(reasons)))

    # Liberty copies without the banned cells
    removed = {name: set() for name in reasons}
    for path in libraries:
        text = texts[path]
        spans = sorted(span for name, span in cells[path].items() if name in reasons)
        target = kit / "lib" / "NLDM" / path.name
        if not spans:
            link(path, target)
            continue
        pieces = []
        last = 0
        for start, end in spans:
            pieces.append(text[last:start])
            last = end
        pieces.append(text[last:])
        write_text(target, "".join(pieces))
        corner = re.search(r"_(SS|TT|FF)_", path.name).group(1)
        for name in cells[path]:
            if name in reasons:
                removed[name].add(corner)
        report.append("%s: %d cells removed" % (path.name, len(spans)))
    for name, corners in removed.items():
        if corners != {"SS", "TT", "FF"}:
            raise KitError("%s removed at %s, expected SS, TT and FF" % (name, sorted(corners)))
    for path in sorted(library_dir.iterdir()):
        if path not in texts:
            link(path, kit / "lib" / "NLDM" / path.name)
    return reasons


def ban_lef_macros(platform, kit, banned, report):
    found = set()
    for path in sorted((platform / "lef").iterdir()):
        target = kit / "lef" / path.name
        text = path.read_text()
        names = [n for n in re.findall(r"^MACRO\s+(\S+)", text, re.M) if n in banned]
        if not names:
            link(path, target)
            continue
        for name in names:
            pattern = re.compile(r"^MACRO\s+%s\s*$.*?^END\s+%s\s*$\n?" % (name, name), re.M | re.S)
            text, count = pattern.subn("", text)
            if count != 1:
                raise KitError("%s: MACRO %s not removed once" % (path.name, name))
            found.add(name)
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.is_symlink():
            target.unlink()
        target.write_text(text)
        report.append("%s: %d macros removed" % (path.name, len(names)))
    missing = set(banned) - found
    if missing:
        raise KitError("banned cells missing from the LEFs: %s" % sorted(missing))


def scale_tech_lef(platform, kit, layers, scale, report):
    path = platform / "lef" / "asap7_tech_1x_201209.lef"
    text = path.read_text()
    changed = 0

    def scale_layer(match):
        nonlocal changed
        if match.group(1) not in layers:
            return match.group(0)

        def scale_value(value):
            nonlocal changed
            changed += 1
            new = float(value.group(2)) * scale
            report.append("tech LEF %s %s: %s -> %.6g" % (match.group(1), value.group(1).strip(),
                                                          value.group(2), new))
            return "%s%.6g" % (value.group(1), new)

        return re.sub(r"(\b(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([0-9.eE+-]+)",
                      scale_value, match.group(0))

    text = re.sub(r"^LAYER\s+(\S+)\s*$.*?^END\s+\1\s*$", scale_layer, text, flags=re.M | re.S)
    target = kit / "lef" / path.name
    if changed:
        target.unlink()
        target.write_text(text)
    else:
        report.append("tech LEF: no CAPACITANCE or EDGECAPACITANCE on M1 to M7, left as it is")


def scale_layer_rc(platform, kit, layers, scale, report):
    path = platform / "setRC.tcl"
    lines = []
    seen = set()
    for line in path.read_text().splitlines():
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s+(-signal|-clock)", line)
        key = layer.group(1) if layer else (wire.group(1) if wire else None)
        if key in layers or key in ("-signal", "-clock"):
            value = re.search(r"(-capacitance\s+)([0-9.eE+-]+)", line)
            if not value:
                raise KitError("setRC.tcl: no capacitance for %s" % key)
            new = float(value.group(2)) * scale
            line = line[:value.start(2)] + "%.6E" % new + line[value.end(2):]
            report.append("setRC.tcl %s: %s -> %.6E" % (key, value.group(2), new))
            seen.add(key)
        lines.append(line)
    missing = (set(layers) | {"-signal", "-clock"}) - seen
    if missing:
        raise KitError("setRC.tcl: not found: %s" % sorted(missing))
    (kit / "setRC.tcl").write_text("\n".join(lines) + "\n")


def scale_extraction_rules(platform, kit, layers, scale, report):
    # DIST rows are: spacing, coupling, fringe, resistance. The RESOVER tables
    # hold resistance alone.
    path = platform / "rcx_patterns.rules"
    numbers = set(int(layer[1:]) for layer in layers)
    rows = {n: 0 for n in numbers}
    section = None
    metal = None
    lines = []
    for line in path.read_text().splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b", line)
        if header:
            metal = int(header.group(1))
            section = header.group(2)
        fields = line.split()
        if (metal in numbers and section != "RESOVER" and len(fields) == 4
                and re.match(r"^[0-9.eE+-]+$", fields[0])):
            values = [float(f) for f in fields]
            fields = [fields[0], "%g" % (values[1] * scale), "%g" % (values[2] * scale), fields[3]]
            line = " ".join(fields)
            rows[metal] += 1
        lines.append(line)
    for number, count in sorted(rows.items()):
        if count == 0:
            raise KitError("rcx_patterns.rules: no capacitance rows for Metal %d" % number)
        report.append("rcx_patterns.rules Metal %d: %d rows, coupling and fringe x %.2f"
                      % (number, count, scale))
    (kit / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Build the constrained kit")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--scale", type=float, default=1.10)
    args = parser.parse_args()

    platform = args.platform
    kit = args.out
    layers = ["M%d" % n for n in range(1, 8)]
    report = []
    try:
        kit.mkdir(parents=True, exist_ok=True)
        reasons = ban_cells(platform, kit, report)
        ban_lef_macros(platform, kit, reasons, report)
        scale_tech_lef(platform, kit, layers, args.scale, report)
        scale_layer_rc(platform, kit, layers, args.scale, report)
        scale_extraction_rules(platform, kit, layers, args.scale, report)
    except (KitError, OSError, ValueError, SyntaxError) as error:
        print("make_kit: FAIL %s" % error)
        return 1

    # Everything else of the platform stays as installed
    for path in sorted(platform.iterdir()):
        target = kit / path.name
        if path.name not in ("lib", "lef", "setRC.tcl", "rcx_patterns.rules"):
            link(path, target)

    banned = sorted(reasons)
    (kit / "banned_cells.txt").write_text("".join("%s\n" % name for name in banned))
    lines = ["banned %s : %s" % (name, reasons[name]) for name in banned] + report
    (kit / "kit_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("make_kit: %d cells banned, kit in %s" % (len(banned), kit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
