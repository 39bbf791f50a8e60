#!/usr/bin/env python3
"""Turn an output port of a flat netlist's top module into a plain wire."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        source = text.read()

    # Take the port off the module's port list
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\);)" % re.escape(args.top), re.S)
    found = header.search(source)
    if not found:
        raise SystemExit("drop_output: no module %s in %s" % (args.top, args.netlist))
    names = [name.strip() for name in found.group(2).split(",")]
    if args.port not in names:
        raise SystemExit("drop_output: %s is no port of %s" % (args.port, args.top))
    kept = ",\n    ".join(name for name in names if name != args.port)
    source = source[:found.start()] + found.group(1) + kept + found.group(3) + source[found.end():]

    # Declare it as a wire of the same width
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(args.port), re.M)
    source, count = declaration.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", args.port), source, count=1)
    if count != 1:
        raise SystemExit("drop_output: no output declaration of %s" % args.port)

    with open(args.out, "w") as text:
        text.write(source)
    print("drop_output: %s is a wire in %s" % (args.port, args.out))


if __name__ == "__main__":
    main()
