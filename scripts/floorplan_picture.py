#!/usr/bin/env python3
# Placement picture with the lane slices

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LANE_COLORS = [0x2f5fb3, 0x7fb2f0, 0x1b8a6b, 0x86d3b6, 0x24607f, 0x9fd3e8, 0x4a8a1f, 0xb9dc86]
GROUPS = [
    ("estimator", "estimator", 0xe5650f),
    ("stats", "statistics controller", 0xc2257f),
    ("control", "coefficient bank, loop controller", 0x7a63b8),
    ("axi", "AXI slave, register block", 0xd9a21b),
    ("other", "buffers, clock tree, tap bus", 0xcdcdcd),
    ("sram", "statistics SRAMs", 0x3c3c3c),
]
INK = 0x111111
PAPER = 0xffffff
TEXT = 3.6


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = []
    components = []
    inside = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
            statement = ""
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die, components


def read_slices(path):
    slices = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        lane, _, direction = int(words[0]), words[1], words[2]
        slices.setdefault(lane, []).append((direction, *map(float, words[3:7])))
    return slices


def group_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    lane = re.match(r"lanes\[(\d+)\]\.", name)
    if lane:
        return f"lane{lane.group(1)}"
    if master.startswith("fakeram"):
        return "sram"
    for prefix, group in (("u_estimator.", "estimator"), ("u_stats.", "stats"), ("u_bank.", "control"),
                          ("u_loop.", "control"), ("u_registers.", "axi"), ("u_axi.", "axi")):
        if name.startswith(prefix):
            return group
    return "other"


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, color, frame=None, hollow=False, width=1, pattern=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color, frame if frame is not None else color, 1 if hollow else pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def arrow(self, layer, points, width=0.7, head=2.4):
        (xa, ya), (xb, yb) = points[-2], points[-1]
        length = max(abs(xb - xa), abs(yb - ya))
        ux, uy = (xb - xa) / length, (yb - ya) / length
        base = (xb - ux * head, yb - uy * head)
        self.path(layer, points[:-1] + [base], width)
        self.polygon(layer, [(xb, yb), (base[0] - uy * head * 0.6, base[1] + ux * head * 0.6),
                             (base[0] + uy * head * 0.6, base[1] - ux * head * 0.6)])

    def text(self, ink, paper, words, x, y, size=TEXT, anchor="left", rotate=False):
        region = self.font.text(words.upper(), self.layout.dbu, size)
        box = region.bbox()
        shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
        shift = db.Trans(db.Vector(int(x / self.layout.dbu) + shift_x, int(y / self.layout.dbu) - box.height() // 2))
        region.transform(shift)
        if rotate:
            centre = region.bbox().center()
            region.transform(db.Trans(db.Vector(centre.x, centre.y)) * db.Trans(1, False, 0, 0)
                             * db.Trans(db.Vector(-centre.x, -centre.y)))
        if paper is not None:
            self.top.shapes(paper).insert(db.Region(region.bbox()).sized(int(0.5 / self.layout.dbu)))
        self.top.shapes(ink).insert(region)

    def inset(self, layers, window, magnification, x, y):
        x0, y0, x1, y1 = window
        clip = db.Region(db.Box(*(int(round(value / self.layout.dbu)) for value in window)))
        cell = self.layout.create_cell("inset")
        for layer in layers:
            cell.shapes(layer).insert(db.Region(self.top.shapes(layer)) & clip)
        self.top.insert(db.DCellInstArray(cell.cell_index(),
                                          db.DCplxTrans(magnification, 0, False, x - magnification * x0,
                                                        y - magnification * y0)))
        return lambda px, py: (x + magnification * (px - x0), y + magnification * (py - y0))

    def save(self, path, extent, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.show_layout(self.layout, True)
        view.active_cellview().cell = self.top
        view.clear_layers()
        for layer, color, frame, pattern, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = layer
            node.source_cellview = index
            node.fill_color = color
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        x0, y0, x1, y1 = extent
        height = int(round(width * (y1 - y0) / (x1 - x0)))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        view.save_image(str(path), width, height)
        return height


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells by unit, with the lane slices and the data flow.")
    parser.add_argument("--def", dest="def_file", default="build/ical/eco.def")
    parser.add_argument("--slices", default="build/ical/slices.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--out", default="doc/floorplan.png")
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    lef_files = sorted(Path(args.lef_dir).glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [Path(args.lef_dir) / "fakeram_256x64.lef"]
    sizes = read_sizes(lef_files)
    die, components = read_def(args.def_file)
    slices = read_slices(args.slices)
    if not die or not components or len(slices) != 8:
        sys.exit(f"floorplan_picture: FAIL {args.def_file} or {args.slices} gave no die, no cells or not eight slices")
    print(f"floorplan_picture: {len(components)} components from {args.def_file}, {len(sizes)} masters")

    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    x_mid, y_mid = width / 2, height / 2
    picture = Picture()

    # Make the layers, bottom up
    outline = picture.layer(0xf4f4f4, frame=0x000000, width=2)
    notch = picture.layer(0xb0b0b0, frame=0x888888, pattern=5)
    group_layers = {}
    for group, _, color in GROUPS[:-2]:
        group_layers[group] = picture.layer(color)
    group_layers["other"] = picture.layer(GROUPS[-2][2])
    for lane, color in enumerate(LANE_COLORS):
        group_layers[f"lane{lane}"] = picture.layer(color)
    group_layers["sram"] = picture.layer(GROUPS[-1][2])
    slice_frames = picture.layer(0xffffff, frame=INK, hollow=True, width=2)
    flow = picture.layer(INK)
    thin_flow = picture.layer(INK)
    paper = picture.layer(PAPER, frame=0x666666)
    ink = picture.layer(INK)
    white_ink = picture.layer(PAPER)

    # Draw the outline and notch
    picture.polygon(outline, die)
    picture.box(notch, 0, 0, x_mid, y_mid)

    # Draw cells by unit
    counts = {}
    missing = set()
    for name, master, x, y, orient in components:
        group = group_of(name, master)
        if group is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        picture.box(group_layers[group], x, y, x + cell_width, y + cell_height)
        counts[group] = counts.get(group, 0) + 1
        if group == "sram":
            index = re.search(r"u_sram(\d+)", name)
            picture.text(white_ink, None, f"SRAM {index.group(1) if index else ''}", x + cell_width / 2,
                         y + cell_height / 2, anchor="centre", rotate=True)
    if missing:
        sys.exit(f"floorplan_picture: FAIL no LEF size for {', '.join(sorted(missing))}")
    print("floorplan_picture: cells by unit " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))

    # Draw slices and data flow
    for lane in sorted(slices):
        boxes = slices[lane]
        for _, x0, y0, x1, y1 in boxes:
            picture.box(slice_frames, x0, y0, x1, y1)
        direction, x0, y0, x1, y1 = boxes[0]
        point = (x0, (y0 + y1) / 2) if direction == "east" else ((x0 + x1) / 2, y0)
        points = [point]
        jog = 0.9 * max(lane - 4, 0)
        for number, (direction, x0, y0, x1, y1) in enumerate(boxes):
            last = number == len(boxes) - 1
            if direction == "east":
                y = (y0 + y1) / 2
                if abs(points[-1][1] - y) > 1e-6:
                    points.append((points[-1][0], y))
                points.append((x1 + (2.0 if last else -jog), y))
            else:
                x = (x0 + x1) / 2
                if abs(points[-1][0] - x) > 1e-6:
                    points.append((x, points[-1][1]))
                points.append((x, y1))
        # Slots 4 to 7 enter through the notch's north edge, below their corner pieces
        direction, x0, y0, x1, y1 = boxes[0]
        if lane >= 4:
            x = (x0 + x1) / 2
            points = [(x, y0 - 6.0), (x, points[0][1] if direction == "east" else y1)] + points[1:]
        else:
            points = [(points[0][0] - 6.0, points[0][1])] + points[1:]
        picture.arrow(flow, points)
        picture.arrow(thin_flow, points, width=0.28, head=1.0)
        east = boxes[-1]
        picture.text(ink, paper, f"lane {lane}", east[1] + 1.5, (east[2] + east[4]) / 2 + 2.2)

    # Label the control regions
    picture.text(ink, paper, "estimator band", 160, height - 6.5, anchor="centre")
    picture.text(ink, paper, "AXI strip", 50, height - 6.5, anchor="centre")
    picture.text(ink, paper, "coefficient bank, loop controller", 38, y_mid + 9.0, anchor="centre")
    picture.text(ink, paper, "notch", x_mid / 2, y_mid / 2 + 4.0, anchor="centre", size=4.0)
    picture.text(ink, paper, "converter's retimer", x_mid / 2, y_mid / 2 - 2.5, anchor="centre")

    # Label the ports
    picture.text(ink, None, "adc_data 0-3", x_mid - 8.0, 3.0, anchor="right")
    picture.text(ink, None, "adc_data 4-7", x_mid - 24.0, y_mid - 10.0, anchor="right")
    picture.text(ink, None, "ddc_data", width + 6.5, height / 2, anchor="centre", rotate=True)
    for x, label in ((14.0, "scan"), (62.0, "AXI, aclk")):
        picture.arrow(flow, [(x, height + 9.0), (x, height + 0.5)])
        picture.text(ink, None, label, x + 2.5, height + 6.5)

    # Enlarge the corner of lanes 4 to 7
    corner = (76.0, 70.0, 102.0, 100.0)
    magnification = 2.5
    inset_x = width + 20.0
    inset_y = height - 4.0 - magnification * (corner[3] - corner[1])
    drawn = [outline, notch] + list(group_layers.values()) + [slice_frames, thin_flow]
    place = picture.inset(drawn, corner, magnification, inset_x, inset_y)
    frames = picture.layer(0xffffff, frame=0x555555, hollow=True, width=2)
    picture.box(frames, *corner)
    x0, y0 = place(corner[0], corner[1])
    x1, y1 = place(corner[2], corner[3])
    picture.box(frames, x0, y0, x1, y1)
    picture.text(ink, None, f"corner, {magnification:g} times", (x0 + x1) / 2, y1 + 3.5, anchor="centre")
    for lane in range(4, 8):
        _, bx0, by0, bx1, by1 = slices[lane][-2]
        label_x, label_y = place(bx0 + 1.2, (by0 + by1) / 2)
        picture.text(ink, paper, str(lane), label_x, label_y, size=3.0)

    # Draw the legend, lanes first
    entries = [(f"lane {lane}", color) for lane, color in enumerate(LANE_COLORS)] + \
              [(label, color) for _, label, color in GROUPS]
    legend_layers = {}
    for number, (label, color) in enumerate(entries + [("lane slice", None), ("data flow", None)]):
        x = width + (14.0 if number < 8 else 46.0)
        y = inset_y - 10.0 - 7.2 * (number % 8)
        if label == "lane slice":
            picture.box(slice_frames, x, y - 2.0, x + 5.0, y + 2.0)
        elif label == "data flow":
            picture.arrow(flow, [(x, y), (x + 5.0, y)], head=1.8)
        else:
            if color not in legend_layers:
                legend_layers[color] = picture.layer(color, frame=0x666666)
            picture.box(legend_layers[color], x, y - 2.0, x + 5.0, y + 2.0)
        picture.text(ink, None, label, x + 7.0, y)

    # Name the layout by its sum
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:12]
    picture.text(ink, None, f"{args.def_file} sum {digest}", width + 14.0, -4.0, size=2.6)

    extent = (-4.0, -10.0, width + 140.0, height + 12.0)
    pixels = picture.save(args.out, extent, args.width)
    print(f"floorplan_picture: wrote {args.out}, {args.width} x {pixels} pixels, layout sum {digest}")


if __name__ == "__main__":
    main()
