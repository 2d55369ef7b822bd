#!/usr/bin/env python3
"""Liberty arc check."""

import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def say(text):
    print(f"report: liberty_arcs: {text}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0
    root = Group("file", [])
    stack = [root]

    # Read statements until the outermost group closes
    while position < len(stream):
        token = stream[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: '}}' without a group")
            stack.pop()
            position += 1
            continue
        name = token
        following = stream[position + 1] if position + 1 < len(stream) else ""

        # Simple attribute, ended by a semicolon or the end of the line
        if following == ":":
            end = position + 2
            while end < len(stream) and stream[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[name] = " ".join(stream[position + 2:end])
            position = end
            continue

        # Group or complex attribute
        if following != "(":
            raise LibertyError(f"{path}: unexpected '{name}' after {len(stack) - 1} open groups")
        end = position + 2
        while end < len(stream) and stream[end] != ")":
            end += 1
        if end == len(stream):
            raise LibertyError(f"{path}: '(' of {name} is never closed")
        arguments = [item for item in stream[position + 2:end] if item not in (",", "\n")]
        position = end + 1
        while position < len(stream) and stream[position] == "\n":
            position += 1
        if position < len(stream) and stream[position] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(name, arguments)
    if len(stack) != 1:
        group = stack[-1]
        raise LibertyError(f"{path}: ends inside group {group.kind}({' '.join(group.arguments)})")
    return root


def arcs(path, cell_name):
    """Timing groups by pin, as a list of related pins ('' for none), and every related pin."""
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].groups
             if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no cell {cell_name}")
    by_pin = {}

    # Collect the pins, and give a bus's own timing groups to each of its bits
    def visit(group, inherited):
        for child in group.groups:
            if child.kind == "pin":
                timing = inherited + [item for item in child.groups if item.kind == "timing"]
                for name in child.arguments:
                    by_pin.setdefault(name, []).extend(
                        item.attributes.get("related_pin", "") for item in timing)
            elif child.kind in ("bus", "bundle"):
                visit(child, inherited + [item for item in child.groups if item.kind == "timing"])

    visit(cells[0], [])
    if not by_pin:
        raise LibertyError(f"{path}: cell {cell_name} has no pins")
    related = set()
    for names in by_pin.values():
        for text in names:
            related.update(text.split())
    return by_pin, related


def timed_ports(database, out):
    """Run the session that lists the ports which the func constraints time."""
    path = os.path.join(out, "timed_ports.txt")
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, CORNERS="SS", LIBERTY_DB=database, LIBERTY_PORTS=path)
    say(f"listing the ports that the func constraints time on {database}")
    result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/liberty_arcs.tcl"],
                            env=environment, capture_output=True, text=True, timeout=3600)
    for line in result.stdout.splitlines():
        if line.startswith("liberty_arcs:"):
            say(line.split(":", 1)[1].strip())
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise LibertyError(f"port session failed (exit {result.returncode})")
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise LibertyError(f"{path} is incomplete")
    ports = [(fields[0], fields[1]) for fields in lines[:-1]]
    kinds = {}
    for kind, _ in ports:
        kinds[kind] = kinds.get(kind, 0) + 1
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    say(f"{len(ports)} timed ports: {counts}")
    return ports


def judge(ports, by_pin, related):
    missing = []
    for kind, name in ports:
        if name not in by_pin:
            missing.append(f"{name} (no pin)")
            continue

        # Count a clock input that an arc refers to, and no arc of a pin on itself
        own = [text for text in by_pin[name] if text != name]
        if kind == "clock_input" and name in related:
            continue
        if not own:
            missing.append(name)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database that the views were written from")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True, help="folder for the port list and the summary")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary = []
    failed = False

    # List the timed ports
    try:
        if not os.path.isfile(args.db):
            raise LibertyError(f"no database {args.db}")
        ports = timed_ports(args.db, args.out)
    except (OSError, LibertyError, subprocess.TimeoutExpired) as error:
        say(f"FAIL, {error}")
        return 1

    # Hold each view to the list
    for path in args.libs:
        try:
            by_pin, related = arcs(path, args.cell)
        except (OSError, LibertyError, UnicodeDecodeError) as error:
            say(f"FAIL, cannot read {path}: {error}")
            summary.append(f"FAIL {path} unreadable: {error}")
            failed = True
            continue
        groups = sum(len(names) for names in by_pin.values())
        missing = judge(ports, by_pin, related)
        covered = len(ports) - len(missing)
        name = os.path.basename(path)
        say(f"{name}: {groups} timing groups, {covered} of {len(ports)} timed ports with arcs")
        summary.append(f"{path} groups {groups} covered {covered} of {len(ports)}")
        for port in missing:
            summary.append(f"FAIL {path} no arc {port}")
        if missing:
            shown = ", ".join(missing[:8])
            if len(missing) > 8:
                shown += f" and {len(missing) - 8} more"
            say(f"FAIL {name}: no arc on {shown}")
            failed = True

    summary_path = os.path.join(args.out, "liberty_arcs.txt")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    say(f"{'FAIL' if failed else 'PASS'}, {len(args.libs)} views, summary in {summary_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
