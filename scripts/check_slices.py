#!/usr/bin/env python3
"""Lane slice check of ical"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, ORIENT_SWAPS, platform_lefs, read_lefs, read_settings, read_slices  # noqa: E402

STAGE_TOLERANCE = 0.5


def locate(boxes, x, y):
    """Index of the box that holds a point, and the distance along the flow before that box."""
    done = 0.0
    for index, (direction, x0, y0, x1, y1) in enumerate(boxes):
        if x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6:
            return index, done
        done += (x1 - x0) if direction == "east" else (y1 - y0)
    return None, None


def span(boxes, box):
    """Distances along the flow of a cell's near and far sides, from the box that holds its centre."""
    index, done = locate(boxes, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if index is None:
        return None
    direction, x0, y0, x1, y1 = boxes[index]
    if direction == "east":
        return done + box[0] - x0, done + box[2] - x0
    return done + box[1] - y0, done + box[3] - y0


def inside(boxes, box):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
    return all(locate(boxes, x, y)[0] is not None for x, y in corners)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--slices", default="build/ical/slices.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pattern = re.compile(settings["lanes(register_pattern)"])
    register_master = re.compile(settings["lanes(register_master)"])
    slices = read_slices(arguments.slices)
    print("reading %s" % arguments.def_file)
    design = Def(arguments.def_file)
    masters = read_lefs(platform_lefs(settings["sram_master"]))

    failures = []
    stages = {}
    outside = []
    unplaced = []
    for name, entry in design.components.items():
        if not register_master.search(entry["master"]):
            continue
        match = pattern.search(name)
        if not match:
            continue
        lane, edge = int(match.group(1)), int(match.group(3))
        if entry["x"] is None:
            unplaced.append(name)
            continue
        master = masters[entry["master"]]
        width, height = master["width"], master["height"]
        if entry["orient"] in ORIENT_SWAPS:
            width, height = height, width
        x, y = design.um(entry["x"]), design.um(entry["y"])
        box = (x, y, x + width, y + height)
        boxes = slices.get(lane, [])
        if not inside(boxes, box):
            outside.append("%s at (%.2f, %.2f)" % (name, x, y))
            continue
        start, end = span(boxes, box)
        stages.setdefault(lane, {}).setdefault(edge, []).append((start, end, name))

    count = sum(len(entries) for lanes in stages.values() for entries in lanes.values())
    print("registers: %d in %d lanes, %d outside their slice, %d unplaced" % (count, len(stages), len(outside), len(unplaced)))
    if outside or unplaced:
        failures.append("lane registers outside their slice")
        for line in (outside + unplaced)[:10]:
            print("FAIL: outside or unplaced: %s" % line)
    if count == 0:
        failures.append("no lane register found")

    for lane in sorted(stages):
        edges = sorted(stages[lane])
        spans = []
        for edge in edges:
            entries = stages[lane][edge]
            spans.append((edge, min(entry[0] for entry in entries), max(entry[1] for entry in entries)))
        summary = " ".join("%d:%.1f-%.1f" % span for span in spans)
        order_ok = True
        for (edge, low, high), (next_edge, next_low, next_high) in zip(spans, spans[1:]):
            if high > next_low + STAGE_TOLERANCE:
                order_ok = False
                print("FAIL: lane %d edge %d reaches %.2f um along the flow, past edge %d from %.2f um"
                      % (lane, edge, high, next_edge, next_low))
        if not order_ok:
            failures.append("lane %d out of stage order" % lane)
        print("%s: lane %d stages along the flow (um) %s" % ("pass" if order_ok else "FAIL", lane, summary))

    for group, entry in design.groups.items():
        match = re.fullmatch(r"lane_registers_(\d+)", group)
        if not match:
            continue
        lane = int(match.group(1))
        region = design.regions.get(entry["region"], [])
        bad = [box for box in region if not inside(slices.get(lane, []), tuple(design.um(value) for value in box))]
        print("%s: fence %s holds %d registers, %d of its %d boxes outside the slice"
              % ("pass" if not bad else "FAIL", entry["region"], len(entry["members"]), len(bad), len(region)))
        if bad:
            failures.append("fence of lane %d leaves its slice" % lane)

    if failures:
        print("check_slices: %d failed" % len(failures))
        return 1
    print("check_slices: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
