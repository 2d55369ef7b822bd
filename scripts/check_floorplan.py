"""Floorplan and scan check."""

import os
import re
import sys

import odb

REQUIRED_SETTINGS = [
    "utilization", "aspect", "macro_halo", "east_strip_width", "channel_track_share",
    "west_layers", "east_layers", "north_layers", "south_layers",
    "signal_min_layer", "signal_max_layer", "clock_max_layer", "power_layers",
]
EDGES = ["west", "east", "north", "south"]
VERTICAL_TRACKS = 1 / 0.036 + 1 / 0.048 + 1 / 0.064
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Outline fixed at RTL freeze
FROZEN_DIE_UM = (215.14, 278.64)

failures = []


def check(condition, text):
    print(f"{'PASS' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_pin_order(path):
    edges = {}
    current = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "edge":
            current = words[1]
            edges[current] = []
        elif current is not None:
            edges[current].append(line)
    return edges


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def area(master, units):
    return master.getWidth() * master.getHeight() / units / units


def main():
    placed_path, scan_path, settings_path, order_path = sys.argv[1:5]
    print(f"check_floorplan: {placed_path} against {settings_path} and {order_path}", flush=True)
    settings = read_settings(settings_path)
    order = read_pin_order(order_path)

    # Sections
    missing = [name for name in REQUIRED_SETTINGS if name not in settings]
    check(not missing, f"settings present ({', '.join(missing) or 'all'} missing)"
          if missing else "settings present")
    check(sorted(order) == sorted(EDGES), f"pin order has the edges {', '.join(EDGES)}")
    for path in (placed_path, scan_path):
        check(os.path.isfile(path), f"database {path} exists")
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} failed)")
        return 1

    database, block = load(placed_path)
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = core.dx() / units
    core_height = core.dy() / units
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die.dx() / units:.2f} x "
          f"{die.dy() / units:.2f} um", flush=True)

    # Outline
    aspect = float(settings["aspect"])
    check(abs(core_height / core_width - aspect) <= 0.01 * aspect,
          f"core aspect {core_height / core_width:.3f}, north-south over east-west, target {aspect}")
    check(abs(die.dy() / die.dx() - aspect) <= 0.01 * aspect,
          f"die aspect {die.dy() / die.dx():.3f}, target {aspect}")
    check(abs(die.dx() / units - FROZEN_DIE_UM[0]) < 0.005 and abs(die.dy() / units - FROZEN_DIE_UM[1]) < 0.005,
          f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, frozen at "
          f"{FROZEN_DIE_UM[0]:.2f} x {FROZEN_DIE_UM[1]:.2f} um")

    # Utilization of the scan netlist
    _, scan_block = load(scan_path)
    scan_area = sum(area(inst.getMaster(), units) for inst in scan_block.getInsts())
    core_area = core_width * core_height
    target = float(settings["utilization"])
    check(abs(scan_area / core_area - target) <= 0.01,
          f"scan netlist utilization {100 * scan_area / core_area:.1f}%, target {100 * target:.0f}%")
    instances = list(block.getInsts())
    placed_area = sum(area(inst.getMaster(), units) for inst in instances)
    check(placed_area / core_area <= target + 0.10,
          f"placed utilization {100 * placed_area / core_area:.1f}%, at most {100 * target + 10:.0f}%")

    # Macros
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    check(len(macros) == 18, f"macros {len(macros)}, expected 18")
    halo = float(settings["macro_halo"]) * units
    share = float(settings["channel_track_share"])
    strip = float(settings["east_strip_width"]) * units
    boxes = []
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        orient = macro.getOrient()
        check(orient in ("R0", "MY"), f"{name} orientation {orient}")
        check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{name} fixed ({macro.getPlacementStatus()})")
        check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin()
              and box.yMax() <= core.yMax(), f"{name} inside the core")
        check(box.xMax() <= core.xMax() - strip, f"{name} clear of the east strip")
        boxes.append((name, box, orient))

    # Channels in front of the pin edges
    for name, box, orient in boxes:
        pins = sum(1 for mterm in block.findInst(name).getMaster().getMTerms()
                   if mterm.getSigType() not in ("POWER", "GROUND"))
        need = pins / (VERTICAL_TRACKS * share) * units
        if orient == "MY":
            front = (box.xMax(), box.xMax() + need)
        else:
            front = (box.xMin() - need, box.xMin())
        blocked = [other for other, other_box, _ in boxes if other != name
                   and other_box.xMin() < front[1] and other_box.xMax() > front[0]
                   and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin()]
        check(not blocked and front[0] >= core.xMin(),
              f"{name} pin edge faces {need / units:.2f} um of channel for its {pins} pins")

    # Keep-outs around the macros
    intruders = 0
    for inst in instances:
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        for _, box, _ in boxes:
            if (cell.xMin() < box.xMax() + halo and cell.xMax() > box.xMin() - halo
                    and cell.yMin() < box.yMax() + halo and cell.yMax() > box.yMin() - halo):
                intruders += 1
                break
    check(intruders == 0, f"cells inside the {settings['macro_halo']} um macro halos: {intruders}")

    # Pins
    sides = {}
    for edge, names in order.items():
        layers = settings[f"{edge}_layers"].split()
        positions = []
        for name in names:
            bterm = block.findBTerm(name)
            if bterm is None:
                check(False, f"pin {name} of the order file exists")
                continue
            bpins = list(bterm.getBPins())
            if not bpins:
                check(False, f"pin {name} placed")
                continue
            box = bpins[0].getBBox()
            layer = list(bpins[0].getBoxes())[0].getTechLayer().getName()
            side = {box.xMin() <= die.xMin(): "west", box.xMax() >= die.xMax(): "east",
                    box.yMax() >= die.yMax(): "north", box.yMin() <= die.yMin(): "south"}.get(True)
            sides[name] = (side == edge and layer in layers)
            if side != edge or layer not in layers:
                print(f"  {name} on {side} {layer}, planned {edge} {' '.join(layers)}")
            positions.append(box.yMin() if edge in ("west", "east") else box.xMin())
        monotonic = all(a > b for a, b in zip(positions, positions[1:])) if edge in ("west", "east") \
            else all(a < b for a, b in zip(positions, positions[1:]))
        check(monotonic, f"{edge} pins in file order")
    signal_ports = [bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")]
    check(all(sides.get(name) for name in signal_ports),
          f"{sum(1 for name in signal_ports if sides.get(name))} of {len(signal_ports)} ports "
          f"on their edge and layers")

    # Routing layers
    top = settings["signal_max_layer"]
    check(top == "M7" and LAYER_ORDER.index(settings["clock_max_layer"]) <= LAYER_ORDER.index("M7"),
          f"signal and clock routing end on M7 (signal {top}, clock {settings['clock_max_layer']})")
    check(settings["power_layers"].split() == ["M8", "M9"], "M8 and M9 set aside for power")
    stray = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                if wire_box.getTechLayer() and wire_box.getTechLayer().getName() in ("M8", "M9"):
                    stray += 1
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if pin_box.getTechLayer().getName() in ("M8", "M9"):
                    stray += 1
    check(stray == 0, f"signal shapes on M8 or M9: {stray}")
    power_layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in net.getSWires() if net else []:
            for wire_box in swire.getWires():
                if wire_box.getTechLayer():
                    power_layers.add(wire_box.getTechLayer().getName())
    check({"M1", "M8", "M9"} <= power_layers, f"power grid from M1 to M9 ({' '.join(sorted(power_layers))})")

    # Scan flops
    plain = [inst.getName() for inst in instances
             if inst.getMaster().getName().startswith("DFF") and not inst.getName().endswith(".u_flop")]
    scan = [inst for inst in instances if inst.getMaster().getName().startswith("SDFH")]
    enable = block.findBTerm("scan_en").getNet().getName()
    reached = {}

    def from_scan_enable(net):
        # Follow the buffer tree that repair_design builds back to the port
        path = []
        result = False
        while net is not None and net.getName() not in reached and len(path) < 10000:
            path.append(net.getName())
            if net.getName() == enable:
                result = True
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        else:
            result = net is not None and reached.get(net.getName(), False)
        for name in path:
            reached[name] = result
        return result

    unconnected = [inst.getName() for inst in scan if not from_scan_enable(inst.findITerm("SE").getNet())]
    check(not plain, f"flops left without scan: {len(plain)} {' '.join(plain[:5])}")
    check(scan and not unconnected, f"scan flops {len(scan)}, scan enable missing on {len(unconnected)}")
    taps = sum(1 for inst in instances if inst.getMaster().getType() == "CORE_WELLTAP")
    check(taps > 0, f"tap cells {taps}")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
