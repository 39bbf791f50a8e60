#!/usr/bin/env python3
"""Floorplan check of ical"""

import argparse
import glob
import os
import re
import sys


ORIENT_SWAPS = {"E", "W", "FE", "FW"}


NOTCH_INSET = 0.2

def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Yield the statements of a DEF section, each as a list of tokens."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
        elif tokens and tokens[-1].endswith(";") and tokens[-1] != ";":
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self.regions = {}
        self.groups = {}
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        section = None
        body = []
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    self.die = list(zip(numbers[0::2], numbers[1::2]))
                else:
                    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                        if re.match(name + r"\s+\d+\s*;", stripped):
                            section = name
                            body = []
                continue
            if stripped.startswith("END " + section):
                getattr(self, "_" + section.lower())(body)
                section = None
                continue
            body.append(line)

    def _components(self, body):
        for tokens in statements(body):
            if not tokens or tokens[0] != "-":
                continue
            name, master = unescape(tokens[1]), tokens[2]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": "N"}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    entry["status"] = token
                    if token != "UNPLACED":
                        entry["x"] = int(tokens[index + 2])
                        entry["y"] = int(tokens[index + 3])
                        entry["orient"] = tokens[index + 5]
            self.components[name] = entry

    def _pins(self, body):
        for tokens in statements(body):
            if not tokens or tokens[0] != "-":
                continue
            name = unescape(tokens[1])
            pin = {"net": None, "direction": None, "shapes": [], "x": None, "y": None, "orient": "N"}
            layer = None
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "NET":
                    pin["net"] = unescape(tokens[index + 1])
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "LAYER":
                    layer = tokens[index + 1]
                    numbers = [int(value) for value in tokens[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    pin["shapes"].append((layer, numbers[:4]))
                elif token in ("PLACED", "FIXED", "COVER"):
                    pin["x"] = int(tokens[index + 2])
                    pin["y"] = int(tokens[index + 3])
                    pin["orient"] = tokens[index + 5]
                index += 1
            self.pins[name] = pin

    def _nets(self, body):
        for tokens in statements(body):
            if not tokens or tokens[0] != "-":
                continue
            name = unescape(tokens[1])
            connections = []
            layers = set()
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")" \
                        and not re.fullmatch(r"-?\d+|\*", tokens[index + 1]):
                    connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
                    index += 4
                    continue
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
                index += 1
            self.nets[name] = connections
            self.net_layers[name] = layers

    def _specialnets(self, body):
        for tokens in statements(body):
            if not tokens or tokens[0] != "-":
                continue
            name = unescape(tokens[1])
            layers = set()
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
                if token == "RECT" or token == "POLYGON":
                    layers.add(tokens[index + 1])
            self.special_layers[name] = layers

    def _regions(self, body):
        for tokens in statements(body):
            if not tokens or tokens[0] != "-":
                continue
            numbers = [int(value) for value in tokens[2:] if re.fullmatch(r"-?\d+", value)]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
            self.regions[tokens[1]] = boxes

    def _groups(self, body):
        for tokens in statements(body):
            if not tokens or tokens[0] != "-":
                continue
            members = []
            region = None
            for index, token in enumerate(tokens[2:], 2):
                if token == "+":
                    if tokens[index + 1] == "REGION":
                        region = tokens[index + 2]
                    break
                members.append(unescape(token))
            self.groups[tokens[1]] = {"members": members, "region": region}

    def um(self, value):
        return value / self.units


def read_lefs(paths):
    """Sizes, classes and pin directions of the macros in LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    master = {"name": tokens[1], "width": 0.0, "height": 0.0, "class": "", "pins": {}}
                    masters[tokens[1]] = master
                elif master is None:
                    continue
                elif tokens[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(tokens[1:]).rstrip(" ;")
                elif tokens[0] == "SIZE":
                    master["width"] = float(tokens[1])
                    master["height"] = float(tokens[3])
                elif tokens[0] == "PIN":
                    pin = tokens[1]
                    master["pins"][pin] = {"direction": None, "use": None}
                elif tokens[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = tokens[1]
                elif tokens[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = tokens[1]
                elif tokens[0] == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin:
                        pin = None
                    elif tokens[1] == master["name"]:
                        master = None
    return masters


def platform_lefs(sram_master):
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(lef_dir, sram_master + ".lef"))
    return paths


def read_settings(path):
    """Values of flow/settings.tcl, as strings keyed like 'floorplan(utilization)'."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set ::(\w+(?:\(\w+\))?) (.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_slices(path):
    """Slice boxes in flow order from the file that the lanes stage writes."""
    slices = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            lane, index, direction, x0, y0, x1, y1 = line.split()
            slices.setdefault(int(lane), []).append((direction, float(x0), float(y0), float(x1), float(y1)))
    return slices


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT = {"N": "R0", "S": "R180", "E": "R270", "W": "R90", "FN": "MY", "FS": "MX", "FE": "MX90", "FW": "MY90"}
UTILIZATION_TOLERANCE = 1.0
PLACED_CEILING = 70.0
CORNER_REACH = 5.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Layout:
    """Geometry of one DEF with its masters and the flow's settings."""

    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        xs = [x for x, y in design.die]
        ys = [y for x, y in design.die]
        self.width = design.um(max(xs))
        self.height = design.um(max(ys))
        if len(design.die) > 2:
            inner = [(x, y) for x, y in design.die if 0 < x < max(xs) and 0 < y < max(ys)]
            self.x_mid, self.y_mid = design.um(inner[0][0]), design.um(inner[0][1])
            self.polygon = True
        else:
            self.x_mid, self.y_mid = self.width / 2, self.height / 2
            self.polygon = False
        self.margin = float(settings["floorplan(core_margin)"])

    def core_area(self):
        margin = self.margin
        return (self.width - 2 * margin) * (self.height - 2 * margin) - self.x_mid * self.y_mid

    def cell_box(self, name):
        entry = self.design.components[name]
        master = self.masters[entry["master"]]
        width, height = master["width"], master["height"]
        if entry["orient"] in ORIENT_SWAPS:
            width, height = height, width
        x, y = self.design.um(entry["x"]), self.design.um(entry["y"])
        return x, y, x + width, y + height

    def pin_box(self, name):
        pin = self.design.pins[name]
        layer, rect = pin["shapes"][0]
        x, y = pin["x"], pin["y"]
        return layer, tuple(self.design.um(value) for value in (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))

    def in_notch(self, box):
        x0, y0, x1, y1 = box
        return x0 < self.x_mid - 1e-6 and y0 < self.y_mid - 1e-6 and x1 > 1e-6 and y1 > 1e-6

    def edge_of(self, box):
        """The die edge that a pin shape touches, or None."""
        x0, y0, x1, y1 = box
        near = 0.002
        if abs(x1 - self.width) < near:
            return "east"
        if abs(y1 - self.height) < near:
            return "north"
        if abs(x0) < near:
            return "west"
        if abs(y0) < near:
            return "south"
        # Pins on the notch's edges stand up to NOTCH_INSET inside the L
        if -near < x0 - self.x_mid < NOTCH_INSET + near and y1 <= self.y_mid + near:
            return "notch_east"
        if -near < y0 - self.y_mid < NOTCH_INSET + near and x1 <= self.x_mid + near:
            return "notch_north"
        return None


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(("pass: " if ok else "FAIL: ") + message)
        if not ok:
            self.failures.append(message)


def check_utilization(layout, stage, report):
    cells = 0.0
    for name, entry in layout.design.components.items():
        master = layout.masters.get(entry["master"])
        if master is None:
            report.check(False, "no LEF size for %s (%s)" % (name, entry["master"]))
            continue
        if PHYSICAL.match(entry["master"]):
            continue
        cells += master["width"] * master["height"]
    core = layout.core_area()
    utilization = 100.0 * cells / core
    target = 100.0 * float(layout.settings["floorplan(utilization)"])
    print("utilization: cells and SRAMs %.1f um2 over a core L of %.1f um2 is %.2f%%" % (cells, core, utilization))
    if stage == "floorplan":
        report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     "utilization %.2f%% within %.1f points of %.1f%%" % (utilization, UTILIZATION_TOLERANCE, target))
    else:
        report.check(utilization <= PLACED_CEILING,
                     "placed utilization %.2f%% at most %.1f%%" % (utilization, PLACED_CEILING))


def check_notch(layout, report):
    report.check(layout.polygon, "the die is an L (DIEAREA polygon)")
    inside = [name for name, entry in layout.design.components.items()
              if entry["x"] is not None and layout.in_notch(layout.cell_box(name))]
    report.check(not inside, "no cell in the notch%s" % (": " + ", ".join(inside[:5]) if inside else ""))
    pins = [name for name in layout.design.pins
            if layout.design.pins[name]["x"] is not None and layout.in_notch(layout.pin_box(name)[1])]
    report.check(not pins, "no pin in the notch%s" % (": " + ", ".join(pins[:5]) if pins else ""))


def expected_edge(name):
    base, bit = bus_bit(name)
    if base == "adc_data":
        return "notch_east" if bit // 12 < 4 else "notch_north"
    if base in ("adc_ph0", "adc_valid", "clk", "rst_n"):
        return "corner"
    if base.startswith("ddc_"):
        return "east"
    if base == "aclk" or base.startswith("s_axi_"):
        return "north"
    if base.startswith("scan_"):
        return "north"
    return None


def check_pins(layout, slices, report):
    wrong = []
    axi_x = []
    scan_x = []
    for name in sorted(layout.design.pins):
        pin = layout.design.pins[name]
        if pin["x"] is None or name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        layer, box = layout.pin_box(name)
        edge = layout.edge_of(box)
        want = expected_edge(name)
        if want is None:
            wrong.append("%s has no edge rule" % name)
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if want == "corner":
            reach = max(abs(centre[0] - layout.x_mid), abs(centre[1] - layout.y_mid))
            if edge not in ("notch_east", "notch_north") or reach > CORNER_REACH:
                wrong.append("%s at (%.2f, %.2f), not at the notch's inner corner" % (name, centre[0], centre[1]))
            continue
        if edge != want:
            wrong.append("%s on %s, wants %s" % (name, edge, want))
            continue
        base, bit = bus_bit(name)
        if slices and base in ("adc_data", "ddc_data"):
            lane = bit // (12 if base == "adc_data" else 16)
            boxes = slices.get(lane)
            if boxes:
                direction, x0, y0, x1, y1 = boxes[0] if base == "adc_data" else boxes[-1]
                if want == "notch_north":
                    ok = x0 - 1e-3 <= centre[0] <= x1 + 1e-3
                else:
                    ok = y0 - 1e-3 <= centre[1] <= y1 + 1e-3
                if not ok:
                    wrong.append("%s at (%.2f, %.2f), outside lane %d's slice" % (name, centre[0], centre[1], lane))
        if base == "aclk" or base.startswith("s_axi_"):
            axi_x.append(centre[0])
        if base.startswith("scan_"):
            scan_x.append(centre[0])
    report.check(not wrong, "every pin on its group's edge%s" % ("".join("\n  " + line for line in wrong[:10])))
    if axi_x and scan_x:
        report.check(max(scan_x) < min(axi_x), "scan pins lie west of the AXI pins")
    if axi_x:
        report.check(max(axi_x) <= layout.x_mid + layout.margin + 1e-3, "AXI pins lie over the north-west quarter")


def check_macros(layout, report):
    sram = layout.settings["sram_master"]
    want = layout.settings["floorplan(sram_orient)"].split()
    srams = sorted((layout.design.components[name]["x"], name) for name, entry in layout.design.components.items()
                   if entry["master"] == sram)
    got = [DEF_ORIENT.get(layout.design.components[name]["orient"]) for x, name in srams]
    report.check(got == want, "SRAM orientations west to east %s, want %s" % (" ".join(map(str, got)), " ".join(want)))
    for x, name in srams:
        entry = layout.design.components[name]
        box = layout.cell_box(name)
        edge = min(box[0], box[1], layout.width - box[2], layout.height - box[3])
        report.check(entry["status"] == "FIXED" and edge >= layout.margin - 1e-3,
                     "%s fixed and %.2f um from the die edge" % (name, edge))


def check_layers(layout, report):
    top = LAYERS.index(layout.settings["floorplan(top_signal_layer)"])
    high = sorted({layer for name, pin in layout.design.pins.items() for layer, rect in pin["shapes"]
                   if layer in LAYERS and LAYERS.index(layer) > top})
    report.check(not high, "no pin above %s%s" % (LAYERS[top], (": " + " ".join(high)) if high else ""))
    wires = sorted({name for name, layers in layout.design.net_layers.items()
                    if any(layer in LAYERS and LAYERS.index(layer) > top for layer in layers)})
    report.check(not wires, "no signal wire above %s%s" % (LAYERS[top], (": " + " ".join(wires[:5])) if wires else ""))
    supply = sorted({layer for layers in layout.design.special_layers.values() for layer in layers
                     if layer in LAYERS and LAYERS.index(layer) > top})
    report.check(not supply, "no supply wire above %s%s" % (LAYERS[top], (": " + " ".join(supply)) if supply else ""))


class Netlist:
    """Connections of a placed DEF, for tracing through cells."""

    def __init__(self, layout):
        self.layout = layout
        self.pin_net = {}
        self.net_pins = layout.design.nets
        for net, connections in layout.design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT" if self.layout.design.pins[pin]["direction"] == "INPUT" else "OUTPUT"
        master = self.layout.masters[self.layout.design.components[inst]["master"]]
        return master["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                if self.layout.design.pins[pin]["direction"] == "INPUT":
                    return inst, pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def inputs(self, inst):
        master = self.layout.masters[self.layout.design.components[inst]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")
                and (inst, pin) in self.pin_net]

    def root(self, net):
        """The port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin
            inputs = self.inputs(inst)
            if "CLK" in inputs:
                net = self.pin_net[(inst, "CLK")]
            elif len(inputs) == 1:
                net = self.pin_net[(inst, inputs[0])]
            else:
                return None
        return None

    def follow(self, net):
        """Scan inputs and other loads reached from a net through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.net_pins.get(net, []):
                if inst == "PIN":
                    found.append((inst, pin, inversions))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.layout.design.components[inst]["master"]
                if pin == "SI" or master.startswith("AND"):
                    found.append((inst, pin, inversions))
                elif re.match(r"^(BUF|HB|CKBUF)", master) and self.inputs(inst) == [pin]:
                    frontier.append((self.pin_net.get((inst, "Y")), inversions))
                elif re.match(r"^(INV|CKINV)", master) and self.inputs(inst) == [pin]:
                    frontier.append((self.pin_net.get((inst, "Y")), inversions + 1))
        return found


def check_chains(layout, chains_file, report):
    netlist = Netlist(layout)
    count = int(layout.settings["scan(chains)"])
    longest = int(layout.settings["scan(max_length)"])
    aclk_chain = int(layout.settings["scan(aclk_chain)"])
    traced = []
    for chain in range(count):
        port = "scan_in[%d]" % chain
        if port not in layout.design.pins:
            report.check(False, "port %s exists" % port)
            continue
        net = layout.design.pins[port]["net"]
        flops = []
        inversions = 0
        end = None
        for _ in range(100000):
            # A flop left out of scan has SI on its own D net, so it is no link.
            loads = [load for load in netlist.follow(net) if load[1] == "SI"
                     and netlist.pin_net.get((load[0], "SI")) != netlist.pin_net.get((load[0], "D"))]
            if len(loads) != 1:
                gates = [load for load in netlist.follow(net) if load[0] != "PIN" and load[1] != "SI"]
                end = gates
                break
            inst, pin, extra = loads[0]
            flops.append(inst)
            inversions += extra + 1
            net = netlist.pin_net.get((inst, "QN"))
            if net is None:
                break
        clocks = {netlist.root(netlist.pin_net.get((inst, "CLK"))) for inst in flops}
        gated = False
        for inst, pin, extra in end or []:
            out = netlist.pin_net.get((inst, "Y"))
            others = [netlist.pin_net.get((inst, other)) for other in netlist.inputs(inst) if other != pin]
            reaches = [load for load in netlist.follow(out) if load[0] == "PIN" and load[1] == "scan_out[%d]" % chain]
            if reaches and any(netlist.root(other) == "scan_en" for other in others):
                gated = True
        traced.append((chain, flops, clocks, inversions % 2, gated))
    chained = {inst for chain, flops, clocks, parity, gated in traced for inst in flops}
    loose = sorted(name for name, entry in layout.design.components.items()
                   if entry["master"].startswith("SDF") and name not in chained)
    report.check(not loose, "every scan flop on a chain%s" % (
        " (%d are not, such as %s)" % (len(loose), loose[0]) if loose else ""))
    lengths = [len(flops) for chain, flops, clocks, parity, gated in traced]
    print("chains: lengths %s" % " ".join(map(str, lengths)))
    report.check(len([length for length in lengths if length > 0]) == count,
                 "%d chains traced from scan_in to scan_out" % count)
    report.check(all(length <= longest for length in lengths), "every chain at most %d flops" % longest)
    for chain, flops, clocks, parity, gated in traced:
        want = "aclk" if chain == aclk_chain else "clk"
        report.check(clocks == {want}, "chain %d on %s alone (found %s)" % (chain, want, " ".join(sorted(map(str, clocks)))))
        report.check(gated, "chain %d ends in an AND with scan_en into scan_out[%d]" % (chain, chain))
        if flops:
            last = flops[-1]
            feed = netlist.driver(netlist.pin_net.get((last, "D")))
            first_stage = False
            if feed and feed[0] != "PIN" and (feed[0], "CLK") in netlist.pin_net:
                first_stage = netlist.root(netlist.pin_net[(feed[0], "CLK")]) != want
            report.check(not first_stage, "chain %d does not end on a synchronizer's first stage" % chain)
    if chains_file:
        recorded = {}
        with open(chains_file) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "chain":
                    recorded[int(fields[1])] = (int(fields[3]), int(fields[4]))
        for chain, flops, clocks, parity, gated in traced:
            report.check(recorded.get(chain) == (len(flops), parity),
                         "chain %d length and parity match %s" % (chain, os.path.basename(chains_file)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--slices", help="slice file of the lanes stage, for the lanes' pin ranges")
    parser.add_argument("--chains", help="scan chain file, compared with the chains traced in the DEF")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    print("reading %s" % arguments.def_file)
    design = Def(arguments.def_file)
    masters = read_lefs(platform_lefs(settings["sram_master"]))
    layout = Layout(design, masters, settings)
    print("die %.3f x %.3f um, notch %.3f x %.3f um" % (layout.width, layout.height, layout.x_mid, layout.y_mid))
    slices = read_slices(arguments.slices) if arguments.slices else {}

    report = Report()
    check_utilization(layout, arguments.stage, report)
    check_notch(layout, report)
    check_pins(layout, slices, report)
    check_macros(layout, report)
    check_layers(layout, report)
    if arguments.stage == "place":
        check_chains(layout, arguments.chains, report)

    if report.failures:
        print("check_floorplan: %d failed" % len(report.failures))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
