#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare cell groups of a placed or routed layout
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^(DLL|DHL)x")
TIE = re.compile(r"^TIE(LO|HI)x")
CLOCK_PORTS = ("core_clk", "apb_pclk")
FLOP_PINS = {"CLK", "SE", "SI", "D", "QN"}


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_table(path):
    """Settings and the kinds of one group, in the table's order."""
    settings = {}
    kinds = []
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) == 2:
                    settings[words[0]] = words[1]
                elif len(words) == 3 and words[2].isdigit():
                    kinds.append((words[0], words[1], int(words[2])))
                else:
                    raise CheckError("%s:%d: unreadable line %r" % (path, number, line.strip()))
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    for key in ("groups", "distance_um", "clock_flops"):
        if key not in settings:
            raise CheckError("%s sets no %s" % (path, key))
    try:
        groups = int(settings["groups"])
        distance = float(settings["distance_um"])
        clock_flops = int(settings["clock_flops"])
    except ValueError:
        raise CheckError("%s: unreadable groups, distance_um or clock_flops" % path)
    names = [kind for kind, master, count in kinds]
    if "tie" not in names or "flop" not in names:
        raise CheckError("%s has no tie or flop kind" % path)
    if len(set(names)) != len(names):
        raise CheckError("%s lists a kind twice" % path)
    return groups, distance, clock_flops, kinds


