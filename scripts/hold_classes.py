#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py : hold cells by class of path, as a table
# ----------------------------------------------------------------------------

import argparse
import sys

CLASSES = ["scan", "macro", "register", "crossing", "port", "untimed", "unloaded"]
COLUMNS = ["head", "cells", "class", "delay_ps", "slack_ps", "end_pin", "startpoint", "endpoint"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold cells by class of path.")
    parser.add_argument("tables", nargs="+",
                        help="strings of hold cells from hold_classes.tcl, one table a mode")
    args = parser.parse_args()

    # A string that several modes time takes the class of its worst path
    strings_by_head = {}
    for path in args.tables:
        try:
            with open(path) as table:
                header = table.readline().rstrip("\n").split("\t")
                if header != COLUMNS:
                    fail(f"{path}: unexpected columns {header}")
                for number, line in enumerate(table, start=2):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != len(COLUMNS) or fields[2] not in CLASSES:
                        fail(f"{path}:{number}: unreadable line")
                    try:
                        cells = int(fields[1])
                        delay = float(fields[3]) if fields[3] else 0.0
                        slack = float(fields[4]) if fields[4] else float("inf")
                    except ValueError:
                        fail(f"{path}:{number}: count, delay or slack is not a number")
                    known = strings_by_head.get(fields[0])
                    if known is None or slack < known[3]:
                        strings_by_head[fields[0]] = (fields[2], cells, delay, slack)
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    totals = {name: [0, 0, 0.0] for name in CLASSES}
    for name, cells, delay, _ in strings_by_head.values():
        entry = totals[name]
        entry[0] += 1
        entry[1] += cells
        entry[2] += delay

    strings = sum(entry[0] for entry in totals.values())
    if strings == 0:
        fail("no strings of hold cells in the tables")
    print("=========  =======  =====  ==============")
    print("Class      Strings  Cells  Mean delay, ps")
    print("=========  =======  =====  ==============")
    for name in CLASSES:
        count, cells, delay = totals[name]
        if count == 0:
            continue
        print(f"{name:9}  {count:7d}  {cells:5d}  {delay / count:14.1f}")
    print(f"{'all':9}  {strings:7d}  {sum(e[1] for e in totals.values()):5d}")
    print("=========  =======  =====  ==============")


if __name__ == "__main__":
    main()
