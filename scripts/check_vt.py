#!/usr/bin/env python3
"""Threshold voltage share of ical"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
FLAVOURS = ("R", "L", "SL")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def verilog_masters(path):
    """Master name of every instance line in a flat netlist."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    ended = False
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "macromodule"):
                yield match.group(1)
            ended = ended or line.strip() == "endmodule"

    # Refuse a netlist that is still being written
    if not ended:
        raise ValueError("no endmodule, the netlist is cut short")


def def_masters(path):
    """Master name of every component of a DEF."""
    inside = False
    declared = None
    found = 0
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                found += 1
                yield words[2]

    # Refuse a layout that is still being written
    if declared is None or found != declared:
        raise ValueError(f"{found} components read where the DEF declares {declared}")


def count(path):
    reader = def_masters if path.endswith(".def") else verilog_masters
    flavours = collections.Counter()
    skipped = collections.Counter()
    for master in reader(path):
        match = CELL.match(master)
        if not match:
            skipped["other"] += 1
        elif match.group(1).startswith(PHYSICAL_ONLY):
            skipped["physical"] += 1
        else:
            flavours[match.group(2)] += 1
    return flavours, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or layouts (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        print(f"vt: reading {path}", flush=True)
        try:
            flavours, skipped = count(path)
        except (OSError, ValueError) as error:
            print(f"vt: FAIL {path}: {error}")
            failed += 1
            continue
        total = sum(flavours.values())
        if total == 0:
            print(f"vt: FAIL {path}: no standard cells found")
            failed += 1
            continue

        shares = {vt: 100.0 * flavours[vt] / total for vt in FLAVOURS}
        print(f"vt: {total} standard cells, {skipped['physical']} fill, tap and decap cells "
              f"and {skipped['other']} macros left out")
        for vt in FLAVOURS:
            print(f"vt:   {NAMES[vt]:5} {flavours[vt]:7} {shares[vt]:6.2f}%")

        if shares["SL"] > args.limit:
            print(f"vt: FAIL {path}: SLVT share {shares['SL']:.2f}% is above {args.limit:g}%")
            failed += 1
        else:
            print(f"vt: pass {path}: SLVT share {shares['SL']:.2f}% within {args.limit:g}%")

    if failed:
        print(f"vt: FAILED on {failed} of {len(args.files)} files")
        return 1
    print(f"vt: PASSED on {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
