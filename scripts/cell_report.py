"""Cell and utilization report."""

import os
import re
import sys

import odb

SLVT_LIMIT = 0.25
FLAVOURS = (("L", "lvt"), ("R", "rvt"), ("SL", "slvt"))
PHYSICAL_PREFIXES = (("FILLER", "fillers"), ("TAPCELL", "taps"), ("DECAP", "decaps"))
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
ODB_MAGIC = b"EHTABDAN"


class ReportError(Exception):
    pass


def say(text):
    print(f"cell_report: {text}", flush=True)


def area(master, units):
    return master.getWidth() * master.getHeight() / units / units


def physical_kind(master):
    for prefix, kind in PHYSICAL_PREFIXES:
        if master.getName().startswith(prefix):
            return kind
    return None


def is_sequential(master):
    return any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT"
               for mterm in master.getMTerms())


def is_buffer_or_inverter(master):
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    inputs = [mterm for mterm in signals if mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in signals if mterm.getIoType() == "OUTPUT"]
    return len(signals) == 2 and len(inputs) == 1 and len(outputs) == 1


def load(path):
    if not os.path.isfile(path):
        raise ReportError(f"database {path} not found")

    # Check the OpenDB header first, because read_db aborts the process on any other file.
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise ReportError(f"{path} is not an OpenDB database")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise ReportError(f"{path} holds no design")
    return block


def clock_drivers(block):
    nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    drivers = set()
    for net in nets:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                drivers.add(iterm.getInst().getName())
    return len(nets), drivers


def main(arguments):
    if len(arguments) != 2:
        raise ReportError("usage: openroad -python -exit scripts/cell_report.py DB OUT_DIR")
    path, out_dir = arguments
    say(f"reading {path}")
    block = load(path)
    units = block.getDbUnitsPerMicron()
    instances = list(block.getInsts())
    say(f"{len(instances)} instances in {block.getName()}")

    # Sort the instances
    flavours = {suffix: 0 for suffix, _ in FLAVOURS}
    physical = {kind: 0 for _, kind in PHYSICAL_PREFIXES}
    cells = []
    macros = []
    unknown = set()
    for inst in instances:
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            continue
        match = FLAVOUR_PATTERN.search(master.getName())
        if not match:
            unknown.add(master.getName())
            continue
        flavours[match.group(1)] += 1
        cells.append(inst)
    if unknown:
        names = sorted(unknown)
        raise ReportError(f"standard cell masters without an LVT, RVT or SLVT suffix "
                          f"({len(names)}): {' '.join(names[:10])}")
    if not cells:
        raise ReportError(f"{path} holds no standard cells")

    figures = [("cells", len(cells))]

    # Count the flavours
    for suffix, name in FLAVOURS:
        share = flavours[suffix] / len(cells)
        say(f"{name.upper()} {flavours[suffix]} cells, {100 * share:.2f}%")
        figures += [(f"{name}_cells", flavours[suffix]), (f"{name}_share_pct", f"{100 * share:.2f}")]
    slvt_share = flavours["SL"] / len(cells)
    slvt_pass = slvt_share <= SLVT_LIMIT
    figures.append(("slvt_limit_pct", f"{100 * SLVT_LIMIT:.0f}"))

    # Measure the areas
    cell_area = sum(area(inst.getMaster(), units) for inst in cells)
    macro_area = sum(area(inst.getMaster(), units) for inst in macros)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    if core_area <= 0:
        raise ReportError(f"{path} has no core area")
    utilization = (cell_area + macro_area) / core_area
    say(f"standard cell area {cell_area:.2f} um2 without fillers, taps and decaps")
    say(f"macro area {macro_area:.2f} um2 in {len(macros)} macros")
    say(f"core area {core_area:.2f} um2, cells and macros take {100 * utilization:.2f}%")
    figures += [("cell_area_um2", f"{cell_area:.2f}"), ("macros", len(macros)),
                ("macro_area_um2", f"{macro_area:.2f}"), ("core_area_um2", f"{core_area:.2f}"),
                ("utilization_pct", f"{100 * utilization:.2f}")]

    # Count the kinds
    clock_nets, drivers = clock_drivers(block)
    kinds = {"sequential": 0, "clock_buffers": 0, "clock_inverters": 0, "logic": 0}
    for inst in cells:
        master = inst.getMaster()
        if is_sequential(master):
            kinds["sequential"] += 1
        elif inst.getName() in drivers and is_buffer_or_inverter(master):
            inverter = master.getName().startswith(("INV", "CKINV"))
            kinds["clock_inverters" if inverter else "clock_buffers"] += 1
        else:
            kinds["logic"] += 1
    say(f"logic {kinds['logic']}, sequential {kinds['sequential']}")
    figures += [("logic_cells", kinds["logic"]), ("sequential_cells", kinds["sequential"]),
                ("clock_nets", clock_nets)]

    # A placed database has no net marked CLOCK until the clock tree is built.
    if clock_nets:
        say(f"clock buffers {kinds['clock_buffers']}, clock inverters {kinds['clock_inverters']} "
            f"on {clock_nets} clock nets")
        figures += [("clock_buffers", kinds["clock_buffers"]),
                    ("clock_inverters", kinds["clock_inverters"])]
    else:
        say("no net is marked CLOCK, so clock buffers and inverters are not counted")

    # Count the placed instances
    placed = [inst for inst in instances if inst.isPlaced()]
    functional = [inst for inst in placed if physical_kind(inst.getMaster()) is None]
    say(f"fillers {physical['fillers']}, taps {physical['taps']}, decaps {physical['decaps']}")
    say(f"placed instances {len(placed)} of {len(instances)}, {len(functional)} without "
        f"fillers, taps and decaps")
    figures += [(kind, count) for kind, count in physical.items()]
    figures += [("instances", len(instances)), ("placed_instances", len(placed)),
                ("placed_functional_instances", len(functional)),
                ("slvt_check", "pass" if slvt_pass else "fail")]

    # Write the figures
    os.makedirs(out_dir, exist_ok=True)
    report = os.path.join(out_dir, "cells.txt")
    with open(report, "w") as handle:
        for name, value in figures:
            handle.write(f"{name} {value}\n")
    say(f"wrote {report}")

    if not slvt_pass:
        say(f"FAIL SLVT {flavours['SL']} of {len(cells)} cells ({100 * slvt_share:.3f}%), above the "
            f"specification's {100 * SLVT_LIMIT:.0f}%")
        return 1
    say(f"PASS SLVT {flavours['SL']} of {len(cells)} cells ({100 * slvt_share:.3f}%), at most "
        f"{100 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except ReportError as error:
        say(f"FAIL {error}")
        status = 2
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
