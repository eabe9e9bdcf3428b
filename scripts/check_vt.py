#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt.py : threshold-voltage mix of the placed cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ASAP7 cell names end in the flavour: _ASAP7_75t_L, _R or _SL
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Cells without logic, which the share leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_components(path):
    """Master name of each component in a DEF file."""
    masters = []
    declared = None
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    fail(f"unreadable component line: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, which carry no flavour")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    for master in read_components(args.def_path):
        if PHYSICAL.match(master) or master in args.macros:
            continue
        match = FLAVOUR.search(master)
        if match is None:
            unknown.add(master)
            continue
        counts[match.group(1)] += 1

    if unknown:
        fail("cells of no known flavour: " + " ".join(sorted(unknown)[:10]))
    total = sum(counts.values())
    if total == 0:
        fail(f"no logic cells in {args.def_path}")

    print(f"{'Flavour':8} {'Cells':>8} {'Share':>8}")
    for flavour, count in counts.items():
        print(f"{FLAVOUR_NAMES[flavour]:8} {count:8d} {100.0 * count / total:7.2f}%")
    print(f"{'all':8} {total:8d}")

    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt_pct:
        fail(f"SLVT share {share:.2f}% is over {args.max_slvt_pct:.2f}%")
    print(f"vt check: pass, SLVT {share:.2f}% of {total} cells, limit {args.max_slvt_pct:.2f}%")


if __name__ == "__main__":
    main()
