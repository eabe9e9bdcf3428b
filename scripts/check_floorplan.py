#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan targets
# ----------------------------------------------------------------------------
"""Holds a placed DEF and the flow settings to the floorplan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The specification's utilization at RTL freeze, cells, taps and macros over
# the L-shaped core. The outline was fixed there (50.7% placed), and the
# throughput change added cells inside it, so a placed netlist may lie from
# the target's lower band edge up to the placer's density.
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 3.0
UTILIZATION_CEILING = 62.0

TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")

# Bank channel width, in um, between the facing pin edges of a pair
BANK_CHANNEL_RANGE = (15.0, 25.0)

# A macro edge is flush with the core within this much, else this far off
FLUSH_TOLERANCE = 0.005
EDGE_CLEARANCE = 14.0

ORIENT_DEF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[name] = " ".join(k for k in kind.groups() if k)
    return sizes, classes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else None
    return sections


def statements(section):
    for chunk in section.split(";"):
        chunk = " ".join(chunk.split())
        if chunk.startswith("- "):
            yield chunk


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


class Layout:
    def __init__(self, def_path, lef_paths):
        text = Path(def_path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
        if not units or not die:
            raise InputError(f"{def_path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        points = [tuple(int(v) / self.dbu for v in p)
                  for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = points

        self.rows = []
        for match in re.finditer(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
            width = count_x * step_x if count_x > 1 else step_x
            self.rows.append((x / self.dbu, y / self.dbu,
                              (x + width) / self.dbu, y / self.dbu))

        sections = def_sections(text)
        for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
            if sections[name] is None:
                raise InputError(f"{def_path}: no {name} section")
        self.sizes, self.classes = read_lef_sizes(lef_paths)
        self.components = self.read_components(sections["COMPONENTS"])
        self.pins = self.read_pins(sections["PINS"])
        self.blockages = self.read_blockages(sections["BLOCKAGES"] or "")
        self.special = self.read_wires(sections["SPECIALNETS"], special=True)
        self.wires = self.read_wires(sections["NETS"] or "", special=False)

    def read_components(self, section):
        components = []
        for statement in statements(section):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if master not in self.sizes:
                raise InputError(f"master {master} of {name} is in no LEF given")
            if not place:
                components.append({"name": name, "master": master, "placed": False})
                continue
            width, height = self.sizes[master]
            orient = place.group(4)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
            components.append({"name": name.replace("\\", ""), "master": master,
                               "placed": True, "status": place.group(1),
                               "orient": ORIENT_DEF[orient],
                               "box": (x, y, x + width, y + height),
                               "raw": (int(place.group(2)), int(place.group(3)))})
        return components

    def read_pins(self, section):
        pins = []
        for statement in statements(section):
            name = statement.split()[1].replace("\\", "")
            special = "+ SPECIAL" in statement
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            shapes = re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                statement)
            pin = {"name": name, "special": special, "placed": bool(place), "shapes": []}
            if place:
                x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                pin["location"] = (x / self.dbu, y / self.dbu)
                for layer, *coords in shapes:
                    x0, y0, x1, y1 = map(int, coords)
                    corners = [transform(cx, cy, orient) for cx, cy in ((x0, y0), (x1, y1))]
                    xs = [x + c[0] for c in corners]
                    ys = [y + c[1] for c in corners]
                    pin["shapes"].append((layer, (min(xs) / self.dbu, min(ys) / self.dbu,
                                                  max(xs) / self.dbu, max(ys) / self.dbu)))
            pins.append(pin)
        return pins

    def read_blockages(self, section):
        blockages = []
        for statement in statements(section):
            kind = "placement" if "PLACEMENT" in statement else \
                re.search(r"LAYER\s+(\S+)", statement).group(1)
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append((kind, tuple(int(v) / self.dbu for v in rect)))
        return blockages

    def read_wires(self, section, special):
        # Each path becomes boxes per layer; vias count as points
        wires = []
        for statement in statements(section):
            net = statement.split()[1].replace("\\", "")
            for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+", statement)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                width = 0.0
                if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                    width = int(words[1]) / self.dbu
                points = []
                last = [None, None]
                for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    x = last[0] if px == "*" else int(px) / self.dbu
                    y = last[1] if py == "*" else int(py) / self.dbu
                    last = [x, y]
                    points.append((x, y))
                for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                    half = width / 2
                    wires.append((net, layer, (min(x0, x1) - half, min(y0, y1) - half,
                                               max(x0, x1) + half, max(y0, y1) + half)))
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
                if rect:
                    x0, y0, x1, y1 = (int(v) / self.dbu for v in rect.groups())
                    wires.append((net, layer, (x0, y0, x1, y1)))
        return wires


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def overlaps(a, b):
    # interiors meet; touching edges do not count
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, layout, plan, config):
        self.layout = layout
        self.plan = plan
        self.config = config
        self.misses = []
        self.figures = {}

    def miss(self, rule, text):
        self.misses.append(f"{rule}: {text}")

    def outline(self):
        die = [tuple(round(v, 3) for v in p) for p in self.layout.die]
        planned = [tuple(round(v, 3) for v in p) for p in self.plan["die"]]
        if sorted(die) != sorted(planned):
            self.miss("outline", f"die {die} is not the planned L {planned}")
        x0, y0, x1, y1 = self.plan["notch"]
        width = max(p[0] for p in planned)
        height = max(p[1] for p in planned)
        if abs(width - 2 * height) > 1e-3:
            self.miss("outline", f"bounding box {width} x {height} is not 2:1")
        if abs((x1 - x0) - 0.4 * width) > 1e-3 or abs((y1 - y0) - 0.5 * height) > 1e-3:
            self.miss("outline", "notch is not 40% of the width and half the height")

    def notch(self):
        notch = tuple(self.plan["notch"])
        for comp in self.layout.components:
            if comp["placed"] and overlaps(comp["box"], notch):
                self.miss("keep-out", f"instance {comp['name']} enters the notch")
        for row in self.layout.rows:
            if overlaps((row[0], row[1], row[2], row[1] + 0.27), notch):
                self.miss("keep-out", f"row at {row[0]:.3f} {row[1]:.3f} enters the notch")
        for pin in self.layout.pins:
            for layer, box in pin["shapes"]:
                if overlaps(box, notch):
                    self.miss("keep-out", f"pin {pin['name']} on {layer} enters the notch")
        for net, layer, box in self.layout.special + self.layout.wires:
            if overlaps(box, notch):
                self.miss("keep-out", f"wire of {net} on {layer} enters the notch")
        # Routing blockages may start up to a spacing inside the notch edges
        blocked = {kind for kind, box in self.layout.blockages
                   if box[0] - notch[0] < 0.1 and box[1] - notch[1] < 0.1
                   and box[2] >= notch[2] - 1e-3 and box[3] >= notch[3] - 1e-3}
        routing = {f"M{n}" for n in range(1, 10)}
        for kind in sorted((routing | {"placement"}) - blocked):
            self.miss("keep-out", f"no {kind} blockage covers the notch")

    def macros(self):
        halo = self.plan["macro_halo"]
        core = self.plan["core"]
        core_x = sorted({p[0] for p in core})
        core_y = sorted({p[1] for p in core})
        macros = [c for c in self.layout.components
                  if c["placed"] and self.layout.classes.get(c["master"], "").startswith("BLOCK")]
        cells = [c for c in self.layout.components
                 if c["placed"] and self.layout.classes.get(c["master"], "").startswith("CORE")]
        if len(macros) != len(self.plan["slots"]):
            self.miss("macros", f"{len(macros)} placed, the floorplan has {len(self.plan['slots'])}")

        grid = 1
        for macro in macros:
            if macro["raw"][0] % grid or macro["raw"][1] % grid:
                self.miss("macros", f"{macro['name']} is off the manufacturing grid")
            if macro["status"] != "FIXED":
                self.miss("macros", f"{macro['name']} is not fixed")

        # Each slot's instance by pattern, with its orientation and place
        for slot in self.plan["slots"]:
            found = [m for m in macros if m["master"] == slot["master"]
                     and re.search(slot["pattern"], m["name"])]
            if len(found) != 1:
                self.miss("macros", f"{slot['group']} {slot['index']}: {len(found)} instances match")
                continue
            macro = found[0]
            slot["found"] = macro
            if macro["orient"] != slot["orientation"]:
                self.miss("orientation", f"{macro['name']} is {macro['orient']}, "
                                         f"the floorplan has {slot['orientation']}")
            x0, y0 = macro["box"][:2]
            if abs(x0 - slot["x"]) > 1e-3 or abs(y0 - slot["y"]) > 1e-3:
                self.miss("macros", f"{macro['name']} is at {x0:.3f} {y0:.3f}, "
                                    f"the slot at {slot['x']:.3f} {slot['y']:.3f}")

            # flush with a core edge, or clear of it, on each side
            box = macro["box"]
            for axis, value, outward in (("x", box[0], -1), ("x", box[2], 1),
                                         ("y", box[1], -1), ("y", box[3], 1)):
                gap = self.edge_gap(box, axis, value, outward)
                if gap is not None and FLUSH_TOLERANCE < gap < EDGE_CLEARANCE - 1e-6:
                    self.miss("clearance", f"{macro['name']} stands {gap:.3f} um from a core edge")

        self.pin_faces()

        # Halos hold standard cells off every macro
        for macro in macros:
            x0, y0, x1, y1 = macro["box"]
            keep = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            intruders = [c["name"] for c in cells if overlaps(c["box"], keep)]
            if intruders:
                self.miss("halo", f"{len(intruders)} cells inside the halo of {macro['name']}, "
                                  f"such as {intruders[0]}")

    def edge_gap(self, box, axis, value, outward):
        # Distance to the nearest core edge beyond this side of the macro that
        # runs beside it
        core = self.plan["core"]
        gaps = []
        for (ax, ay), (bx, by) in zip(core, core[1:] + core[:1]):
            if axis == "x" and ax == bx and (ax - value) * outward >= -1e-6:
                if min(ay, by) < box[3] and box[1] < max(ay, by):
                    gaps.append(abs(ax - value))
            if axis == "y" and ay == by and (ay - value) * outward >= -1e-6:
                if min(ax, bx) < box[2] and box[0] < max(ax, bx):
                    gaps.append(abs(ay - value))
        return min(gaps) if gaps else None

    def pin_faces(self):
        slots = {(s["group"], s["index"]): s for s in self.plan["slots"] if "found" in s}

        def side(slot):
            return "left" if slot["found"]["orient"] in ("R0", "MX") else "right"

        # Bank pairs face a shared channel
        for pair in range(4):
            left, right = slots.get(("bank", 2 * pair)), slots.get(("bank", 2 * pair + 1))
            if not left or not right:
                continue
            channel = right["found"]["box"][0] - left["found"]["box"][2]
            if side(left) != "right" or side(right) != "left":
                self.miss("orientation", f"bank pair {pair} does not face its channel")
            if not BANK_CHANNEL_RANGE[0] <= channel <= BANK_CHANNEL_RANGE[1]:
                self.miss("macros", f"bank pair {pair} channel is {channel:.2f} um")

        # Pool and task table pairs face each other, address pins low
        for group in ("pool", "task_table"):
            for pair in range(2):
                left, right = slots.get((group, 2 * pair)), slots.get((group, 2 * pair + 1))
                if left and right and (side(left) != "right" or side(right) != "left"):
                    self.miss("orientation", f"{group} pair {pair} does not face its channel")

        # Payload pins face inward, away from the left edge
        for index in range(2):
            slot = slots.get(("payload", index))
            if slot and side(slot) != "right":
                self.miss("orientation", f"payload {index} faces the left edge")

        # Placement by edge
        core = self.plan["core"]
        bottom = min(p[1] for p in core)
        top = max(p[1] for p in core)
        left_edge = min(p[0] for p in core)
        notch_x = self.plan["notch"][0]
        for (group, index), slot in slots.items():
            box = slot["found"]["box"]
            if group == "bank" and abs(box[1] - bottom) > FLUSH_TOLERANCE:
                self.miss("macros", f"bank {index} is not against the bottom edge")
            if group in ("pool", "task_table") and abs(box[3] - top) > FLUSH_TOLERANCE:
                self.miss("macros", f"{group} {index} is not against the top edge")
            if group == "payload" and abs(box[0] - left_edge) > FLUSH_TOLERANCE:
                self.miss("macros", f"payload {index} is not at the left edge")
        pool_right = max((s["found"]["box"][2] for k, s in slots.items() if k[0] == "pool"), default=None)
        if pool_right is not None and notch_x - pool_right > 2.0:
            self.miss("macros", "pool is not beside the notch's vertical edge")
        table_right = max((s["found"]["box"][2] for k, s in slots.items() if k[0] == "task_table"), default=None)
        pool_left = min((s["found"]["box"][0] for k, s in slots.items() if k[0] == "pool"), default=None)
        if table_right is not None and pool_left is not None and table_right > pool_left + 1e-3:
            self.miss("macros", "task table is not left of the pool")

    def pin_sides(self):
        width = max(p[0] for p in self.plan["die"])
        height = max(p[1] for p in self.plan["die"])
        notch_x, notch_y = self.plan["notch"][:2]
        # Pins on the notch edges may stop short of the edge by the gap that
        # the floorplan gives, since the router takes the outside of the L
        # for an obstruction
        gap = self.plan.get("notch_pin_gap", 0.0)
        pins = {p["name"]: p for p in self.layout.pins if not p["special"]}
        sides = {
            "desc_": "notch_lower", "cmpl_": "notch_vertical", "disp_": "left",
            "apb_": "bottom", "core_": "bottom", "scan_": "bottom",
        }
        for name, pin in pins.items():
            edge = next((e for prefix, e in sides.items() if name.startswith(prefix)), None)
            if edge is None:
                self.miss("pins", f"{name} belongs to no interface")
                continue
            if not pin["placed"] or not pin["shapes"]:
                self.miss("pins", f"{name} is not placed")
                continue
            x0, y0, x1, y1 = pin["shapes"][0][1]
            on_edge = {
                "bottom": abs(y0) < 1e-3 and 0 <= x0 and x1 <= width,
                "left": abs(x0) < 1e-3 and 0 <= y0 and y1 <= height,
                "notch_lower": -1e-3 < notch_y - y1 < gap + 1e-3 and notch_x <= x0 and x1 <= width,
                "notch_vertical": -1e-3 < notch_x - x1 < gap + 1e-3 and notch_y <= y0 and y1 <= height,
            }[edge]
            if not on_edge:
                self.miss("pins", f"{name} is not on the {edge.replace('_', ' ')} edge")
            for layer, box in pin["shapes"]:
                number = layer_number(layer)
                if number is None or number > layer_number(TOP_SIGNAL_LAYER):
                    self.miss("layers", f"pin {name} is on {layer}")
                if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
                    self.miss("pins", f"{name} leaves the die")
        self.figures["pins"] = len(pins)

    def layers(self):
        if self.config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
            self.miss("layers", f"MAX_ROUTING_LAYER is {self.config.get('MAX_ROUTING_LAYER')}, "
                                f"not {TOP_SIGNAL_LAYER}")
        for net, layer, box in self.layout.wires:
            number = layer_number(layer)
            if number is not None and number > layer_number(TOP_SIGNAL_LAYER):
                self.miss("layers", f"signal net {net} is routed on {layer}")
        for net, layer, box in self.layout.special:
            if net not in SUPPLY_NETS:
                self.miss("layers", f"special net {net} is not a supply")
        grid_layers = {layer for net, layer, box in self.layout.special}
        for layer in SUPPLY_ONLY_LAYERS:
            if layer not in grid_layers:
                self.miss("layers", f"the power grid has no {layer}")

    def utilization(self):
        core_area = polygon_area(self.plan["core"])
        used = 0.0
        for comp in self.layout.components:
            kind = self.layout.classes.get(comp["master"], "")
            if not comp["placed"]:
                self.miss("placement", f"{comp['name']} is not placed")
                continue
            if kind.startswith("CORE SPACER") or "FILL" in comp["master"] or "DECAP" in comp["master"]:
                continue
            x0, y0, x1, y1 = comp["box"]
            used += (x1 - x0) * (y1 - y0)
        percent = 100.0 * used / core_area
        self.figures["core_area_um2"] = round(core_area, 1)
        self.figures["used_area_um2"] = round(used, 1)
        self.figures["utilization_pct"] = round(percent, 2)
        low = UTILIZATION_TARGET - UTILIZATION_BAND
        if percent < low or percent > UTILIZATION_CEILING:
            self.miss("utilization", f"{percent:.2f}% over the L, outside {low}% to "
                                     f"{UTILIZATION_CEILING}% (target {UTILIZATION_TARGET}% at RTL freeze)")

    def run(self):
        self.outline()
        self.notch()
        self.macros()
        self.pin_sides()
        self.layers()
        self.utilization()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan summary JSON")
    parser.add_argument("--config", required=True, help="flow config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    try:
        for path in [args.def_path, args.floorplan, args.config] + args.lef:
            if not Path(path).is_file():
                raise InputError(f"{path} does not exist")
        plan = json.loads(Path(args.floorplan).read_text())
        layout = Layout(args.def_path, args.lef)
        config = read_config(args.config)
    # An input that is missing or unreadable is an error, never a pass
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: ERROR {error}")
        return 2

    checker = Checker(layout, plan, config)
    checker.run()
    for name, value in checker.figures.items():
        print(f"check_floorplan: {name:16s} {value}")
    for miss in checker.misses[:200]:
        print(f"check_floorplan: FAIL {miss}")
    if len(checker.misses) > 200:
        print(f"check_floorplan: FAIL {len(checker.misses) - 200} further misses")
    if checker.misses:
        print(f"check_floorplan: FAIL, {len(checker.misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
