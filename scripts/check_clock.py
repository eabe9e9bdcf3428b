#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock.py : clock skew and insertion delay of the routed block
# ----------------------------------------------------------------------------

import argparse
import csv
import statistics
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_arrivals(path):
    """Clock arrivals in ps at each register clock pin, by clock."""
    clocks = {}
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            if reader.fieldnames != ["clock", "pin", "arrival_ps"]:
                fail(f"{path}: unexpected columns {reader.fieldnames}")
            for row in reader:
                try:
                    arrival = float(row["arrival_ps"])
                except (TypeError, ValueError):
                    fail(f"{path}: no arrival at {row['pin']} ({row['arrival_ps']})")
                if arrival != arrival or abs(arrival) > 1e6:
                    fail(f"{path}: arrival at {row['pin']} is not a time ({row['arrival_ps']})")
                clocks.setdefault(row["clock"], []).append((arrival, row["pin"]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay by corner.")
    parser.add_argument("arrivals", nargs="+", help="CORNER=FILE, one per corner")
    parser.add_argument("--clock", action="append", required=True,
                        help="NAME:MAX_SKEW_PS:MAX_INSERTION_PS, one per clock held to limits")
    parser.add_argument("--min-pins", type=int, default=1, help="fewest clock pins a held clock must have")
    args = parser.parse_args()

    limits = {}
    for entry in args.clock:
        try:
            name, skew, insertion = entry.split(":")
            limits[name] = (float(skew), float(insertion))
        except ValueError:
            fail(f"unreadable clock limit {entry}")

    misses = []
    print(f"{'Corner':7} {'Clock':10} {'Pins':>6} {'Min ps':>8} {'Mean ps':>8} {'Max ps':>8} {'Skew ps':>8}")
    for entry in args.arrivals:
        if "=" not in entry:
            fail(f"unreadable arrivals argument {entry}, expected CORNER=FILE")
        corner, path = entry.split("=", 1)
        clocks = read_arrivals(path)
        for name in limits:
            if len(clocks.get(name, [])) < args.min_pins:
                misses.append(f"{corner} {name}: {len(clocks.get(name, []))} clock pins, expected {args.min_pins} or more")
        for name in sorted(clocks):
            pins = clocks[name]
            early = min(pins)
            late = max(pins)
            mean = statistics.fmean(arrival for arrival, _ in pins)
            skew = late[0] - early[0]
            print(f"{corner:7} {name:10} {len(pins):6d} {early[0]:8.1f} {mean:8.1f} {late[0]:8.1f} {skew:8.1f}")
            if name not in limits:
                continue
            max_skew, max_insertion = limits[name]
            if skew > max_skew:
                misses.append(f"{corner} {name}: skew {skew:.1f} ps over {max_skew:.1f} "
                              f"(earliest {early[1]}, latest {late[1]})")
            if late[0] > max_insertion:
                misses.append(f"{corner} {name}: insertion delay {late[0]:.1f} ps over {max_insertion:.1f} "
                              f"at {late[1]}")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("clock check: pass")


if __name__ == "__main__":
    main()
