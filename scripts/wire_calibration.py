#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted layout"""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def fail(message):
    print(f"wire-calibration: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Routed length per layer (um) and vias per cut of every signal net."""
    lengths = {}
    vias = {}
    units = None
    net = None
    in_nets = False
    layer = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
                net = None
            elif in_nets and text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = collections.Counter()
                vias[net] = collections.Counter()
            elif in_nets and net is not None and ("ROUTED" in text or text.startswith("NEW")):
                words = text.replace("+ ROUTED", "NEW").split()
                layer = words[1]
                points = POINT.findall(text)
                if "RECT" in text:
                    continue
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    if previous is not None:
                        lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    previous = (x, y)
                for word in words[2:]:
                    match = VIA_NAME.match(word)
                    if match:
                        vias[net][f"V{match.group(1)}"] += 1
    if units is None:
        fail(f"no UNITS line in {path}")
    if not lengths:
        fail(f"no routed nets in {path}")
    return lengths, vias


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    caps = {}
    resistances = {}
    section = None
    net = None
    c_scale = r_scale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                value, unit = text.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif text.startswith("*R_UNIT"):
                value, unit = text.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif text.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and text.startswith("*") and not text.startswith("*PORTS") and len(text.split()) == 2 and text[1].isdigit():
                key, name = text.split()
                names[key] = name.replace("\\", "")
            elif text.startswith("*D_NET"):
                section = "net"
                key, total = text.split()[1:3]
                net = names.get(key, key)
                caps[net] = float(total) * c_scale
                resistances[net] = 0.0
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*END"):
                section = None
            elif section == "res" and text:
                resistances[net] += float(text.split()[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"no *C_UNIT or *R_UNIT in {path}")
    if not caps:
        fail(f"no *D_NET in {path}")
    return caps, resistances


def read_rc(path):
    """Layer and via values of a set_layer_rc script."""
    layers = {}
    vias = {}
    for line in open(path):
        words = line.split()
        if len(words) < 3 or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--out", help="set_layer_rc script to write")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest net fitted, um")
    args = parser.parse_args()

    print(f"wire-calibration: reading {args.def_file}")
    lengths, vias = read_def(args.def_file)
    print(f"wire-calibration: reading {args.spef}")
    caps, resistances = read_spef(args.spef)
    platform_layers, platform_vias = read_rc(args.rc)
    missing = [layer for layer in LAYERS if layer not in platform_layers]
    if missing:
        fail(f"{args.rc} has no values for {' '.join(missing)}")

    # Nets routed on M2 to M7 alone, long enough to fit
    nets = [net for net in lengths
            if net in caps and sum(lengths[net][layer] for layer in LAYERS) >= args.min_length
            and sum(lengths[net].values()) - sum(lengths[net][layer] for layer in LAYERS) < 1e-6]
    unmatched = sum(1 for net in lengths if net not in caps and sum(lengths[net].values()) > 0)
    if len(nets) < 1000:
        fail(f"only {len(nets)} nets to fit")
    print(f"wire-calibration: {len(nets)} nets fitted, {unmatched} routed nets not in the SPEF")

    # Capacitance: total per net against length per layer
    matrix = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    cap_vector = numpy.array([caps[net] for net in nets])
    cap_fit, *_ = numpy.linalg.lstsq(matrix, cap_vector, rcond=None)

    # Resistance: the vias' known values taken off first
    via_ohms = numpy.array([sum(count * platform_vias.get(cut, 0.0) * 1e3 for cut, count in vias[net].items()) for net in nets])
    res_vector = numpy.array([resistances[net] for net in nets]) - via_ohms
    res_fit, *_ = numpy.linalg.lstsq(matrix, res_vector, rcond=None)

    cap_error = numpy.abs(matrix @ cap_fit - cap_vector) / cap_vector
    res_error = numpy.abs(matrix @ res_fit - res_vector) / numpy.maximum(res_vector, 1e-9)
    share = matrix.sum(axis=0) / matrix.sum()

    print(f"{'layer':6s} {'share':>6s} {'C fF/um':>9s} {'platform':>9s} {'ratio':>6s} {'R ohm/um':>9s} {'platform':>9s} {'ratio':>6s}")
    for index, layer in enumerate(LAYERS):
        platform_r, platform_c = platform_layers[layer]
        print(f"{layer:6s} {share[index]:6.3f} {cap_fit[index]:9.4f} {platform_c:9.4f} {cap_fit[index] / platform_c:6.3f} "
              f"{res_fit[index]:9.2f} {platform_r * 1e3:9.2f} {res_fit[index] / (platform_r * 1e3):6.3f}")
    print(f"wire-calibration: median error of the fit {numpy.median(cap_error) * 100:.1f}% capacitance, "
          f"{numpy.median(res_error) * 100:.1f}% resistance")
    signal_c = float(share @ cap_fit)
    signal_r = float(share @ res_fit)
    print(f"wire-calibration: length-weighted mean {signal_c:.4f} fF/um, {signal_r:.2f} ohm/um")
    if any(value <= 0 for value in cap_fit) or any(value <= 0 for value in res_fit):
        fail("a fitted value is not positive")

    if args.out:
        with open(args.out, "w") as out:
            out.write("# Wire values fitted to the open extractor\n")
            out.write(f"# Written by scripts/wire_calibration.py from {args.def_file} and {args.spef}.\n")
            out.write("# Capacitance in fF/um and resistance in kohm/um, as the platform's own file.\n")
            for index, layer in enumerate(LAYERS):
                out.write(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1e3:.5E} -capacitance {cap_fit[index]:.5E}\n")
            out.write(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -capacitance {signal_c:.5E}\n")
        print(f"wire-calibration: wrote {args.out}")


if __name__ == "__main__":
    main()
