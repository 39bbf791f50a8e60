#!/usr/bin/env bash
# Build and run the ical testbench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take another design description and build folder from the environment, as the ECO does
design=${DESIGN:-design.json}
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Listed misses stay runnable here and out of the signed-off list. They are
# claims that the design does not meet. DR-10's test with SKEW_NEGATIVE misses
# because its premise is wrong, since the default polarity is the right one for
# inputs above a quarter of the sample rate. DR-5's eight-tone run that writes
# a 16-rotation window (loop_skew_noise) left this list when WINDOW began to
# store such a value as the shortest window, 64 rotations at two slots, and is
# now loop_skew.
misses="loop_polarity_negative"

# Long runs must pass like the signed-off ones. They are the two convergence
# runs at the depth of release 1.0 (+full): loop_skew with the eight tones to
# outer step 6 and the three fixed tones in four phase sets, and
# loop_polarity_third with all six phase sets to outer step 12. Together they
# are about 9.3 M cycles, too long for the signed-off list.
long="+test=loop_skew +full
+test=loop_polarity_third +full"

# Read the source lists and the signed-off runs from the design description
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# Take named runs, the listed misses or the long runs in place of the signed-off runs
mode=signed
if [ "${1:-}" = misses ]; then
    mode=misses
    runs=$(printf '+test=%s\n' $misses)
elif [ "${1:-}" = long ]; then
    mode=long
    runs=$long
elif [ $# -gt 0 ]; then
    runs=$(printf '+test=%s\n' "$@")
fi

# Write a behavioural model of the kit's clock gate for local builds
cat > "$out/ICGx1_ASAP7_75t_R.v" <<'VERILOG'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
    reg enable_latch;
    always_latch if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
VERILOG

# Build the bench at -O1, as the sign-off does
echo "building the bench in $out"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module ical_tb -Mdir "$out/obj" -o ical_tb \
        "$out/ICGx1_ASAP7_75t_R.v" tb/fakeram_256x64.v $rtl_files $bench_files \
        > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "build failed"
    exit 1
fi

# Run each test
passed=0
failed=0
total=0
while IFS= read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/${name//[^A-Za-z0-9_,=.-]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/ical_tb" $plusargs +period_ns=0.888889 > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- \|^SIGNOFF\|^$' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf '%-30s PASS %6.2f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-30s FAIL %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    fi
    grep '^PART .*: ' "$log" | sed 's/^PART /    /'
    if [ "$mode" = long ]; then
        grep ': phase set \|: window written' "$log" | sed 's/^/    /'
    elif [ "$mode" = misses ]; then
        if grep -q ': phase set ' "$log"; then
            grep ': phase set ' "$log" | sed 's/^/    /'
        else
            grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
        fi
    fi
done <<< "$runs"
printf '%d passed, %d failed, %.2f s of simulation\n' "$passed" "$failed" "$total"

# A listed miss that starts to pass is news: report it and leave the list to be edited
if [ "$mode" = misses ]; then
    [ "$passed" -eq 0 ] || echo "a listed miss now passes: take it off the list in tb/run_bench.sh"
    exit 0
fi
[ "$failed" -eq 0 ]
