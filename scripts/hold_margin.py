#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_margin.py : flow hold estimates against sign-off, by scene
# ----------------------------------------------------------------------------

import argparse
import math
import sys

FLOW_CUT = 60.0

SCENES = {
    "slow": ("func", "SS"),
    "fast": ("func", "FF"),
    "shift_slow": ("shift", "SS"),
    "shift_fast": ("shift", "FF"),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_flow(path):
    """Early slack in ps of each endpoint, by scene, from the flow's report."""
    slacks = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["scene", "endpoint", "slack_ps"]:
                fail(f"{path}: unexpected columns {header}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[0] not in SCENES:
                    fail(f"{path}:{number}: unreadable line")
                try:
                    slack = float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: slack is not a number")
                slacks.setdefault(fields[0], {})[fields[1].replace("\\", "")] = slack
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return slacks


def read_signoff(path):
    """Early slack in ps of each endpoint from the sign-off command's table."""
    slacks = {}
    try:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 6:
                    fail(f"{path}: short slack line")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path}: slack is not a number ({fields[4]})")
                endpoint = fields[5].replace("\\", "")
                slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path}: no early slack lines")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Gap between the flow's hold estimate and sign-off.")
    parser.add_argument("flow", help="the flow's endpoint table at global route")
    parser.add_argument("timing", help="the sign-off run's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--window", type=float, default=40.0,
                        help="endpoints with less sign-off slack than this, in ps")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    worst_gap = -math.inf
    print(f"{'Scene':11} {'Endpoints':>9} {'Median ps':>9} {'99% ps':>8} {'Max ps':>8}  Endpoint of the largest gap")
    for scene, (mode, corner) in SCENES.items():
        if scene not in flow:
            fail(f"{args.flow}: no endpoints of scene {scene}")
        signoff = read_signoff(f"{args.timing}/{mode}/{corner}/sta.tsv")
        # The flow lists endpoints under 60 ps, so one that it leaves out
        # counts at 60 ps, the least that it can be.
        gaps = sorted((flow[scene].get(name, FLOW_CUT) - slack, name) for name, slack in signoff.items()
                      if slack < args.window)
        if not gaps:
            fail(f"{scene}: no endpoint under {args.window} ps in both tables")
        values = [gap for gap, _ in gaps]
        print(f"{scene:11} {len(values):9d} {quantile(values, 0.5):9.1f} {quantile(values, 0.99):8.1f} "
              f"{values[-1]:8.1f}  {gaps[-1][1]}")
        worst_gap = max(worst_gap, values[-1])
    print(f"largest gap {worst_gap:.1f} ps: a hold margin of {math.ceil(max(worst_gap, 0.0))} ps covers it")


if __name__ == "__main__":
    main()
