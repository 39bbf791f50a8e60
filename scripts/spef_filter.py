#!/usr/bin/env python3
"""SPEF without the nets that an edit has touched."""

import argparse
import sys


def key(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file, leaving out the listed nets.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the nets to leave out
    with open(args.drop) as handle:
        drop = {key(line.strip()) for line in handle if line.strip()}

    # Copy the file net by net
    names = {}
    kept = dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = key(name.strip())
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = names.get(net, key(net)) in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    found = dropped
    print(f"spef_filter: {kept} nets kept, {dropped} of {len(drop)} listed nets left out")
    if found == 0 and drop:
        sys.exit("spef_filter: FAIL none of the listed nets is in the SPEF")


if __name__ == "__main__":
    main()
