#!/usr/bin/env python3
# Hand-off read-back check

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}

# Warnings that the Liberty and the netlist give before the constraints are
# read. Filler, tap and decap cells have no timing view and link as black
# boxes.
KNOWN_WARNINGS = [
    re.compile(r"^Warning 1212: .*timing group from output port\.$"),
    re.compile(r"^Warning 198: .*module (FILLER|TAPCELL|DECAP)\w* not found\. Creating black box"),
]


def read_table(path):
    rows = {}
    checks = set()
    for line in Path(path).read_text().splitlines():
        kind, side, name, value = line.split("\t", 3)
        if kind == "check":
            checks.add(value)
        elif kind in ("worst", "port"):
            rows[(kind, side, name)] = value
        else:
            raise ValueError(f"{path}: unknown row {line!r}")
    return rows, checks


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(path, layout_files):
    # Sign-off's slacks in ps, or None with the reason
    if not path:
        return None, "no sign-off report given"
    if not Path(path).is_file():
        return None, f"no sign-off report at {path}"
    report = json.loads(Path(path).read_text())
    inputs = report.get("inputs", {})
    for name in layout_files:
        if inputs.get(name) != sha256(name):
            return None, f"{path} was run on another {name}"
    figures = report.get("figures", {})
    return {key: value * 1000 for key, value in figures.items() if key.endswith("_ns")}, f"{path}, same layout and constraints"


def run_session(args, mode, corner, sdc):
    out = Path(args.out)
    table = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_VIEWS=args.views, CHECK_MODE=mode, CHECK_CORNER=corner,
               CHECK_SDC=sdc, CHECK_TABLE=str(table))
    script = Path(__file__).with_name("check_views.tcl")
    with open(log, "w") as handle:
        result = subprocess.run([args.sta, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    return result.returncode, log, table


def log_faults(log):
    # Warnings and errors in the session log that are not known to be harmless
    faults = []
    lines = log.read_text().splitlines()
    if not any(line.startswith("check_views: wrote ") for line in lines):
        faults.append("the session ended before writing its table")
    for line in lines:
        if not re.match(r"^(Warning|Error)\b", line):
            continue
        if any(pattern.match(line) for pattern in KNOWN_WARNINGS):
            continue
        faults.append(line)
    return faults


def compare(mode, corner, got, expected, signoff, tolerance):
    misses = []
    got_rows, got_checks = got
    want_rows, want_checks = expected
    for key, want in sorted(want_rows.items()):
        if key not in got_rows:
            misses.append(f"{' '.join(key)}: missing in the read-back")
            continue
        have = got_rows[key]
        if number(have) is None or number(want) is None:
            if have != want:
                misses.append(f"{' '.join(key)}: {have} against {want}")
        elif abs(number(have) - number(want)) > tolerance:
            misses.append(f"{' '.join(key)}: {have} ps against {want} ps")
    for key in sorted(set(got_rows) - set(want_rows)):
        misses.append(f"{' '.join(key)}: not in the views report")
    for line in sorted(got_checks - want_checks):
        misses.append(f"check_setup, new: {line}")
    for line in sorted(want_checks - got_checks):
        misses.append(f"check_setup, gone: {line}")
    if signoff is not None:
        tag = CORNERS[corner]
        for side, figure in (("max", "setup"), ("min", "hold")):
            key = f"{figure}_slack_{mode}_{tag}_ns"
            if key not in signoff:
                misses.append(f"sign-off report has no {key}")
                continue
            have = number(got_rows.get(("worst", side, "-"), ""))
            if have is None or abs(have - signoff[key]) > tolerance:
                misses.append(f"worst {side}: {got_rows.get(('worst', side, '-'))} ps against sign-off's {signoff[key]:.4f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--tables", required=True, help="slack tables that make views wrote")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", help="sign-off's report.json, used when it is of the same layout")
    parser.add_argument("--layout", nargs="*", default=[], help="files whose sums must match the sign-off report")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="read FILE in place of the mode's SDC")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    sdcs = {mode: f"{args.views}/ical_{mode}.sdc" for mode in args.modes}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        sdcs[mode] = path

    signoff, source = signoff_figures(args.signoff, args.layout)
    print(f"views-check: sign-off figures: {source}")
    print(f"views-check: tolerance {args.tolerance_ps} ps")

    failed = False
    sessions = [(mode, corner) for mode in args.modes for corner in CORNERS]
    for mode, corner in sessions:
        if not Path(f"{args.tables}/{mode}_{corner}.tsv").is_file():
            print(f"views-check: FAIL no views report {args.tables}/{mode}_{corner}.tsv")
            failed = True
    if failed:
        return 1

    print(f"views-check: reading back {len(sessions)} sessions, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, mode, corner, sdcs[mode]): (mode, corner) for mode, corner in sessions}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            results[(mode, corner)] = future.result()
            print(f"views-check: {mode} {CORNERS[corner]} session ended with exit {results[(mode, corner)][0]}")

    summary = []
    for mode, corner in sessions:
        status, log, table = results[(mode, corner)]
        misses = [f"session exit {status}"] if status else []
        misses += log_faults(log)
        got = read_table(table) if table.is_file() else ({}, set())
        expected = read_table(f"{args.tables}/{mode}_{corner}.tsv")
        misses += compare(mode, corner, got, expected, signoff, args.tolerance_ps)
        tag = CORNERS[corner]
        rows = got[0]
        line = [mode, tag, rows.get(("worst", "max", "-"), "-"), expected[0].get(("worst", "max", "-"), "-"),
                rows.get(("worst", "min", "-"), "-"), expected[0].get(("worst", "min", "-"), "-")]
        if signoff is not None:
            line[4:4] = [f"{signoff.get(f'setup_slack_{mode}_{tag}_ns', float('nan')):.4f}"]
            line.append(f"{signoff.get(f'hold_slack_{mode}_{tag}_ns', float('nan')):.4f}")
        ports = sum(1 for key in rows if key[0] == "port")
        summary.append((line, ports, misses))
        for miss in misses[:20]:
            print(f"views-check: {mode} {tag}: {miss}")
        if len(misses) > 20:
            print(f"views-check: {mode} {tag}: {len(misses) - 20} more, in {log}")
        failed |= bool(misses)

    head = ["mode", "corner", "setup", "views", "hold", "views"]
    if signoff is not None:
        head = ["mode", "corner", "setup", "views", "sign-off", "hold", "views", "sign-off"]
    print("views-check: slacks in ps, read-back against the views report" + (" and sign-off" if signoff else ""))
    print("  " + "  ".join(f"{word:>9}" for word in head) + "      ports  result")
    for line, ports, misses in summary:
        verdict = "pass" if not misses else f"FAIL ({len(misses)})"
        print("  " + "  ".join(f"{word:>9}" for word in line) + f"  {ports:>9}  {verdict}")
    print("views-check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
