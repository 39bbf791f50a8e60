#!/usr/bin/env python3
# Reset assertion check

"""Trace what the asynchronous resets reach in the RTL.

A reset synchronizer asserts at an arbitrary time. Only its own next stage,
the plain flops that retime it and the gates that force a valid output low
may see that edge. Any other flop or output in its fan-out would take the
reset between clock edges, a path that static timing does not see.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

# What each asynchronous source may reach
ALLOWED = {
    "rst_n": {"u_core_reset.stage1:R", "u_core_reset.stage2:R"},
    "s_axi_aresetn": {"u_axi_reset.stage1:R", "u_axi_reset.stage2:R"},
    "u_core_reset.stage1": {"u_core_reset.stage2:D"},
    "u_core_reset.stage2": {"u_core_reset.hold1:D", "output ddc_valid"},
    "u_axi_reset.stage1": {"u_axi_reset.stage2:D"},
    "u_axi_reset.stage2": {"u_axi_reset.hold1:D", "output s_axi_bvalid", "output s_axi_rvalid"},
}

# Macros and kit cells the RTL instantiates, read as black boxes
BLACK_BOXES = """
(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                       input [63:0] wd_in, input [63:0] w_mask_in, output [63:0] rd_out);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

def run_yosys(files, top, work):
    stubs = os.path.join(work, "black_boxes.v")
    with open(stubs, "w") as handle:
        handle.write(BLACK_BOXES)
    netlist = os.path.join(work, "resets.json")
    script = "; ".join([
        f"read_verilog -lib {stubs}",
        "read_verilog -sv " + " ".join(files),
        f"hierarchy -top {top}",
        "proc", "flatten", "opt_clean", "memory", "techmap", "opt_clean",
        f"write_json {netlist}",
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("check_resets: the RTL did not elaborate")
    with open(netlist) as handle:
        return json.load(handle)


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            rank = (hidden, label.count("$"), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}


def flop_name(cell, names):
    return names.get(cell["connections"]["Q"][0], "?").replace("\\", "")


def is_async_flop(cell_type):
    return cell_type.startswith("$_DFF_") and len(cell_type) == len("$_DFF_PN0_") \
        or cell_type.startswith("$_DFFE_") and len(cell_type) == len("$_DFFE_PN0P_") \
        or cell_type.startswith("$_DFFSR")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="*", help="RTL files in place of design.json's")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = args.files or design["files"]
    top = design["top"]

    print(f"check_resets: elaborating {len(files)} files of {top}")
    with tempfile.TemporaryDirectory() as work:
        netlist = run_yosys(files, top, work)
    module = netlist["modules"][top]
    names = bit_names(module)

    # Index every cell input by bit
    sinks = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    sinks[bit].append((cell_name, port))
    outputs = defaultdict(list)
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    outputs[bit].append(port)

    # Find the sources
    cells = module["cells"]
    sources = {}
    for port, info in module["ports"].items():
        if port in ALLOWED:
            sources[port] = [bit for bit in info["bits"] if not isinstance(bit, str)]
    async_flops = []
    for cell_name, cell in cells.items():
        if is_async_flop(cell["type"]):
            name = flop_name(cell, names)
            async_flops.append(name)
            sources[name] = cell["connections"]["Q"]
    print(f"check_resets: {len(async_flops)} flops with an asynchronous reset: {', '.join(sorted(async_flops))}")

    failures = []
    for name in ALLOWED:
        if name not in sources:
            failures.append(f"{name} is not in the design")
    for name in async_flops:
        if name not in ALLOWED:
            failures.append(f"{name} has an asynchronous reset but is no listed synchronizer stage")

    # Trace each source through the logic to flops, macros and outputs
    for name, bits in sorted(sources.items()):
        reached = defaultdict(int)
        seen = set()
        queue = list(bits)
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port in outputs.get(bit, []):
                reached[f"output {port}"] += 1
            for cell_name, port in sinks.get(bit, []):
                cell = cells[cell_name]
                cell_type = cell["type"]
                if cell_type.startswith("$_DFF") or cell_type.startswith("$_SDFF") \
                        or cell_type.startswith("$_DLATCH") or cell_type.startswith("$_ALDFF"):
                    reached[f"{flop_name(cell, names)}:{port}"] += 1
                elif not cell_type.startswith("$"):
                    reached[f"{cell_type} {cell_name.replace(chr(92), '')}:{port}"] += 1
                else:
                    for out_port, out_bits in cell["connections"].items():
                        if cell["port_directions"].get(out_port) == "output":
                            queue.extend(b for b in out_bits if not isinstance(b, str))
        unexpected = sorted(set(reached) - ALLOWED.get(name, set()))
        missing = sorted(ALLOWED.get(name, set()) - set(reached))
        print(f"check_resets: {name} reaches {len(reached)} endpoints, {len(unexpected)} not allowed")
        if unexpected:
            shown = ", ".join(unexpected[:8])
            more = f" and {len(unexpected) - 8} more" if len(unexpected) > 8 else ""
            failures.append(f"{name} reaches {shown}{more}")
        if missing and name in ALLOWED:
            failures.append(f"{name} no longer reaches {', '.join(missing)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_resets: FAIL, {len(failures)} findings")
        return 1
    print("check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
