#!/usr/bin/env python3
"""Feed points of the chip grid on ical's M7 straps, for sign-off's IR drop."""

import argparse
import re

# The chip's M8 straps cross the block at this pitch for each net, VSS half a
# pitch above VDD (um).
PITCH = 21.6
FIRST = {"VDD": 5.4, "VSS": 16.2}


def straps(def_file, layer):
    """{net: [(x, y_low, y_high)]} of the vertical straps on the layer, in um."""
    found, net, units, inside = {}, None, 1000.0, False
    wire = re.compile(rf"{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                if match := re.match(r"\s*- (\S+)", line):
                    net = match.group(1)
                if net and (match := wire.search(line)):
                    x1, y1, x2, y2 = match.groups()
                    if x2 in ("*", x1):
                        low, high = sorted((int(y1), int(y2)))
                        found.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    return found


def points(segments, first):
    """Crossings of each strap with the chip's straps of the same net."""
    result = []
    for x, low, high in sorted(segments):
        steps = int((low - first) // PITCH) + 1 if low > first else 0
        y = first + steps * PITCH
        while y <= high:
            result.append((round(x, 3), round(y, 3)))
            y += PITCH
    return result


def power_section(sources):
    lines = ["[power]", "# Written by scripts/feed_points.py from the routed DEF"]
    for net, found in sources.items():
        pairs = ", ".join(f'["M7", {x}, {y}]' for x, y in found)
        lines.append(f"sources.{net} = [{pairs}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--toml", help="configuration whose [power] table is rewritten")
    args = parser.parse_args()

    found = straps(args.def_file, "M7")
    sources = {net: points(found.get(net, []), FIRST[net]) for net in FIRST}
    for net, pairs in sources.items():
        print(f"feed_points: {net} {len(found.get(net, []))} straps, {len(pairs)} points")
        if not pairs:
            raise SystemExit(f"feed_points: no M7 straps of {net} in {args.def_file}")
    section = power_section(sources)
    if not args.toml:
        print(section, end="")
        return
    with open(args.toml) as text:
        config = text.read()
    # Replace the [power] table, or add it after the [files] table's neighbours
    table = re.compile(r"^\[power\]\n(?:(?!\[).*\n?)*", re.M)
    if table.search(config):
        config = table.sub(section + "\n", config, count=1).rstrip("\n") + "\n"
    else:
        config = config.rstrip("\n") + "\n\n" + section
    with open(args.toml, "w") as text:
        text.write(config)
    print(f"feed_points: wrote [power] into {args.toml}")


if __name__ == "__main__":
    main()
