#!/usr/bin/env python3
"""Patched netlist of a functional ECO."""

import argparse
import re
import sys

HEAD = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
ELEMENT = re.compile(r"\\\S+\s|[^\s{},]+")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def net_name(net):
    net = net.strip()
    if net.startswith("{"):
        return [net_name(element) for element in ELEMENT.findall(net[1:-1] + " ")]
    return net + " " if net.startswith("\\") else net


def nets_of(value):
    return value if isinstance(value, list) else [value]


def text_of(value):
    return "{ " + " , ".join(value) + " }" if isinstance(value, list) else value


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    """A flat gate-level netlist: its header, declarations and instances."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.instances = {}
        self.order = []
        first = None
        position = 0
        for match in HEAD.finditer(text):
            if match.start() < position:
                continue
            end = text.index(");", match.end()) + 2
            position = end
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            if first is None:
                first = match.start()
            name = plain(match.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(text[match.start():end])}
            self.instances[name] = [cell, pins]
            self.order.append(name)
        self.header = text[:first]
        self.ports = set()
        for high, low, name in re.findall(r"^\s*(?:input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", self.header, re.M):
            if high == "":
                self.ports.add(name)
            else:
                self.ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        self.declared = set(net_name(n) for n in re.findall(r"^\s*wire\s+(\\\S+\s|[^\s;]+)\s*;", self.header, re.M))

    def write(self, path, note, new_nets):
        with open(path, "w") as handle:
            handle.write(f"// {note}\n")
            handle.write(self.header.rstrip() + "\n")
            for net in sorted(new_nets):
                handle.write(f"  wire {net};\n")
            for name in self.order:
                cell, pins = self.instances[name]
                handle.write(f"  {cell} {escaped(name)} (\n")
                handle.write(",\n".join(f"    .{pin}({text_of(net)})" for pin, net in pins.items()))
                handle.write("\n  );\n")
            handle.write("endmodule\n")


def glob(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def read_outputs(lef_files):
    """Output pins of every cell, from the LEF views."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return outputs


