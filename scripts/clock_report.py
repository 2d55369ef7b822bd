#!/usr/bin/env python3
"""Clock tree report against the insertion and skew targets."""

import argparse
import os
import re
import subprocess
import sys

INSERTION_LIMITS = {"clk_lane": 350.0, "clk_flit": 420.0, "clk_log": 420.0}
SKEW_CLOCKS = ("clk_lane", "clk_flit", "clk_log", "pclk")
SKEW_LIMIT = 80.0
SECTIONS = ("insertion", "skew", "crossing", "slew", "end")
RUNS = (("func", "SS"), ("func", "FF"), ("func", "TT"), ("shift", "SS"), ("shift", "FF"))


def measure(database, spef, mode, corner, path):
    environment = dict(os.environ, CORNERS=corner, CLOCK_MODE=mode, CLOCK_DB=database,
                       CLOCK_SPEF=spef or "", CLOCK_REPORT=path, THREADS="4")
    print(f"clock_report: measuring {mode} {corner}", flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/clock_report.tcl"],
                            env=environment, capture_output=True, text=True, timeout=3600)
    for line in result.stdout.splitlines():
        if line.startswith("clock_report:"):
            print(f"  {line}", flush=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"measurement of {mode} {corner} failed (exit {result.returncode})")


def read_report(path):
    sections = {}
    current = None
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            line = line.strip()
            heading = re.fullmatch(r"\[(\w+)\]", line)
            if heading:
                current = heading.group(1)
                sections[current] = []
            elif current and line:
                sections[current].append(line.split())
    missing = [name for name in SECTIONS if name not in sections]
    if len(header) != 4 or header[:2] != ["clock", "report"] or missing:
        raise ValueError(f"{path}: not a complete clock report (missing {' '.join(missing)})")
    return header[2], header[3], sections


def judge(path):
    mode, corner, sections = read_report(path)
    failures = []
    rows = []
    for fields in sections["insertion"]:
        if fields[0] == "offset":
            values = dict(zip(fields[2::2], fields[3::2]))
            rows.append(f"{mode} {corner} {fields[1]} registers clocked apart for pin timing: "
                        f"{values['sinks']} at {values['min']} to {values['max']} ps")
            continue
        if fields[0] == "unclocked":
            rows.append(f"{mode} {corner} {fields[1]}: {fields[2]} sinks have no clock arrival")
            failures.append(f"{mode} {corner} {fields[2]} {fields[1]} sinks have no clock arrival")
            continue
        clock = fields[0]
        values = dict(zip(fields[1::2], fields[2::2]))
        latest = float(values["max"])
        rows.append(f"{mode} {corner} {clock} insertion max {latest:.1f} mean "
                    f"{float(values['mean']):.1f} min {float(values['min']):.1f} ps, "
                    f"{values['sinks']} sinks")
        if mode == "func" and clock in INSERTION_LIMITS and latest > INSERTION_LIMITS[clock]:
            failures.append(f"{mode} {corner} {clock} insertion {latest:.1f} ps over "
                            f"{INSERTION_LIMITS[clock]:.0f}")
    skews = {fields[0]: float(fields[1]) for fields in sections["skew"]}
    for clock, value in skews.items():
        rows.append(f"{mode} {corner} {clock} skew {value:.1f} ps")
        if mode == "func" and clock in SKEW_CLOCKS and value > SKEW_LIMIT:
            failures.append(f"{mode} {corner} {clock} skew {value:.1f} ps over {SKEW_LIMIT:.0f}")
    if mode == "func":
        for clock in SKEW_CLOCKS:
            if clock not in skews:
                failures.append(f"{mode} {corner} no sinks measured on {clock}")
        crossings = 0
        for fields in sections["crossing"]:
            source, target = fields[0], fields[1]
            values = dict(zip(fields[2::2], fields[3::2]))
            if int(values["pairs"]) == 0:
                continue
            crossings += 1
            low, high = float(values["skew_min"]), float(values["skew_max"])
            rows.append(f"{mode} {corner} {source} -> {target} skew {low:.1f} to {high:.1f} ps, "
                        f"{values['pairs']} register pairs")
            if max(abs(low), abs(high)) > SKEW_LIMIT:
                failures.append(f"{mode} {corner} {source} -> {target} skew {low:.1f} to "
                                f"{high:.1f} ps over {SKEW_LIMIT:.0f}")
        if crossings == 0:
            failures.append(f"{mode} {corner} no crossing register pairs found")
    for fields in sections["slew"]:
        values = dict(zip(fields[0::2], fields[1::2]))
        rows.append(f"{mode} {corner} clock pins {values['pins']} worst slew {values['worst']} ps "
                    f"at {values['at']}, limit {values['limit']}")
        if values["limit"] != "none" and int(values["over"]) > 0:
            failures.append(f"{mode} {corner} {values['over']} clock pins over the "
                            f"{values['limit']} ps slew limit")
    if not sections["slew"]:
        failures.append(f"{mode} {corner} slew section is empty")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="database with built clock trees")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--check", nargs="*", help="judge these reports without measuring")
    args = parser.parse_args()

    # Measure each corner and mode
    if args.check is None:
        if not args.db or not os.path.isfile(args.db):
            print(f"clock_report: FAIL, no database {args.db}")
            return 1
        os.makedirs(args.out, exist_ok=True)
        paths = []
        for mode, corner in RUNS:
            path = os.path.join(args.out, f"clock_{mode}_{corner}.txt")
            try:
                measure(args.db, args.spef, mode, corner, path)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                print(f"clock_report: FAIL, {error}")
                return 1
            paths.append(path)
    else:
        paths = args.check

    # Judge the reports
    failures = []
    lines = []
    for path in paths:
        try:
            rows, found = judge(path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"cannot read {path}: {error}")
            continue
        lines.extend(rows)
        failures.extend(found)
    summary = os.path.join(args.out, "clock_summary.txt")
    os.makedirs(args.out, exist_ok=True)
    with open(summary, "w") as handle:
        handle.write("\n".join(lines + [f"FAIL {text}" for text in failures]) + "\n")
    for line in lines:
        print(f"clock_report: {line}")
    for text in failures:
        print(f"clock_report: FAIL {text}")
    print(f"clock_report: {'FAIL' if failures else 'PASS'}, {len(paths)} reports, summary in {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
