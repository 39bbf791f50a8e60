#!/usr/bin/env python3
"""Gate-level run times"""
import argparse
import pathlib
import re
import sys

WALL = re.compile(r"\$finish at [0-9.]+[munp]?s; walltime ([0-9.]+) s")
CYCLES = re.compile(r"^FIGURE cycles ([0-9]+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="longest gate-level run per netlist from a sign-off gatesim folder")
    parser.add_argument("folder", help="the gatesim folder of a sign-off run (holding synth/ and final/)")
    parser.add_argument("--timeout", type=float, default=1200.0, help="the sign-off's time-out per run, in seconds")
    parser.add_argument("--max-share", type=float, default=None,
                        help="fail when a run takes more than this share of the time-out")
    args = parser.parse_args()

    # Read the simulator's closing line of every run
    folder = pathlib.Path(args.folder)
    status = 0
    netlists = sorted(p for p in folder.iterdir() if p.is_dir()) if folder.is_dir() else []
    if not netlists:
        print(f"error: no netlist folders under {folder}")
        return 1
    for netlist in netlists:
        logs = sorted(netlist.glob("run.*.log"))
        if not logs:
            print(f"error: no run logs under {netlist}")
            status = 1
            continue
        times = []
        for log in logs:
            text = log.read_text(errors="replace")
            wall = WALL.findall(text)
            cycles = CYCLES.findall(text)
            if not wall or not cycles:
                print(f"error: {log.name} has no closing time or cycle count (time-out or crash)")
                status = 1
                continue
            times.append((float(wall[-1]), int(cycles[-1]), log.name[4:-4]))

        # Report the longest runs and their share of the time-out
        times.sort(reverse=True)
        print(f"{netlist.name}: {len(times)} runs, {sum(t[0] for t in times):.0f} s in all")
        for wall, cycles, name in times[:3]:
            share = wall / args.timeout
            print(f"  {name:38s} {wall:8.1f} s  {share:6.1%} of {args.timeout:.0f} s  ({cycles} cycles)")
        if times and args.max_share is not None and times[0][0] > args.max_share * args.timeout:
            print(f"  fail: {times[0][2]} took over {args.max_share:.0%} of the time-out")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