def drivers(netlist, outputs):
    driven = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            sys.exit(f"eco_netlist: FAIL no LEF view of {cell}")
        for pin, value in pins.items():
            if pin in outputs[cell]:
                for index, net in enumerate(nets_of(value)):
                    driven[net] = (name, pin, index if isinstance(value, list) else None)
    return driven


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
    parser = argparse.ArgumentParser(description="Write the netlist of a functional ECO from the released and the patched synthesis.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="file of the registers whose next state the patch changes, or adds")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--chains", required=True, help="scan chain list of that layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--prefix", default="eco1", help="prefix of the names of copied cells and nets")
    parser.add_argument("--from-layout", action="store_true",
                        help="copy the cones into the layout's own netlist in place of the released synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the netlists, the cells' outputs and the changed registers
    outputs = read_outputs(args.lef)
    # A layout that an earlier ECO changed holds logic of two syntheses, and
    # the router's netlist update can fail to prove the released synthesis
    # equal to it. Its own netlist needs no proof outside the cones, and its
    # registers already have their scan cells and chains.
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    base = Netlist(args.layout) if args.from_layout else Netlist(args.base)
    chains = read_chains(args.chains)
    with open(args.registers) as handle:
        patterns = [glob(line.split("#")[0].strip()) for line in handle if line.split("#")[0].strip()]
    print(f"eco_netlist: {len(base.instances)} cells released, {len(patched.instances)} patched, "
          f"{len(layout.instances)} in the layout, {len(chains)} chains, {len(patterns)} register patterns")

    # Pick the changed registers of the patched netlist
    changed = []
    for name, (cell, _) in patched.instances.items():
        if REGISTER.match(cell) and not cell.startswith("ICG") and any(p.match(name) for p in patterns):
            changed.append(name)
    for pattern in patterns:
        if not any(pattern.match(name) for name in changed):
            sys.exit(f"eco_netlist: FAIL no register of the patched netlist matches {pattern.pattern}")
    added = [name for name in changed if name not in base.instances]
    print(f"eco_netlist: {len(changed)} changed registers, {len(added)} of them new")

    # Collect the fan-in cone of each changed register in the patched netlist
    # A cone ends at registers, clock gates, macros and ports. Tie cells are
    # copied with the cone.
    patched_drivers = drivers(patched, outputs)
    cone = set()
    leaves = {}
    stack = [patched.instances[name][1]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in patched_drivers:
            leaves[net] = None
            continue
        name, pin, index = patched_drivers[net]
        cell = patched.instances[name][0]
        if REGISTER.match(cell) or cell.startswith("fakeram"):
            leaves[net] = (name, pin, index)
            continue
        cone.add(name)
        for input_pin, input_net in patched.instances[name][1].items():
            if input_pin not in outputs[cell]:
                stack.append(input_net)
    print(f"eco_netlist: the cones hold {len(cone)} cells and end on {len(leaves)} nets")

    # Map the cone's leaves onto the released netlist
    base_net = {}
    for net, source in leaves.items():
        if source is None:
            if net not in base.ports:
                sys.exit(f"eco_netlist: FAIL leaf {net.strip()} is neither a port nor a released net")
            base_net[net] = net
            continue
        name, pin, index = source
        if name in added:
            continue
        if name not in base.instances or pin not in base.instances[name][1]:
            sys.exit(f"eco_netlist: FAIL leaf {name}/{pin} has no twin in the released netlist")
        value = base.instances[name][1][pin]
        base_net[net] = value if index is None else value[index]

    # Copy the cones and the new registers under new names
    new_nets = set()

    def mapped(net):
        if net in base_net:
            return base_net[net]
        copy = escaped(f"{args.prefix}.{plain(net)}")
        new_nets.add(copy)
        return copy

    for name in sorted(cone):
        cell, pins = patched.instances[name]
        copy = f"{args.prefix}.{name}"
        base.instances[copy] = [cell, {pin: mapped(net) for pin, net in pins.items()}]
        base.order.append(copy)
    for name in added:
        cell, pins = patched.instances[name]
        copied = {}
        for pin, net in pins.items():
            source = patched_drivers.get(net)
            if pin == "CLK" and (net.strip() in ("clk", "aclk") or source is not None):
                if source is not None:
                    gate, gate_pin, _ = source
                    copied[pin] = base.instances[gate][1][gate_pin]
                else:
                    copied[pin] = net
            else:
                copied[pin] = mapped(net)
        base.instances[name] = [cell, copied]
        base.order.append(name)
        base_net_of_output = copied.get("QN") or copied.get("Q")
        print(f"eco_netlist: new register {name} ({cell}), output {base_net_of_output.strip()}")

    # Hang the changed registers on their new cones
    for name in changed:
        if name in added:
            continue
        base.instances[name][1]["D"] = mapped(patched.instances[name][1]["D"])

    # Sweep the gates that no longer drive anything
    removed = 0
    while True:
        loads = {}
        for name, (cell, pins) in base.instances.items():
            for pin, value in pins.items():
                if pin not in outputs[cell]:
                    for net in nets_of(value):
                        loads[net] = loads.get(net, 0) + 1
        dead = []
        for name, (cell, pins) in base.instances.items():
            if REGISTER.match(cell) or cell.startswith("fakeram"):
                continue
            nets = [net for pin, value in pins.items() if pin in outputs[cell] for net in nets_of(value)]
            if nets and all(loads.get(net, 0) == 0 and net.strip() not in base.ports for net in nets):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del base.instances[name]
        removed += len(dead)
    base.order = [name for name in base.order if name in base.instances]
    print(f"eco_netlist: {len(cone)} cells copied, {removed} released cells swept")

    if args.from_layout:
        base.write(args.out, "Written by scripts/eco_netlist.py from the released layout's netlist and the patched synthesis",
                   new_nets)
        return

    # Give the registers the layout's cells and scan pins
    scan_input = {}
    for chain in chains:
        previous = chain["scan_in"]
        for member in chain["members"]:
            if member not in base.instances:
                sys.exit(f"eco_netlist: FAIL chain {chain['index']} holds {member}, which the netlist lacks")
            scan_input[member] = previous
            previous = base.instances[member][1].get("QN")
        chain["last"] = previous
    dressed = 0
    for name, entry in base.instances.items():
        cell, pins = entry
        if not REGISTER.match(cell) or cell.startswith("ICG") or name not in layout.instances:
            continue
        entry[0] = layout.instances[name][0]
        if entry[0].startswith("SDF"):
            if name not in scan_input:
                sys.exit(f"eco_netlist: FAIL {name} is a scan flop of the layout but in no chain")
            pins["SE"] = "scan_en"
            pins["SI"] = scan_input[name]
        dressed += 1

    # Drive the scan outputs as the layout does
    for name, (cell, pins) in list(base.instances.items()):
        for pin, net in pins.items():
            if pin in outputs[cell] and isinstance(net, str) and net.startswith("scan_out["):
                index = int(net[len("scan_out["):-1])
                chain = next(c for c in chains if c["index"] == index)
                gate = f"scan_out_gate_{index}"
                base.instances[gate] = [layout.instances[gate][0], {"A": chain["last"], "B": "scan_en", "Y": net}]
                base.order[base.order.index(name)] = gate
                del base.instances[name]
    print(f"eco_netlist: {dressed} registers take the layout's cells, {len(chains)} scan outputs gated")

    base.write(args.out, "Written by scripts/eco_netlist.py from the released and patched synthesis and the released layout's scan",
               new_nets)


if __name__ == "__main__":
    main()
