#!/usr/bin/env python3
"""Scan-dressed netlist of a functional ECO."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_name(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def statements(text):
    """Yield (start, end) of each instance statement in a flat netlist."""
    position = 0
    for match in re.finditer(r"^\s*[A-Za-z][A-Za-z0-9_]*\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        if match.start() < position:
            continue
        end = text.index(");", match.end()) + 2
        position = end
        yield match.start(), end


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for start, end in statements(text):
        body = text[start:end]
        head = INSTANCE.match(body)
        if head is None or head.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = head.group(1), plain(head.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, start, end)
    return text, instances


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "scan_in": fields[5], "scan_out": fields[6], "members": []})
            elif fields[0] != "unscanned":
                chains[-1]["members"].append(fields[0])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Give an ECO's synthesized netlist the scan of the layout it patches.")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout before the ECO")
    parser.add_argument("--chains", required=True, help="scan chain list of that layout")
    parser.add_argument("--and-cell", required=True, help="cell of the scan output gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both netlists and the chains
    synth_text, synth = read_instances(args.synth)
    _, layout = read_instances(args.layout)
    chains = read_chains(args.chains)
    print(f"eco_netlist: {len(synth)} cells in {args.synth}, {len(layout)} in {args.layout}, {len(chains)} chains")

    # Find each chain's previous flop
    scan_input = {}
    for chain in chains:
        previous = chain["scan_in"]
        for member in chain["members"]:
            if member not in synth:
                sys.exit(f"eco_netlist: FAIL chain {chain['index']} holds {member}, which the new netlist lacks")
            scan_input[member] = previous
            previous = synth[member][1].get("QN")
            if previous is None:
                sys.exit(f"eco_netlist: FAIL {member} has no QN in the new netlist")
        chain["last"] = previous

    # Rewrite the registers with the layout's cells and scan pins
    edits = []
    kept, new = 0, []
    for name, (cell, pins, start, end) in synth.items():
        if not re.match(r"(DFF|SDF)", cell):
            continue
        if name not in layout:
            new.append(name)
            continue
        layout_cell = layout[name][0]
        pins = dict(pins)
        if layout_cell.startswith("SDF"):
            if name not in scan_input:
                sys.exit(f"eco_netlist: FAIL {name} is a scan flop of the layout but in no chain")
            pins["SE"] = "scan_en"
            pins["SI"] = scan_input[name]
        lines = [f"  {layout_cell} {escaped(name)} ("]
        lines.append(",\n".join(f"    .{pin}({net})" for pin, net in pins.items()))
        lines.append("  );")
        edits.append((start, end, "\n".join(lines)))
        kept += 1

    # Drive the scan outputs as the layout does
    drivers = {}
    for name, (cell, pins, start, end) in synth.items():
        for pin, net in pins.items():
            if net.startswith("scan_out["):
                drivers[net] = (name, start, end)
    for chain in chains:
        port = chain["scan_out"]
        if port not in drivers:
            sys.exit(f"eco_netlist: FAIL no driver of {port} in the new netlist")
        _, start, end = drivers[port]
        gate = f"scan_out_gate_{chain['index']}"
        gate_cell = layout[gate][0] if gate in layout else args.and_cell
        edits.append((start, end, f"  {gate_cell} {gate} (\n    .A({chain['last']}),\n    .B(scan_en),\n    .Y({port})\n  );"))

    # Write the dressed netlist
    edits.sort()
    pieces, position = [], 0
    for start, end, replacement in edits:
        pieces.append(synth_text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(synth_text[position:])
    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/eco_netlist.py from the ECO's synthesized netlist and the scan of the layout\n")
        handle.write("".join(pieces))
    print(f"eco_netlist: {kept} registers take the layout's cells, {len(chains)} scan outputs gated, "
          f"{len(new)} new registers: {' '.join(new)}")


if __name__ == "__main__":
    main()
