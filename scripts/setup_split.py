#!/usr/bin/env python3
"""Setup paths under two timing set-ups, split into clock, cells and wires"""

import argparse
import json
import re
import sys
from pathlib import Path

LONG_WIRE_FF = 5.0
SLOW_EDGE_PS = 100.0


def fail(message):
    print(f"setup_split: FAIL {message}")
    sys.exit(1)


PIN_LINE = re.compile(r"^\s*([-0-9. ]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TERM_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)?\s*(clock uncertainty|clock reconvergence pessimism|library setup time"
                       r"|data required time|data arrival time|slack \(\w+\))\s*$")


def read_path(folder, index):
    """The path's points and check terms from the full report, in ps, and its structure from the JSON."""
    json_file = folder / f"{index}.json"
    report_file = folder / f"{index}.rpt"
    for file in (json_file, report_file):
        if not file.exists():
            fail(f"no {file}")
    checks = json.loads(json_file.read_text()).get("checks", [])
    if len(checks) != 1:
        fail(f"{json_file} holds {len(checks)} paths, not one")
    path = checks[0]

    points = []
    terms = {}
    for line in report_file.read_text().splitlines():
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            if len(numbers) < 3:
                fail(f"{report_file}: no slew, delay and time in: {line.strip()}")
            points.append({"pin": match.group(3), "cell": match.group(4), "edge": match.group(2),
                           "slew": numbers[-3], "time": numbers[-1]})
            continue
        match = TERM_LINE.match(line)
        if match:
            name = match.group(3).split(" (")[0]
            terms.setdefault(name, float(match.group(1)))
    launch_count = len(path.get("source_clock_path", []))
    data_count = len(path["source_path"])
    capture_count = len(path.get("target_clock_path", []))
    names = [point["pin"] for key in ("source_clock_path", "source_path", "target_clock_path") for point in path.get(key, [])]
    if [point["pin"] for point in points] != names:
        fail(f"{report_file} and {json_file} do not list the same pins")
    needed = ["data arrival time", "data required time", "slack", "library setup time"]
    if capture_count:
        needed += ["clock uncertainty", "clock reconvergence pessimism"]
    for name in needed:
        if name not in terms:
            fail(f"{report_file} has no line for {name}")
    return {
        "start": path["startpoint"],
        "end": path["endpoint"],
        "launch_clock": points[:launch_count],
        "data": points[launch_count:launch_count + data_count],
        "capture_clock": points[launch_count + data_count:],
        "terms": terms,
    }


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def split(path):
    """Launch and capture clock arrival, cell and wire delay of the data and the check terms, in ps."""
    data = path["data"]
    # A path from a port starts at the port's arrival, input delay included
    launch = path["launch_clock"][-1]["time"] if path["launch_clock"] else data[0]["time"]
    capture = path["capture_clock"][-1]["time"] if path["capture_clock"] else 0.0
    cell = data[0]["time"] - launch
    wire = 0.0
    stages = []
    if path["launch_clock"]:
        stages.append((data[0]["pin"], data[0]["cell"], "cell", cell, path["launch_clock"][-1]["slew"], data[0]["slew"]))
    for before, point in zip(data, data[1:]):
        delay = point["time"] - before["time"]
        kind = "cell" if instance(point["pin"]) and instance(point["pin"]) == instance(before["pin"]) else "wire"
        if kind == "cell":
            cell += delay
        else:
            wire += delay
        stages.append((point["pin"], point["cell"], kind, delay, before["slew"], point["slew"]))
    terms = path["terms"]
    arrival = terms["data arrival time"]
    if abs(data[-1]["time"] - arrival) > 0.015:
        fail(f"the data of {path['end']} end at {data[-1]['time']:.2f} ps, the report at {arrival:.2f} ps")
    return {
        "slack": terms["slack"],
        "launch": launch,
        "cell": cell,
        "wire": wire,
        "capture": capture,
        "crpr": terms.get("clock reconvergence pessimism", 0.0),
        "setup": terms["library setup time"],
        "required": terms["data required time"],
        "stages": stages,
        "start": path["start"],
        "end": path["end"],
        "pins": [point["pin"] for point in data],
        "edges": [point["edge"] for point in data],
    }


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def census_endpoints(folder):
    file = folder / "endpoints.txt"
    if not file.exists():
        fail(f"no {file}")
    kinds = {}
    for line in file.read_text().splitlines():
        if line.startswith("#"):
            continue
        kind, pin, signoff, release = line.split()
        signoff, release = float(signoff), float(release)
        if signoff > 1e6 or release > 1e6:
            continue
        kinds.setdefault(kind, []).append((signoff, release))
    if not kinds:
        fail(f"{file} holds no timed endpoint")
    print("\nsetup_split: every timed setup endpoint at SS, slack under sign-off's set-up and release 1.0.1's, and the loss (ps)")
    print(f"{'kind':<9} {'count':>6} {'sign-off':>9} {'release':>8} {'misses':>7} {'median':>7} {'p90':>7} {'max':>7}")
    for kind, pairs in sorted(kinds.items()):
        losses = [signoff - release for signoff, release in pairs]
        print(f"{kind:<9} {len(pairs):6d} {min(p[0] for p in pairs):9.1f} {min(p[1] for p in pairs):8.1f} "
              f"{sum(1 for p in pairs if p[1] < 0):7d} {percentile(losses, 0.5):7.1f} {percentile(losses, 0.9):7.1f} {max(losses):7.1f}")


