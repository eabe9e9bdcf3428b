#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_changes.py : ECO layout against its change record
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, fill):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError("%s: no UNITS or COMPONENTS section" % path)
    cells = {}
    for statement in re.findall(r"^\s*-\s+(.*?);", section.group(1), re.M | re.S):
        words = statement.split()
        if len(words) < 2:
            raise CheckError("%s: unread component: %s" % (path, statement.strip()))
        if words[1] in fill:
            continue
        match = PLACEMENT.search(statement)
        place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        cells[unescape(words[0])] = (words[1], place)
    return int(units.group(1)), cells


# ============================================================================
# Change record
# ============================================================================

FIELDS = {"removed": 3, "resized": 4, "added": 3}


def read_record(path):
    record = {"removed": {}, "resized": {}, "added": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in FIELDS or len(words) != FIELDS[words[0]]:
                raise CheckError("%s:%d: unread line: %s" % (path, number, line.strip()))
            kind, name = words[0], words[1]
            if any(name in entries for entries in record.values()):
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
    parser = argparse.ArgumentParser(description="Hold the ECO's layout to its change record")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="fill masters, which the ECO places anew")
    parser.add_argument("--except", dest="exceptions", help="sign-off exceptions to write when the check passes")
    args = parser.parse_args()

    if args.exceptions and os.path.exists(args.exceptions):
        os.remove(args.exceptions)
    fill = set(args.fill)
    try:
        units, frozen = read_def(args.frozen_def, fill)
        eco_units, layout = read_def(args.layout, fill)
        record = read_record(args.changes)
        if units != eco_units:
            raise CheckError("DEF units differ: %d and %d" % (units, eco_units))
    except (OSError, CheckError) as error:
        print("FAIL input: %s" % error)
        return 1

    failures = []
    moved = []

    # Frozen cells
    for name, (master, place) in sorted(frozen.items()):
        if name not in layout:
            if record["removed"].get(name) != (master,):
                failures.append("removed outside the change record: %s (%s)" % (name, master))
            continue
        new_master, new_place = layout[name]
        if new_master != master and record["resized"].get(name) != (master, new_master):
            failures.append("resized outside the change record: %s (%s to %s)" % (name, master, new_master))
        if place is None or new_place is None or place[0] != new_place[0]:
            failures.append("placement status changed: %s (was %s, is %s)"
                            % (name, place_text(place, units), place_text(new_place, units)))
            continue
        if place[1:] == new_place[1:]:
            continue
        distance = (abs(place[1] - new_place[1]) + abs(place[2] - new_place[2])) / units
        if name in record["resized"]:
            moved.append((distance, name))
        else:
            failures.append("moved outside the change record: %s (was %s, is %s, %.3f um)"
                            % (name, place_text(place, units), place_text(new_place, units), distance))

    # New cells
    for name, (master, _) in sorted(layout.items()):
        if name not in frozen and record["added"].get(name) != (master,):
            failures.append("added outside the change record: %s (%s)" % (name, master))

    # Record entries that the layout does not show
    for name in sorted(record["removed"]):
        if name not in frozen:
            failures.append("record: %s is listed as removed but is not in the frozen layout" % name)
        elif name in layout:
            failures.append("record: %s is listed as removed but is still placed" % name)
    for name, (old, new) in sorted(record["resized"].items()):
        if old == new or frozen.get(name, (None,))[0] != old or layout.get(name, (None,))[0] != new:
            failures.append("record: %s is listed as resized from %s to %s, which the layouts do not show"
                            % (name, old, new))
    for name in sorted(record["added"]):
        if name in frozen or name not in layout:
            failures.append("record: %s is listed as added, which the layouts do not show" % name)

    for line in failures:
        print("FAIL %s" % line)
    largest = max(moved) if moved else (0.0, "none")
    print("check_changes: %d frozen cells, %d removed, %d resized, %d added; "
          "%d resized cells moved, largest %.3f um (%s); %d failures"
          % (len(frozen), len(record["removed"]), len(record["resized"]), len(record["added"]),
             len(moved), largest[0], largest[1], len(failures)))
    if failures:
        return 1

    # Sign-off exceptions: removed cells and resized cells that moved
    if args.exceptions:
        names = sorted(record["removed"]) + sorted(name for _, name in moved)
        lines = [
            "# " + "-" * 76,
            "# %s : frozen placement exceptions of the ECO" % os.path.basename(args.exceptions),
            "# " + "-" * 76,
            "",
            "# Generated by eco/check_changes.py from %s. Do not edit." % args.changes,
            "",
            "[frozen]",
            "except = [",
        ]
        lines += ['  "%s",' % name.replace("\\", "\\\\").replace('"', '\\"') for name in names]
        lines += ["]", ""]
        with open(args.exceptions, "w") as handle:
            handle.write("\n".join(lines))
        print("check_changes: %d exceptions written to %s" % (len(names), args.exceptions))
    return 0


if __name__ == "__main__":
    sys.exit(main())
