#!/usr/bin/env python3
"""Divided-clock crossing timing against slack and skew targets."""

import argparse
import os
import re
import subprocess
import sys

SKEW_LIMIT = 80.0
CORNERS = ("SS", "FF")
REQUIRED = ("clk_lane clk_flit", "clk_lane clk_log", "clk_flit clk_log")


def measure(database, spef, corner, path):
    environment = dict(os.environ, CORNERS=corner, CROSSING_DB=database,
                       CROSSING_SPEF=spef or "", CROSSING_REPORT=path, THREADS="4")
    print(f"crossing_report: timing {corner}", flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/crossing_report.tcl"],
                            env=environment, capture_output=True, text=True, timeout=3600)
    for line in result.stdout.splitlines():
        if line.startswith("crossing_report:"):
            print(f"  {line}", flush=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"timing at {corner} failed (exit {result.returncode})")


def judge(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:2] != ["crossing", "report"] or ["[end]"] not in lines:
        raise ValueError(f"{path}: not a complete crossing report")
    corner = lines[0][3]
    rows = []
    failures = []
    found = set()
    for fields in lines[2:lines.index(["[end]"])]:
        source, target = fields[0], fields[1]
        values = dict(zip(fields[2::2], fields[3::2]))
        if int(values.get("max_paths", 0)) == 0:
            continue
        found.add(f"{source} {target}")
        setup = float(values["max_slack"])
        hold = float(values["min_slack"]) if int(values.get("min_paths", 0)) else None
        text = f"{corner} {source} -> {target}: {values['max_paths']} endpoints, setup {setup:.1f} ps"
        text += f", hold {hold:.1f} ps" if hold is not None else ", no hold paths"
        if "skew_min" in values:
            low, high = float(values["skew_min"]), float(values["skew_max"])
            text += f", skew {low:.1f} to {high:.1f} ps"
            if max(abs(low), abs(high)) > SKEW_LIMIT:
                failures.append(f"{corner} {source} -> {target} skew {low:.1f} to {high:.1f} ps "
                                f"over {SKEW_LIMIT:.0f}")
        rows.append(text)
        if setup < 0:
            failures.append(f"{corner} {source} -> {target} setup {setup:.1f} ps at {values['max_at']}")
        if hold is None:
            failures.append(f"{corner} {source} -> {target} has no hold check")
        elif hold < 0:
            failures.append(f"{corner} {source} -> {target} hold {hold:.1f} ps at {values['min_at']}")
    for pair in REQUIRED:
        if pair not in found:
            failures.append(f"{corner} no timed path {pair.replace(' ', ' -> ')}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="database with built clock trees")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--check", nargs="*", help="judge these reports without timing")
    args = parser.parse_args()

    # Time each corner
    if args.check is None:
        if not args.db or not os.path.isfile(args.db):
            print(f"crossing_report: FAIL, no database {args.db}")
            return 1
        os.makedirs(args.out, exist_ok=True)
        paths = []
        for corner in CORNERS:
            path = os.path.join(args.out, f"crossing_{corner}.txt")
            try:
                measure(args.db, args.spef, corner, path)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                print(f"crossing_report: FAIL, {error}")
                return 1
            paths.append(path)
    else:
        paths = args.check

    # Judge the reports
    rows = []
    failures = []
    for path in paths:
        try:
            found_rows, found_failures = judge(path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"cannot read {path}: {error}")
            continue
        rows.extend(found_rows)
        failures.extend(found_failures)
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "crossing_summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(rows + [f"FAIL {text}" for text in failures]) + "\n")
    for row in rows:
        print(f"crossing_report: {row}")
    for text in failures:
        print(f"crossing_report: FAIL {text}")
    print(f"crossing_report: {'FAIL' if failures else 'PASS'}, {len(paths)} reports, "
          f"summary in {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