def driver_kind(pin, cell):
    """Registers, cells that the layout flow added (no hierarchy, a word and a number) and synthesis cells"""
    if re.match(r"(SDF|DFF)", cell):
        return "register"
    if re.fullmatch(r"[a-z_]+[0-9]+", pin.rsplit("/", 1)[0]):
        return "layout"
    return "synthesis"


def census_drivers(folder):
    file = folder / "drivers.txt"
    if not file.exists():
        fail(f"no {file}")
    flavours = {}
    wires = {}
    for line in file.read_text().splitlines():
        if line.startswith("#"):
            continue
        pin, cell, slew, wire, load = line.split()
        flavour = cell.rsplit("_", 1)[-1]
        flavours.setdefault(flavour, []).append((float(slew), float(wire), driver_kind(pin, cell)))
        wires[pin] = float(wire)
    if not flavours:
        fail(f"{file} holds no driver")
    print(f"\nsetup_split: data drivers by threshold flavour, output slew at SS (ps), and those on more than "
          f"{LONG_WIRE_FF:g} fF of wire")
    print(f"{'flavour':<8} {'drivers':>8} {'median':>7} {'p90':>7} {'> 60':>6} {'> 100':>6} {'> 150':>6} {'long':>6} {'long, > 100':>12}")
    everything = [row for rows in flavours.values() for row in rows]
    for flavour, rows in sorted(flavours.items()) + [("all", everything)]:
        slews = [row[0] for row in rows]
        long_wires = [row for row in rows if row[1] > LONG_WIRE_FF]
        print(f"{flavour:<8} {len(rows):8d} {percentile(slews, 0.5):7.1f} {percentile(slews, 0.9):7.1f} "
              f"{sum(1 for s in slews if s > 60):6d} {sum(1 for s in slews if s > 100):6d} {sum(1 for s in slews if s > 150):6d} "
              f"{len(long_wires):6d} {sum(1 for row in long_wires if row[0] > SLOW_EDGE_PS):12d}")
    slow_long = [row for row in everything if row[1] > LONG_WIRE_FF and row[0] > SLOW_EDGE_PS]
    kinds = {kind: sum(1 for row in slow_long if row[2] == kind) for kind in ("register", "layout", "synthesis")}
    print(f"setup_split: drivers of long nets with slow edges: {kinds['register']} registers, "
          f"{kinds['layout']} cells of the layout flow, {kinds['synthesis']} cells of synthesis")
    return wires


def print_buckets(title, buckets, labels):
    print(f"\nsetup_split: cell arcs of the paths above by {title}, mean delay under sign-off's set-up and release 1.0.1's (ps)")
    print(f"{'':<12} {'arcs':>5} {'sign-off':>9} {'release':>8} {'ratio':>6} {'slew':>6} {'wire fF':>8}")
    for key in labels:
        arcs = buckets.get(key, [])
        if not arcs:
            continue
        plain = sum(arc[0] for arc in arcs) / len(arcs)
        aimed = sum(arc[1] for arc in arcs) / len(arcs)
        slew = sum(arc[2] for arc in arcs) / len(arcs)
        wire = sum(arc[3] for arc in arcs) / len(arcs)
        print(f"{key:<12} {len(arcs):5d} {plain:9.1f} {aimed:8.1f} {aimed / plain:6.2f} {slew:6.1f} {wire:8.2f}")


