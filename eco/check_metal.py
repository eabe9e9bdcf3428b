#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_metal.py : metal-only ECO layout against its start
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import re
import sys

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"\s\+\s")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ============================================================================
# Layout
# ============================================================================

class Layout:
    def __init__(self):
        self.units = None
        self.cells = {}
        self.nets = {}
        self.pins = {}


def statements(handle, path, section):
    """Statements of one section, each joined into a line, up to its END."""
    parts = []
    for line in handle:
        text = line.strip()
        if not parts and text.startswith("END %s" % section):
            return
        if not text:
            continue
        if not parts and not text.startswith("-"):
            raise CheckError("%s: unread line in %s: %s" % (path, section, text))
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise CheckError("%s: %s has no END" % (path, section))


def count(words, path):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise CheckError("%s: unread line: %s" % (path, " ".join(words)))
    return int(words[1])


def read_def(path, spare):
    """Cells, a digest of each net's statement, and the nets on the spares' pins."""
    layout = Layout()
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "COMPONENTS":
                seen.add("COMPONENTS")
                declared = count(words, path)
                for statement in statements(handle, path, "COMPONENTS"):
                    fields = statement[1:].split()
                    if len(fields) < 3:
                        raise CheckError("%s: unread component: %s" % (path, statement))
                    match = PLACEMENT.search(statement)
                    place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) \
                        if match else None
                    layout.cells[unescape(fields[0])] = (fields[1], place)
                if len(layout.cells) != declared:
                    raise CheckError("%s: %d components declared, %d read" % (path, declared, len(layout.cells)))
            elif words[0] == "NETS":
                seen.add("NETS")
                declared = count(words, path)
                for statement in statements(handle, path, "NETS"):
                    fields = statement[1:].split()
                    if len(fields) < 2:
                        raise CheckError("%s: unread net: %s" % (path, statement))
                    name = unescape(fields[0])
                    layout.nets[name] = hashlib.sha1(statement.encode()).digest()
                    head = OPTION.split(statement[1:], 1)[0]
                    for instance, pin in CONNECTION.findall(head):
                        instance = unescape(instance)
                        if spare.match(instance):
                            layout.pins.setdefault(instance, {})[pin] = name
                if len(layout.nets) != declared:
                    raise CheckError("%s: %d nets declared, %d read" % (path, declared, len(layout.nets)))
    if layout.units is None or seen != {"COMPONENTS", "NETS"}:
        raise CheckError("%s: no UNITS, COMPONENTS or NETS section" % path)
    return layout


# ============================================================================
# Change record
# ============================================================================

FIELDS = {"spare": 3, "rerouted": 2}


def read_record(path):
    record = {"spare": {}, "rerouted": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in FIELDS or len(words) != FIELDS[words[0]]:
                raise CheckError("%s:%d: unread line: %s" % (path, number, line.strip()))
            kind, name = words[0], words[1]
            if name in record[kind]:
                raise CheckError("%s:%d: %s is listed twice" % (path, number, name))
            record[kind][name] = tuple(words[2:])
    if not any(record.values()):
        raise CheckError("%s lists no change" % path)
    return record


def place_text(place, units):
    if place is None:
        return "unplaced"
    return "%s %.3f %.3f %s" % (place[0], place[1] / units, place[2] / units, place[3])


def main():
    parser = argparse.ArgumentParser(description="Hold a metal-only ECO's layout to its start")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--spares", required=True, help="instance pattern of the spare cells")
    args = parser.parse_args()

    try:
        record = read_record(args.changes)
        spare = re.compile(fnmatch.translate(args.spares))
        start = read_def(args.start_def, spare)
        layout = read_def(args.layout, spare)
        if start.units != layout.units:
            raise CheckError("DEF units differ: %d and %d" % (start.units, layout.units))
    except (OSError, ValueError, CheckError) as error:
        print("FAIL input: %s" % error)
        return 1

    failures = []
    units = start.units
    counts = {"moved": 0, "resized": 0, "status": 0}

    # Cells of the start, fill included
    for name, (master, place) in sorted(start.cells.items()):
        if name not in layout.cells:
            failures.append("removed: %s (%s)" % (name, master))
            continue
        new_master, new_place = layout.cells[name]
        if new_master != master:
            counts["resized"] += 1
            failures.append("resized: %s (%s to %s)" % (name, master, new_master))
        if place != new_place and (place is None or new_place is None or place[1:] != new_place[1:]):
            counts["moved"] += 1
            failures.append("moved: %s (was %s, is %s)"
                            % (name, place_text(place, units), place_text(new_place, units)))
        elif place != new_place:
            counts["status"] += 1
    added = sorted(name for name in layout.cells if name not in start.cells)
    for name in added:
        failures.append("added: %s (%s)" % (name, layout.cells[name][0]))

    # Spares, against the record
    spares = {name for name in start.cells if spare.match(name)}
    rewired = {name for name in spares if start.pins.get(name) != layout.pins.get(name)}
    for name, (master,) in sorted(record["spare"].items()):
        if name not in spares:
            where = "a cell of the start" if name in start.cells else "not in the start"
            failures.append("record: %s is not a spare of the start (%s)" % (name, where))
        elif start.cells[name][0] != master:
            failures.append("record: %s is listed as %s but is %s in the start"
                            % (name, master, start.cells[name][0]))
        elif name not in rewired:
            failures.append("record: %s is listed as used, but its connections are those of the start" % name)
    for name in sorted(rewired - set(record["spare"])):
        failures.append("spare rewired outside the change record: %s (%s)" % (name, start.cells[name][0]))

    # Nets
    for name in sorted(record["rerouted"]):
        if name not in layout.nets:
            failures.append("record: %s is listed as rerouted but is not in the layout" % name)
    changed = {name for name, digest in layout.nets.items() if start.nets.get(name) != digest}
    new_nets = [name for name in changed if name not in start.nets]
    listed = changed & set(record["rerouted"])

    for line in failures:
        print("FAIL %s" % line)
    fill = sum(1 for master, _ in start.cells.values() if FILL.match(master))
    print("check_metal: %d cells in the start (%d fill and tap cells), %d added, %d removed, "
          "%d moved, %d resized, %d with only a new placement status"
          % (len(start.cells), fill, len(added), len(set(start.cells) - set(layout.cells)),
             counts["moved"], counts["resized"], counts["status"]))
    print("check_metal: %d spares in the start, %d listed as used, %d rewired"
          % (len(spares), len(record["spare"]), len(rewired)))
    print("check_metal: %d nets listed as rerouted, %d nets differ from the start (%d new), "
          "%d of them listed; %d failures"
          % (len(record["rerouted"]), len(changed), len(new_nets), len(listed), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