def read_lef(paths):
    """Class, size and pins (direction and use) of every macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lef = open(path)
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif masters.get(words[1]) is master:
                        master = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def def_statements(lines, name):
    """Statements of one DEF section, as lists of words."""
    inside = False
    statement = []
    found = False
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not inside:
            if words[0] == name and len(words) > 1:
                inside = True
                found = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            if statement:
                raise CheckError("the DEF's %s section ends inside a statement" % name)
            break
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []
    if not found:
        raise CheckError("the DEF has no %s section" % name)


def read_def(path):
    """Units, component places, port directions and the pins on each net."""
    try:
        with open(path) as def_file:
            lines = def_file.readlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))

    units = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
            break
        if words and words[0] == "COMPONENTS":
            break
    if units is None:
        raise CheckError("%s has no UNITS statement" % path)

    components = {}
    for words in def_statements(lines, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise CheckError("%s: unreadable component %s" % (path, " ".join(words[:6])))
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                try:
                    place = (status, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise CheckError("%s: unreadable place of %s" % (path, words[1]))
        components[unescape(words[1])] = {"master": words[2], "place": place}

    ports = {}
    for words in def_statements(lines, "PINS"):
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        ports[unescape(words[1])] = direction

    nets = {}
    for words in def_statements(lines, "NETS"):
        if words[0] != "-" or len(words) < 2:
            raise CheckError("%s: unreadable net %s" % (path, " ".join(words[:6])))
        pins = []
        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError("%s: unreadable connection on net %s" % (path, words[1]))
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[unescape(words[1])] = pins
    return units, components, ports, nets


# ============================================================================
# Connectivity
# ============================================================================

class Layout:
    def __init__(self, path, masters):
        self.units, self.components, self.ports, nets = read_def(path)
        self.masters = masters
        unknown = sorted({c["master"] for c in self.components.values() if c["master"] not in masters})
        if unknown:
            raise CheckError("masters missing from the LEF files: %s" % " ".join(unknown[:10]))
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_nets = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.port_nets[pin].append(net)
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in self.components:
                    raise CheckError("net %s connects to %s, which is not a component" % (net, instance))
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def pins(self, instance):
        return self.masters[self.master(instance)]["pins"]

    def direction(self, instance, pin):
        info = self.pins(instance).get(pin)
        if info is None:
            raise CheckError("%s (%s) has no pin %s" % (instance, self.master(instance), pin))
        return info["direction"]

    def center(self, instance):
        place = self.components[instance]["place"]
        width, height = self.masters[self.master(instance)]["size"]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[1] + width * self.units / 2.0, place[2] + height * self.units / 2.0)

    def root(self, net, through_gates=False):
        """Driver of a net, through buffers and inverters (and clock gates)."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.master(driver[0])
            if BUFFER.match(master):
                inputs = [pin for pin, info in self.pins(driver[0]).items()
                          if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            elif through_gates and master.startswith("ICG"):
                inputs = ["CLK"]
            else:
                return driver
            net = self.net_of.get((driver[0], inputs[0]))
            if net is None:
                return None
        raise CheckError("net %s is deeper than 200 buffers" % net)

    def sinks(self, net):
        """Loads of a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance != "PIN" and BUFFER.match(self.master(instance)):
                    for out, info in self.pins(instance).items():
                        if info["direction"] == "OUTPUT" and (instance, out) in self.net_of:
                            pending.append(self.net_of[(instance, out)])
                else:
                    found.append((instance, pin))
        return found


# ============================================================================
# Checks
# ============================================================================

def check_groups(layout, groups, kinds):
    """Names, masters and counts of the spare cells, by group."""
    failures = []
    wanted = {kind: (master, count) for kind, master, count in kinds}
    members = defaultdict(list)
    counts = Counter()
    for instance, component in layout.components.items():
        if not instance.startswith("spare_"):
            continue
        match = SPARE_NAME.match(instance)
        kind = None
        if match:
            kind = "tie" if match.group(2) else match.group(3)
        if kind not in wanted:
            failures.append("spare cell of no kind in the table: %s" % instance)
            continue
        group = int(match.group(1))
        if group >= groups:
            failures.append("spare cell outside the table's %d groups: %s" % (groups, instance))
            continue
        if component["master"] != wanted[kind][0]:
            failures.append("spare cell %s is %s, the table gives %s" % (instance, component["master"],
                                                                       wanted[kind][0]))
        if component["place"] is None:
            failures.append("spare cell not placed: %s" % instance)
            continue
        members[group].append((instance, kind))
        counts[kind] += 1

    for kind, master, count in kinds:
        if counts[kind] != count * groups:
            failures.append("spare %s count %d, the table gives %d" % (kind, counts[kind], count * groups))
    for group in range(groups):
        have = Counter(kind for instance, kind in members[group])
        for kind, master, count in kinds:
            if have[kind] != count:
                failures.append("group %d has %d %s, the table gives %d" % (group, have[kind], kind, count))
                break
    return failures, members, counts


def check_wiring(layout, members, used=frozenset()):
    """Inputs tied to the group's tie cell, outputs open, flops on a clock and a chain.

    Spares that a metal change used are left out, and a tie net may reach them."""
    failures = []
    flop_clocks = Counter()
    for group, cells in sorted(members.items()):
        tie = "spare_%d_tie" % group
        tie_net = None
        if tie in layout.components:
            outputs = [pin for pin, info in layout.pins(tie).items() if info["direction"] == "OUTPUT"]
            tie_net = layout.net_of.get((tie, outputs[0])) if outputs else None
            if tie_net is None:
                failures.append("tie cell %s drives no net" % tie)
            elif any(not load[0].startswith("spare_%d_" % group) and load[0] not in used
                     for load in layout.loads[tie_net]):
                failures.append("tie net %s reaches a cell outside group %d" % (tie_net, group))

        for instance, kind in cells:
            if kind == "tie":
                continue
            if instance in used:
                net = layout.net_of.get((instance, "CLK")) if kind == "flop" else None
                root = layout.root(net, through_gates=False) if net else None
                if root is not None and root[0] == "PIN" and root[1] in CLOCK_PORTS:
                    flop_clocks[root[1]] += 1
                continue
            flop = kind == "flop"
            for pin, info in sorted(layout.pins(instance).items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.net_of.get((instance, pin))
                if flop and pin == "CLK":
                    root = layout.root(net, through_gates=False) if net else None
                    if root is None or root[0] != "PIN" or root[1] not in CLOCK_PORTS:
                        failures.append("spare flop %s is clocked from %s, not from a clock port"
                                        % (instance, root[1] if root else "nothing"))
                    else:
                        flop_clocks[root[1]] += 1
                elif flop and pin == "SE":
                    root = layout.root(net) if net else None
                    if root != ("PIN", "scan_en"):
                        failures.append("spare flop %s takes SE from %s, not from scan_en" % (instance, net))
                elif flop and pin == "SI":
                    root = layout.root(net) if net else None
                    if root is None or not (
                            (root[0] == "PIN" and root[1].startswith("scan_in"))
                            or (root[0] != "PIN" and (SCAN_FLOP.match(layout.master(root[0]))
                                                      or LATCH.match(layout.master(root[0]))))):
                        failures.append("spare flop %s takes SI from no scan chain" % instance)
                elif flop and pin == "QN":
                    sinks = layout.sinks(net) if net else []
                    chain = [sink for sink in sinks
                             if (sink[0] == "PIN" and sink[1].startswith("scan_out"))
                             or (sink[0] != "PIN" and SCAN_FLOP.match(layout.master(sink[0])) and sink[1] == "SI")
                             or (sink[0] != "PIN" and LATCH.match(layout.master(sink[0])) and sink[1] == "D")]
                    if len(chain) != 1:
                        failures.append("spare flop %s drives %d scan inputs, not one" % (instance, len(chain)))
                    elif len(sinks) != 1:
                        failures.append("spare flop %s drives %d loads beside its scan input"
                                        % (instance, len(sinks) - 1))
                elif info["direction"] == "OUTPUT":
                    if net is not None and (layout.loads[net]):
                        failures.append("spare output %s/%s drives %d loads" % (instance, pin,
                                                                               len(layout.loads[net])))
                elif net is None or net != tie_net:
                    failures.append("spare input %s/%s is not tied by %s" % (instance, pin, tie))
    return failures, flop_clocks


def check_distance(layout, members, limit_um):
    """Manhattan distance from every logic cell to the nearest group centre."""
    centers = []
    for group, cells in sorted(members.items()):
        points = [layout.center(instance) for instance, kind in cells]
        centers.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    if not centers:
        return ["no spare group is placed"], 0.0, ""
    farthest = 0.0
    farthest_name = ""
    logic = 0
    for instance, component in layout.components.items():
        if instance.startswith("spare_") or component["place"] is None:
            continue
        lef_class = layout.masters[component["master"]]["class"]
        if lef_class not in ("CORE", "CORE TIELOW", "CORE TIEHIGH"):
            continue
        logic += 1
        x, y = layout.center(instance)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
        if nearest > farthest:
            farthest = nearest
            farthest_name = instance
    farthest_um = farthest / layout.units
    failures = []
    if logic == 0:
        failures.append("the layout has no placed logic cells")
    if farthest_um > limit_um:
        failures.append("logic cell %s lies %.1f um from the nearest spare group, over %g um"
                        % (farthest_name, farthest_um, limit_um))
    return failures, farthest_um, farthest_name


def check_frozen(layout, frozen):
    """The same spare cells, masters and places as in the frozen layout."""
    failures = []
    before = {name: c for name, c in frozen.components.items() if name.startswith("spare_")}
    after = {name: c for name, c in layout.components.items() if name.startswith("spare_")}
    if not before:
        failures.append("the frozen layout has no spare cells")
    for name in sorted(set(before) - set(after)):
        failures.append("spare cell removed: %s" % name)
    for name in sorted(set(after) - set(before)):
        failures.append("spare cell added: %s" % name)
    for name in sorted(set(before) & set(after)):
        if before[name]["master"] != after[name]["master"]:
            failures.append("spare cell %s changed from %s to %s" % (name, before[name]["master"],
                                                                    after[name]["master"]))
        if before[name]["place"] != after[name]["place"]:
            failures.append("spare cell moved: %s" % name)
    return failures


def read_used(path):
    """Spares named as used by a metal change's record."""
    used = set()
    try:
        with open(path) as record:
            for line in record:
                words = line.split("#", 1)[0].split()
                if words and words[0] == "spare":
                    if len(words) != 3 or not words[1].startswith("spare_"):
                        raise CheckError("%s: unreadable line %r" % (path, line.strip()))
                    used.add(words[1])
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not used:
        raise CheckError("%s names no used spare" % path)
    return frozenset(used)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True, help="spare cell table")
    parser.add_argument("--frozen-def", help="frozen layout that the spares must match")
    parser.add_argument("--used", help="change record whose 'spare NAME MASTER' lines name used spares")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files; default: every LEF of the ASAP7 platform")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        print("check_spares: FAIL no LEF files")
        return 1

    try:
        groups, limit_um, clock_flops, kinds = read_table(args.table)
        masters = read_lef(lefs)
        layout = Layout(args.def_file, masters)
        failures, members, counts = check_groups(layout, groups, kinds)
        used = read_used(args.used) if args.used else frozenset()
        unknown = sorted(used - set(layout.components))
        if unknown:
            raise CheckError("used spares not in the layout: %s" % ", ".join(unknown))
        wiring, flop_clocks = check_wiring(layout, members, used)
        failures += wiring
        for clock in CLOCK_PORTS:
            if clock in layout.ports and flop_clocks[clock] < clock_flops:
                failures.append("clock %s has %d spare flops, the table gives %d"
                                % (clock, flop_clocks[clock], clock_flops))
        distance, farthest_um, farthest_name = check_distance(layout, members, limit_um)
        failures += distance
        if args.frozen_def:
            failures += check_frozen(layout, Layout(args.frozen_def, masters))
    except CheckError as error:
        print("check_spares: FAIL %s" % error)
        return 1

    for kind, master, count in kinds:
        print("check_spares: %-6s %-22s %4d" % (kind, master, counts[kind]))
    print("check_spares: spare flops by clock: %s" % ", ".join(
        "%s %d" % item for item in sorted(flop_clocks.items())))
    print("check_spares: farthest logic cell %.1f um from a group (%s), limit %g um"
          % (farthest_um, farthest_name, limit_um))
    for failure in failures:
        print("check_spares: FAIL %s" % failure)
    if failures:
        return 1
    if args.used:
        print("check_spares: %d spares used by the change, left out of the wiring checks" % len(used))
    print("check_spares: PASS %d spare cells in %d groups" % (sum(counts.values()), groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
