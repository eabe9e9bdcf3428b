#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco.py : banned cells and frozen layout after the ECO
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_banned(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise ValueError("%s lists no banned cell" % path)
    return names


def netlist_instances(path):
    # A cell instance opens with its master and its name; module headers,
    # declarations and assignments do not.
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                instances.append((match.group(2), match.group(1)))
    return instances


def def_sections(path):
    sections = {}
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    sections["DIEAREA"] = die.group(1).split() if die else None
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    return sections


def statements(section):
    # Each statement starts with '-' and ends with ';', keyed by its name
    result = {}
    for statement in re.findall(r"^\s*-\s+(.*?);", section, re.M | re.S):
        words = statement.split()
        result[words[0]] = " ".join(words)
    return result


def components(section):
    result = {}
    for name, text in statements(section).items():
        words = text.split()
        result[name] = (words[1], text)
    return result


def main():
    parser = argparse.ArgumentParser(description="Check the ECO's netlist and layout")
    parser.add_argument("--banned", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--frozen-def", required=True)
    args = parser.parse_args()

    failures = []
    try:
        banned = read_banned(args.banned)
        instances = netlist_instances(args.netlist)
        layout = def_sections(args.layout)
        frozen = def_sections(args.frozen_def)
    except (OSError, ValueError) as error:
        print("FAIL input: %s" % error)
        return 1

    # Banned cells
    if not instances:
        failures.append("netlist: no cell instance read from %s" % args.netlist)
    for name, master in instances:
        if master in banned:
            failures.append("banned cell in netlist: %s (%s)" % (name, master))
    missing = ["%s DEF: no %s section" % (label, key)
               for label, sections in (("ECO", layout), ("frozen", frozen))
               for key in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS") if sections[key] is None]
    if missing:
        for line in failures + missing:
            print("FAIL %s" % line)
        return 1
    placed = components(layout["COMPONENTS"])
    for name, (master, _) in placed.items():
        if master in banned:
            failures.append("banned cell in layout: %s (%s)" % (name, master))

    # Macros, pins, outline and power grid as frozen
    frozen_placed = components(frozen["COMPONENTS"])
    macros = [name for name, (master, _) in frozen_placed.items() if "_ASAP7_75t_" not in master]
    if not macros:
        failures.append("frozen DEF: no macro found")
    for name in macros:
        if placed.get(name, (None, None))[1] != frozen_placed[name][1]:
            failures.append("macro moved: %s" % name)
    frozen_pins = statements(frozen["PINS"])
    pins = statements(layout["PINS"])
    for name in sorted(set(frozen_pins) | set(pins)):
        if frozen_pins.get(name) != pins.get(name):
            failures.append("pin changed: %s" % name)
    if layout["DIEAREA"] != frozen["DIEAREA"]:
        failures.append("outline changed: %s" % " ".join(layout["DIEAREA"]))
    frozen_grid = statements(frozen["SPECIALNETS"])
    grid = statements(layout["SPECIALNETS"])
    for name in sorted(set(frozen_grid) | set(grid)):
        if frozen_grid.get(name) != grid.get(name):
            failures.append("power grid changed: %s" % name)

    for line in failures:
        print("FAIL %s" % line)
    print("check_eco: %d instances, %d macros, %d pins, %d supply nets compared, %d failures"
          % (len(instances), len(macros), len(frozen_pins), len(frozen_grid), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
