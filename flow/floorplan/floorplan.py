#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py : L-shaped outline, macro slots and pin spans
# ----------------------------------------------------------------------------
"""Floorplan of sueca_tsu for the layout flow."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The first placement of the full netlist, with scan flops, port buffers and
# taps, used 20,821 um2 of cells and macros. At the specification's 52% over
# the L the core needs 40,040 um2, which a 322 x 161 bounding box holds after
# its 1 to 2 um margins.
DIE_WIDTH = 322.0
DIE_HEIGHT = 161.0
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.50
CORE_MARGIN = 1.0

# ASAP7 placement grid and the M4 tracks that the macro pins sit on
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MANUFACTURING_GRID = 0.001
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
MACRO_PIN_WIDTH = 0.024

# ----------------------------------------------------------------------------
# Macro spacing
# ----------------------------------------------------------------------------

MACRO_HALO = 1.0
EDGE_CLEARANCE = 14.0
BANK_CHANNEL = 20.0
BANK_PAIR_GAP = 16.0
TOP_CHANNEL = 16.0
PAYLOAD_GAP_MIN = 30.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Macro groups whose pin column is kept clear of the M5 tracks
PIN_COLUMN_GROUPS = {"task_table"}

HORIZONTAL_PIN_LAYER = "M4"
VERTICAL_PIN_LAYER = "M5"
PIN_TRACK_PITCH = 0.048
PIN_MIN_TRACKS = 3

# The router takes the outside of the L for an obstruction of wide metal, so
# pins on the notch edges stop the M4 and M5 wide-metal spacing short of it
NOTCH_PIN_GAP = 0.072

MASTERS = {
    "bank": "fakeram_256x64",
    "payload": "fakeram_256x64",
    "pool": "fakeram7_256x32",
    "task_table": "fakeregfile_128x64",
}

# Instance paths as the flat netlist names them. Any wrapper levels may lie
# between the unit's generate block and the macro.
PATTERNS = {
    "bank": r"^gen_bank\[{i}\]\.u_bank\..*u_macro$",
    "payload": r"^u_dispatch\.gen_payload\[{i}\]\..*u_macro$",
    "pool": r"^u_pool\.gen_macro\[{i}\]\..*u_macro$",
    "task_table": r"^u_task_table\.gen_macro\[{i}\]\..*u_macro$",
}


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def fmt(value):
    return f"{round(value, 3):.3f}"


def read_macro_size(lef_path, master):
    text = Path(lef_path).read_text()
    block = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    if not block:
        sys.exit(f"floorplan: {master} not found in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def pin_side(orientation):
    # fakeram and fakeregfile pins all lie on the cell's left edge
    return "left" if orientation in ("R0", "MX") else "right"


class Floorplan:
    def __init__(self, sizes):
        self.sizes = sizes
        self.slots = []
        self.derive_outline()
        self.place_payload()
        self.place_banks()
        self.place_top_row()
        self.derive_pin_spans()

    # ------------------------------------------------------------------------
    # Die and core
    # ------------------------------------------------------------------------

    def derive_outline(self):
        width, height = DIE_WIDTH, DIE_HEIGHT
        self.notch_x = round(width * (1.0 - NOTCH_WIDTH_SHARE), 3)
        self.notch_y = round(height * (1.0 - NOTCH_HEIGHT_SHARE), 3)
        self.die = [(0.0, 0.0), (width, 0.0), (width, self.notch_y),
                    (self.notch_x, self.notch_y), (self.notch_x, height),
                    (0.0, height)]

        # Core edges lie on the site and row grid. The bottom and top edges
        # also put the pins of macros that are flush with them on M4 tracks:
        # upright macros need the edge on a track pitch, flipped ones half a
        # pitch off it.
        self.core_left = snap_up(CORE_MARGIN, SITE_WIDTH)
        self.core_right = snap_down(width - CORE_MARGIN, SITE_WIDTH)
        self.core_bottom = self.row_edge(CORE_MARGIN, 0.0, +1)
        self.core_top = self.row_edge(height - CORE_MARGIN, M4_PITCH / 2, -1)
        self.core_notch_x = snap_down(self.notch_x - CORE_MARGIN, SITE_WIDTH)
        self.core_notch_y = snap_down(self.notch_y - CORE_MARGIN, ROW_HEIGHT)
        self.core = [(self.core_left, self.core_bottom),
                     (self.core_right, self.core_bottom),
                     (self.core_right, self.core_notch_y),
                     (self.core_notch_x, self.core_notch_y),
                     (self.core_notch_x, self.core_top),
                     (self.core_left, self.core_top)]

    @staticmethod
    def row_edge(start, residue, direction):
        row = round(snap_up(start, ROW_HEIGHT) / ROW_HEIGHT) if direction > 0 \
            else round(snap_down(start, ROW_HEIGHT) / ROW_HEIGHT)
        while round(row * ROW_HEIGHT * 1000) % round(M4_PITCH * 1000) != round(residue * 1000):
            row += direction
        return round(row * ROW_HEIGHT, 3)

    @staticmethod
    def on_track(y, height, orientation):
        # Pin centres lie on the M4 grid in the cell's own coordinates, and
        # the cell height is a whole number of pitches.
        flipped = orientation in ("MX", "R180")
        pin = M4_OFFSET if not flipped else height - M4_OFFSET
        track = M4_OFFSET + math.floor(round((y + pin - M4_OFFSET) / M4_PITCH, 6)) * M4_PITCH
        return round(track - pin, 3)

    @staticmethod
    def polygon_area(points):
        total = 0.0
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            total += x0 * y1 - x1 * y0
        return abs(total) / 2.0

    @staticmethod
    def between_tracks(x, width, orientation):
        # The register file's pin edge is the densest. Where an M5 track
        # ran through its pins, the router took that one track for many of
        # them and left hundreds of spacing faults, so its pin column is set
        # midway between two tracks. Macros with pins on the left move left,
        # the others right, away from a neighbour that abuts them.
        pins_right = pin_side(orientation) == "right"
        centre = x + width - MACRO_PIN_WIDTH / 2 if pins_right else x + MACRO_PIN_WIDTH / 2
        target = M5_OFFSET + M5_PITCH / 2
        if pins_right:
            steps = math.ceil(round((centre - target) / M5_PITCH, 6))
        else:
            steps = math.floor(round((centre - target) / M5_PITCH, 6))
        return round(x + target + steps * M5_PITCH - centre, 3)

    def add_slot(self, group, index, x, y, orientation):
        master = MASTERS[group]
        width, height = self.sizes[master]
        if group in PIN_COLUMN_GROUPS:
            x = self.between_tracks(x, width, orientation)
        self.slots.append({
            "group": group,
            "index": index,
            "master": master,
            "pattern": PATTERNS[group].format(i=index),
            "x": round(snap_down(x, MANUFACTURING_GRID), 3),
            "y": self.on_track(round(y, 3), height, orientation),
            "width": width,
            "height": height,
            "orientation": orientation,
            "pins": pin_side(orientation),
        })

    # ------------------------------------------------------------------------
    # Address banks along the bottom edge
    # ------------------------------------------------------------------------

    def place_banks(self):
        width, height = self.sizes[MASTERS["bank"]]
        payload_width, _ = self.sizes[MASTERS["payload"]]
        pair_width = 2 * width + BANK_CHANNEL

        # The pairs stand in one row, flush with the right core edge and a
        # clearance apart. What is left between the row and the lower payload
        # macro holds the configuration logic and the bottom pins.
        row_width = 4 * pair_width + 3 * BANK_PAIR_GAP
        row_left = round(self.core_right - row_width, 3)
        gap = row_left - (self.core_left + payload_width)
        if gap < EDGE_CLEARANCE + 2 * MACRO_HALO:
            sys.exit(f"floorplan: bank row leaves {gap:.2f} um beside the payload store")
        self.bank_gap = gap
        for pair in range(4):
            left = row_left + pair * (pair_width + BANK_PAIR_GAP)
            self.add_slot("bank", 2 * pair, left, self.core_bottom, "MY")
            self.add_slot("bank", 2 * pair + 1, left + width + BANK_CHANNEL,
                          self.core_bottom, "R0")
        self.bank_top = self.core_bottom + height

    # ------------------------------------------------------------------------
    # Payload store at the left edge
    # ------------------------------------------------------------------------

    def place_payload(self):
        _, height = self.sizes[MASTERS["payload"]]

        # One macro in each left corner, address pins towards the middle,
        # where the dispatch stage and its pins sit.
        lower_y = self.core_bottom
        upper_y = self.core_top - height
        if upper_y - (lower_y + height) < PAYLOAD_GAP_MIN:
            sys.exit("floorplan: no room for the dispatch pins between the payload macros")
        self.add_slot("payload", 0, self.core_left, lower_y, "MY")
        self.add_slot("payload", 1, self.core_left, upper_y, "R180")
        self.dispatch_span = (lower_y + height, upper_y)

    # ------------------------------------------------------------------------
    # Task table and successor pool against the top edge
    # ------------------------------------------------------------------------

    def place_pairs(self, group, right_edge):
        # Two pairs whose pins face a channel, flipped so that address and
        # control pins sit low, towards the logic below.
        width, height = self.sizes[MASTERS[group]]
        y = self.core_top - height
        left = round(right_edge - (4 * width + 2 * TOP_CHANNEL), 3)
        x = left
        for pair in range(2):
            self.add_slot(group, 2 * pair, x, y, "R180")
            x += width + TOP_CHANNEL
            self.add_slot(group, 2 * pair + 1, x, y, "MX")
            x += width
        return left

    def place_top_row(self):
        pool_left = self.place_pairs("pool", self.core_notch_x)
        table_left = self.place_pairs("task_table", pool_left)
        payload_right = self.core_left + self.sizes[MASTERS["payload"]][0]
        if table_left - payload_right < EDGE_CLEARANCE + 2 * MACRO_HALO:
            sys.exit("floorplan: task table crowds the upper payload macro")

    # ------------------------------------------------------------------------
    # Pin spans, along die edges and clear of macros
    # ------------------------------------------------------------------------

    def derive_pin_spans(self):
        pool = [s for s in self.slots if s["group"] == "pool"]
        pool_bottom = min(s["y"] for s in pool)
        first_bank = min(s["x"] for s in self.slots if s["group"] == "bank")
        payload_right = self.core_left + self.sizes[MASTERS["payload"]][0]
        self.centroid = self.l_centroid()

        self.spans = [
            {"name": "descriptor", "edge": "notch_lower",
             "patterns": ["desc_valid", "desc_ready", "desc_data*"],
             "layer": VERTICAL_PIN_LAYER, "fixed": self.notch_y,
             "from": self.notch_x + 2.0, "to": DIE_WIDTH - 2.0},
            {"name": "completion", "edge": "notch_vertical",
             "patterns": ["cmpl_valid", "cmpl_ready", "cmpl_data*"],
             "layer": HORIZONTAL_PIN_LAYER, "fixed": self.notch_x,
             "from": self.notch_y + 2.0, "to": pool_bottom - MACRO_HALO},
            {"name": "dispatch", "edge": "left",
             "patterns": ["disp_valid", "disp_credit", "disp_data*"],
             "layer": HORIZONTAL_PIN_LAYER, "fixed": 0.0,
             "from": self.dispatch_span[0] + MACRO_HALO,
             "to": self.dispatch_span[1] - MACRO_HALO},
            {"name": "configuration", "edge": "bottom",
             "patterns": ["apb_pclk", "apb_presetn", "apb_psel", "apb_penable",
                          "apb_pwrite", "apb_pready", "apb_pslverr",
                          "apb_paddr*", "apb_pwdata*", "apb_prdata*",
                          "core_rst_n", "scan_en", "scan_in*", "scan_out*"],
             "layer": VERTICAL_PIN_LAYER, "fixed": 0.0,
             "from": payload_right + 2 * MACRO_HALO,
             "to": first_bank - 2 * MACRO_HALO},
        ]

        # The core clock enters at the bottom edge, at the point nearest the
        # centre of mass of the L that is clear of macros.
        clock_x = self.nearest_free_bottom(self.centroid[0])
        self.spans.append({"name": "core_clock", "edge": "bottom",
                           "patterns": ["core_clk"], "layer": VERTICAL_PIN_LAYER,
                           "fixed": 0.0, "from": clock_x, "to": clock_x})

    def nearest_free_bottom(self, target):
        blocked = sorted((s["x"] - 2 * MACRO_HALO, s["x"] + s["width"] + 2 * MACRO_HALO)
                         for s in self.slots if s["y"] <= self.core_bottom + 0.001)
        candidates = [target]
        for low, high in blocked:
            candidates += [low, high]
        free = [x for x in candidates
                if self.core_left <= x <= self.core_right
                and not any(low < x < high for low, high in blocked)]
        best = min(free, key=lambda x: abs(x - target))
        return snap_down(best, PIN_TRACK_PITCH)

    def l_centroid(self):
        full = DIE_WIDTH * DIE_HEIGHT
        notch_w = DIE_WIDTH - self.notch_x
        notch_h = DIE_HEIGHT - self.notch_y
        notch = notch_w * notch_h
        cx = (full * DIE_WIDTH / 2 - notch * (self.notch_x + notch_w / 2)) / (full - notch)
        cy = (full * DIE_HEIGHT / 2 - notch * (self.notch_y + notch_h / 2)) / (full - notch)
        return cx, cy

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def summary(self):
        return {
            "die": self.die,
            "core": self.core,
            "notch": [self.notch_x, self.notch_y, DIE_WIDTH, DIE_HEIGHT],
            "core_area_um2": round(self.polygon_area(self.core), 3),
            "die_area_um2": round(self.polygon_area(self.die), 3),
            "macro_halo": MACRO_HALO,
            "edge_clearance": EDGE_CLEARANCE,
            "bank_channel": BANK_CHANNEL,
            "top_channel": TOP_CHANNEL,
            "notch_pin_gap": NOTCH_PIN_GAP,
            "centroid": [round(v, 3) for v in self.centroid],
            "slots": self.slots,
            "spans": self.spans,
        }

    def write_make(self, path):
        die = " ".join(f"{fmt(x)} {fmt(y)}" for x, y in self.die)
        core = " ".join(f"{fmt(x)} {fmt(y)}" for x, y in self.core)
        Path(path).write_text(
            "# generated by flow/floorplan/floorplan.py\n"
            f"export DIE_AREA  = {die}\n"
            f"export CORE_AREA = {core}\n")

    def write_tcl(self, path, summary_path):
        lines = [
            "# generated by flow/floorplan/floorplan.py",
            "",
            f"set floorplan_halo     {fmt(MACRO_HALO)}",
            f"set floorplan_notch    {{{fmt(self.notch_x)} {fmt(self.notch_y)} "
            f"{fmt(DIE_WIDTH)} {fmt(DIE_HEIGHT)}}}",
            f"set floorplan_pitch    {fmt(PIN_TRACK_PITCH)}",
            f"set floorplan_tracks   {PIN_MIN_TRACKS}",
            f"set floorplan_notch_gap {fmt(NOTCH_PIN_GAP)}",
            "",
            "# macro slots: group index master pattern x y orientation",
            "set floorplan_slots {",
        ]
        for slot in self.slots:
            lines.append(
                f"  {{{slot['group']} {slot['index']} {slot['master']} "
                f"{{{slot['pattern']}}} {fmt(slot['x'])} {fmt(slot['y'])} "
                f"{slot['orientation']}}}")
        lines += ["}", "", "# pin spans: name edge layer fixed from to patterns",
                  "set floorplan_spans {"]
        for span in self.spans:
            lines.append(
                f"  {{{span['name']} {span['edge']} {span['layer']} "
                f"{fmt(span['fixed'])} {fmt(span['from'])} {fmt(span['to'])} "
                f"{{{' '.join(span['patterns'])}}}}}")
        lines += ["}", ""]
        Path(path).write_text("\n".join(lines))
        Path(summary_path).write_text(json.dumps(self.summary(), indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True, help="platform LEF folder")
    parser.add_argument("--make", required=True, help="make fragment with the die and core polygons")
    parser.add_argument("--tcl", required=True, help="macro slots and pin spans for the floorplan scripts")
    parser.add_argument("--json", required=True, help="summary for the floorplan check")
    args = parser.parse_args()

    sizes = {}
    for master in set(MASTERS.values()):
        sizes[master] = read_macro_size(Path(args.lef_dir) / f"{master}.lef", master)

    plan = Floorplan(sizes)
    plan.write_make(args.make)
    plan.write_tcl(args.tcl, args.json)

    macro_area = sum(s["width"] * s["height"] for s in plan.slots)
    print(f"floorplan: core {plan.polygon_area(plan.core):.1f} um2, "
          f"macros {macro_area:.1f} um2, bank gap {plan.bank_gap:.2f} um")


if __name__ == "__main__":
    main()
