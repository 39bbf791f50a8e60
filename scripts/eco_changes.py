#!/usr/bin/env python3
"""Cells that an ECO removed from its start layout, and flops it added."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLOP = re.compile(r"^(SDF|DFF)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the start cells that an ECO removed and the flops that it added.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list must equal these names")
    args = parser.parse_args()

    # Compare the two layouts
    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name in start if name not in final)
    added_flops = sorted(name for name, cell in final.items() if name not in start and FLOP.match(cell))
    names = removed + added_flops
    print(f"eco_changes: {len(removed)} start cells removed, {len(added_flops)} flops added")

    # Print them as the configuration lists them, or compare with it
    if args.config is None:
        for name in names:
            print(f'  "{name}",')
        return
    with open(args.config) as handle:
        text = handle.read()
    block = re.search(r"^except\s*=\s*\[\n(.*?)\n\]", text, re.S | re.M)
    if block is None:
        sys.exit(f"eco_changes: FAIL {args.config} has no except list")
    listed = re.findall(r'"([^"]*)"', block.group(1))
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    for name in missing:
        print(f"eco_changes: not listed under except: {name}")
    for name in extra:
        print(f"eco_changes: listed but not changed: {name}")
    if missing or extra:
        sys.exit(f"eco_changes: FAIL the except list of {args.config} differs from the layouts ({len(missing)} missing, {len(extra)} extra)")
    print(f"eco_changes: PASS the except list of {args.config} names exactly these {len(names)} cells")


if __name__ == "__main__":
    main()
