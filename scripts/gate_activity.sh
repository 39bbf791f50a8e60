#!/usr/bin/env bash
# Clock gate activity on the bench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/gate_activity
mkdir -p "$out"

# Take the RTL and the signed-off runs from design.json, or named runs
rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("ical_clock_gate.v")))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
    runs=$(printf '+test=%s\n' "$@")
fi

# Write a counting stand-in for the clock gate
# It gates as the cell does and counts the edges at which its enable is high.
cat > "$out/ical_clock_gate.v" <<'VERILOG'
module ical_clock_gate (input clock, input enable, input test_enable, output gated_clock);
    reg enable_latch;
    always_latch if (!clock) enable_latch = enable | test_enable;
    assign gated_clock = clock & enable_latch;

    longint edges = 0;
    longint open_edges = 0;
    always @(posedge clock) begin
        edges <= edges + 1;
        if (enable) open_edges <= open_edges + 1;
    end
    final $display("GATE %m %0d %0d", open_edges, edges);
endmodule
VERILOG

# Build the bench with the stand-in
echo "gate_activity: building the bench in $out"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module ical_tb -Mdir "$out/obj" -o ical_tb \
        "$out/ical_clock_gate.v" tb/fakeram_256x64.v $rtl_files $bench_files \
        > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "gate_activity: FAIL, the build failed"
    exit 1
fi

# Run each test and keep its gate counts
status=0
: > "$out/counts.txt"
while IFS= read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed 's/^+test=//; s/ +/,/g')
    log="$out/${name//[^A-Za-z0-9_,=.-]/_}.log"
    echo "gate_activity: running $name"
    # shellcheck disable=SC2086
    "$out/obj/ical_tb" $plusargs +period_ns=0.888889 > "$log" 2>&1
    last=$(grep -v '^- \|^SIGNOFF\|^$\|^GATE ' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || ! grep -q '^GATE ' "$log"; then
        echo "gate_activity: FAIL, $name did not pass or printed no counts ($log)"
        status=1
        continue
    fi
    grep '^GATE ' "$log" | sed "s/^GATE /$name /" >> "$out/counts.txt"
done <<< "$runs"

# Show the share of edges with the gate open, for each run and over all runs
python3 - "$out/counts.txt" > "$out/summary.txt" <<'PYTHON'
import collections
import sys

runs = collections.OrderedDict()
totals = collections.OrderedDict()
for line in open(sys.argv[1]):
    run, gate, opened, edges = line.split()
    gate = gate.removeprefix("ical_tb.dut.")
    runs.setdefault(run, []).append((gate, int(opened), int(edges)))
    total = totals.setdefault(gate, [0, 0])
    total[0] += int(opened)
    total[1] += int(edges)

print(f"{'gate':<44} {'open edges':>12} {'edges':>12} {'share':>8}")
for run, gates in list(runs.items()) + [("all runs", [(g, o, e) for g, (o, e) in totals.items()])]:
    print(run)
    for gate, opened, edges in sorted(gates):
        print(f"  {gate:<42} {opened:>12} {edges:>12} {100 * opened / edges:>7.3f}%")
PYTHON
cat "$out/summary.txt"
exit $status