def stage_buckets(rows, wires):
    """Each cell arc once, by the slew and the wire load that it drives and by its flavour"""
    slew_labels = ["up to 30", "30-60", "60-100", "100-150", "over 150"]
    wire_labels = ["up to 1", "1-5", "5-10", "over 10"]
    by_slew, by_wire, by_flavour = {}, {}, {}
    seen = set()
    for index, lists, end, release, same, own, terms, other, total in rows:
        for plain, aimed in zip(same["stages"], release["stages"]):
            pin, cell, kind, delay, slew_in, slew_out = plain
            if kind != "cell" or pin in seen:
                continue
            if pin not in wires:
                fail(f"{pin} drives a path but has no line in drivers.txt")
            seen.add(pin)
            arc = (delay, aimed[3], slew_out, wires[pin])
            by_slew.setdefault(slew_labels[sum(1 for bound in (30, 60, 100, 150) if slew_out > bound)], []).append(arc)
            by_wire.setdefault(wire_labels[sum(1 for bound in (1, 5, 10) if wires[pin] > bound)], []).append(arc)
            by_flavour.setdefault(cell.rsplit("_", 1)[-1], []).append(arc)
    print_buckets("output slew", by_slew, slew_labels)
    print_buckets("wire load", by_wire, wire_labels)
    print_buckets("threshold flavour", by_flavour, sorted(by_flavour))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder that scripts/setup_split.tcl wrote")
    parser.add_argument("--stages", type=int, default=1, help="endpoints whose stages are listed")
    args = parser.parse_args()

    # Read the endpoints and their three paths
    ends_file = args.folder / "ends.txt"
    if not ends_file.exists():
        fail(f"no {ends_file}")
    ends = [line.split(maxsplit=2) for line in ends_file.read_text().splitlines() if line and not line.startswith("#")]
    if not ends:
        fail(f"{ends_file} lists no endpoint")

    rows = []
    for index, lists, end in ends:
        release = split(read_path(args.folder / "release", index))
        same = split(read_path(args.folder / "same", index))
        own = split(read_path(args.folder / "signoff", index))
        if release["pins"] != same["pins"] or release["edges"] != same["edges"]:
            fail(f"endpoint {index}: the sign-off set-up timed other pins than the release set-up's path")
        terms = {key: release[key] - same[key] for key in ("launch", "cell", "wire", "capture", "crpr", "setup")}
        other = (release["required"] - same["required"]) - terms["capture"] - terms["crpr"] + terms["setup"]
        total = release["slack"] - same["slack"]
        check = -terms["launch"] - terms["cell"] - terms["wire"] + terms["capture"] + terms["crpr"] - terms["setup"] + other
        if abs(check - total) > 0.05:
            fail(f"endpoint {index}: the terms give {check:.2f} ps where the slack moves {total:.2f} ps")
        rows.append((index, lists, end, release, same, own, terms, other, total))

    # Print what each term takes off the slack
    print(f"setup_split: {args.folder}, setup at SS, release 1.0.1 set-up against sign-off's on the same path (ps)")
    print("setup_split: the columns after the slacks are what each term takes off the slack under the release set-up")
    header = f"{'end':>4} {'list':<15} {'release':>8} {'same':>8} {'own':>8} {'total':>8} {'launch':>7} {'cell':>7} {'wire':>7} {'capture':>7} {'check':>6}  endpoint"
    print(header)
    sums = {key: 0.0 for key in ("total", "launch", "cell", "wire", "capture", "check")}
    for index, lists, end, release, same, own, terms, other, total in rows:
        taken = {
            "total": -total,
            "launch": terms["launch"],
            "cell": terms["cell"],
            "wire": terms["wire"],
            "capture": -(terms["capture"] + terms["crpr"]) + 0.0,
            "check": terms["setup"] - other + 0.0,
        }
        for key in sums:
            sums[key] += taken[key]
        print(f"{index:>4} {lists:<15} {release['slack']:8.1f} {same['slack']:8.1f} {own['slack']:8.1f} "
              f"{taken['total']:8.1f} {taken['launch']:7.1f} {taken['cell']:7.1f} {taken['wire']:7.1f} "
              f"{taken['capture']:7.1f} {taken['check']:6.1f}  {end}")
    count = len(rows)
    print(f"{'mean':>4} {'':<15} {'':>8} {'':>8} {'':>8} " + " ".join(
        f"{sums[key] / count:{8 if key == 'total' else 7 if key != 'check' else 6}.1f}" for key in sums))
    clock = max(max(abs(row[6]["launch"]), abs(row[6]["capture"] + row[6]["crpr"])) for row in rows)
    print(f"setup_split: {count} paths, cells take {100 * sums['cell'] / sums['total']:.0f}% of the loss and wires "
          f"{100 * sums['wire'] / sums['total']:.0f}%, clock arrival moves by {clock:.2f} ps at most")

    # Print the arcs, the endpoints and the drivers of the whole layout
    census_endpoints(args.folder)
    wires = census_drivers(args.folder)
    stage_buckets(rows, wires)

    # List the stages of the first paths
    for index, lists, end, release, same, own, terms, other, total in rows[:args.stages]:
        print(f"\nsetup_split: stages of endpoint {index} ({end}), delay under sign-off's set-up and release 1.0.1's, and slew at the pin (ps)")
        print(f"  launch clock at the start {same['launch']:8.1f} {release['launch']:8.1f}")
        for plain, aimed in zip(same["stages"], release["stages"]):
            pin, cell, kind, delay, slew_in, slew_out = plain
            print(f"  {kind:<4} {delay:8.1f} {aimed[3]:8.1f}   slew {slew_out:6.1f}  {pin} ({cell})")
        print(f"  capture clock at the end  {same['capture']:8.1f} {release['capture']:8.1f}")
        print(f"  slack                     {same['slack']:8.1f} {release['slack']:8.1f}")


if __name__ == "__main__":
    main()
