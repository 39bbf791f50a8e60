#!/usr/bin/env python3
"""Cells added by the layout flow, by cause"""

import argparse
import collections
import os
import re
import sys

STAGES = ("floorplan", "scan_swap", "lanes", "place", "cts", "route", "final", "eco")

# Causes in table order, each with the instance name prefixes that mark it.
# A name that matches no prefix is classed by its master, then as other.
CAUSES = (
    ("taps", ()),
    ("fillers", ()),
    ("scan output gates", ("scan_out_gate",)),
    ("port buffers", ("port_buffer", "eco_port_buffer", "eco_port_again_buffer")),
    ("scan input delays", ("eco_scan_delay",)),
    ("clock tree", ("clkbuf", "clkload", "clkinv", "aclk_delay", "cts_")),
    ("setup repair", ("rebuffer", "remap", "split", "clone", "gate_copy")),
    ("hold buffers", ("hold",)),
    ("slew and capacitance repair", ("load_slew", "max_cap", "max_length", "wire", "fanout")),
    ("tie cells", ()),
    ("other", ()),
)
OUTSIDE_COUNT = ("taps", "fillers")
PHYSICAL = (("TAPCELL", "taps"), ("FILLER", "fillers"), ("DECAP", "fillers"))


def cause(name, master):
    """Cause of one instance that synthesis did not make."""
    for prefix, label in PHYSICAL:
        if master.startswith(prefix):
            return label
    for label, prefixes in CAUSES:
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "other"


def def_components(path):
    """Instance name and master of every component of a DEF."""
    found = {}
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                found[words[1].replace("\\", "")] = words[2]
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(found) != declared:
        raise ValueError(f"{path}: {len(found)} components read, {declared} declared")
    return found


def netlist_instances(path):
    """Instance name and master of every cell of a flat Verilog netlist."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    found = {}
    ended = False
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "macromodule"):
                found[match.group(2).lstrip("\\")] = match.group(1)
            ended = ended or line.strip() == "endmodule"
    if not ended:
        raise ValueError(f"{path}: no endmodule, the netlist is cut short")
    return found


def counted(cells):
    """Cells that the sign-off count takes: no taps, fillers or SRAMs."""
    return sum(1 for master in cells.values()
               if not master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/ical", help="folder of the stage DEFs")
    parser.add_argument("--netlist", default=None, help="synthesized netlist (default BUILD/synth/ical.v)")
    parser.add_argument("--stages", nargs="+", default=list(STAGES))
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(args.build, "synth", "ical.v")
    print(f"cell_causes: reading {netlist}", file=sys.stderr)
    synth = netlist_instances(netlist)
    layouts = [("synth", synth)]
    for stage in args.stages:
        path = os.path.join(args.build, f"{stage}.def")
        print(f"cell_causes: reading {path}", file=sys.stderr)
        layouts.append((stage, def_components(path)))

    # Count what each stage adds and removes, by cause
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    resized = collections.Counter()
    for (_, before), (stage, after) in zip(layouts, layouts[1:]):
        for name, master in after.items():
            if name not in before:
                added[stage][cause(name, master)] += 1
            elif before[name] != master:
                resized[stage] += 1
        for name, master in before.items():
            if name not in after:
                label = "synthesized cells" if name in synth else cause(name, master)
                removed[stage][label] += 1

    # Count what the last layout holds, by cause
    last_stage, last = layouts[-1]
    kept = collections.Counter(cause(name, master) for name, master in last.items() if name not in synth)
    synth_gone = sum(1 for name in synth if name not in last)

    stages = [stage for stage, _ in layouts[1:]]
    labels = [label for label, _ in CAUSES]
    width = max(len(label) for label in labels + ["synthesized cells removed"]) + 2
    header = "cause".ljust(width) + "".join(f"{stage:>10}" for stage in stages) + f"{'in ' + last_stage:>10}"
    print(f"Cells added (+) and removed (-) by each stage, and those in the {last_stage} layout")
    print(header)
    print("-" * len(header))
    for label in labels + ["synthesized cells"]:
        cells = []
        for stage in stages:
            net = added[stage][label] - removed[stage][label]
            cells.append(f"{net:+10d}" if net else f"{'.':>10}")
        total = -synth_gone if label == "synthesized cells" else kept[label]
        name = "synthesized cells removed" if label == "synthesized cells" else label
        print(name.ljust(width) + "".join(cells) + f"{total:>10d}")
    print("-" * len(header))
    print("cells resized or swapped".ljust(width) + "".join(f"{resized[stage]:>10d}" for stage in stages))

    # Tie the causes to the sign-off count
    synth_count = counted(synth)
    layout_count = counted(last)
    in_count = sum(kept[label] for label in labels if label not in OUTSIDE_COUNT) - synth_gone
    print()
    print(f"synthesized cells (no SRAMs)      {synth_count}")
    print(f"{last_stage} cells (no taps, fillers or SRAMs) {layout_count}")
    print(f"added by the back end             {layout_count - synth_count}")
    print(f"sum of the causes, taps and fillers aside {in_count}")
    if in_count != layout_count - synth_count:
        print("cell_causes: FAIL, the causes do not add up to the count", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
