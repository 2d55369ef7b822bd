# Routed layout pictures
import argparse
import re
import struct
import zlib

import numpy
import odb

BACKGROUND = (14, 16, 22)
DIE_EDGE = (150, 150, 160)
MACRO_FILL = (34, 36, 44)
MACRO_EDGE = (205, 205, 215)

# Signal layers, dim below M6
# Each entry is the layer, its colour and the opacity of a fully used track.
SIGNAL_LAYERS = [
    ("M2", (80, 100, 150), 0.45),
    ("M3", (80, 100, 150), 0.45),
    ("M4", (100, 120, 175), 0.50),
    ("M5", (100, 120, 175), 0.50),
    ("M6", (60, 200, 255), 0.85),
    ("M7", (235, 110, 200), 0.85),
]
DIM_LAYERS = ("M2", "M3", "M4", "M5")

# Power straps
# Only the top two layers are drawn, because the stripes below them and the followpins hide the
# signal layers at this scale.
POWER_LAYERS = [
    ("M8", (240, 185, 60), 0.35),
    ("M9", (255, 210, 80), 0.40),
]

CLOCK_COLOURS = [(80, 150, 255), (90, 220, 90), (255, 150, 40), (235, 80, 200), (240, 240, 90),
                 (90, 230, 230)]
SUPERSAMPLE = 4


def say(text):
    print(f"routed_picture: {text}", flush=True)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"routed_picture: FAIL, {path} holds no design")
    return database, chip.getBlock()


class Canvas:
    def __init__(self, block, width):
        self.die = block.getDieArea()
        self.scale = width / self.die.dx()
        self.width = width
        self.height = int(round(self.die.dy() * self.scale))
        self.image = numpy.empty((self.height, width, 3), dtype=numpy.float32)
        self.image[:] = BACKGROUND

    def columns(self, x):
        return (numpy.asarray(x, dtype=numpy.float64) - self.die.xMin()) * self.scale

    def rows(self, y):
        return (self.die.yMax() - numpy.asarray(y, dtype=numpy.float64)) * self.scale

    def blend(self, alpha, colour):
        alpha = numpy.clip(alpha, 0.0, 1.0)[:, :, None]
        self.image *= 1.0 - alpha
        self.image += alpha * numpy.asarray(colour, dtype=numpy.float32)

    def coverage(self, boxes, weights):
        """Fraction of each pixel that the boxes cover, each box counted with its weight."""
        fine_width = self.width * SUPERSAMPLE
        fine_height = self.height * SUPERSAMPLE
        grid = numpy.zeros((fine_height + 1, fine_width + 1))
        if len(boxes):
            boxes = numpy.asarray(boxes, dtype=numpy.float64)
            left = numpy.rint(self.columns(boxes[:, 0]) * SUPERSAMPLE).astype(numpy.int64)
            right = numpy.rint(self.columns(boxes[:, 2]) * SUPERSAMPLE).astype(numpy.int64)
            top = numpy.rint(self.rows(boxes[:, 3]) * SUPERSAMPLE).astype(numpy.int64)
            bottom = numpy.rint(self.rows(boxes[:, 1]) * SUPERSAMPLE).astype(numpy.int64)
            right = numpy.maximum(right, left + 1)
            bottom = numpy.maximum(bottom, top + 1)
            left, right = numpy.clip(left, 0, fine_width), numpy.clip(right, 0, fine_width)
            top, bottom = numpy.clip(top, 0, fine_height), numpy.clip(bottom, 0, fine_height)
            weights = numpy.broadcast_to(numpy.asarray(weights, dtype=numpy.float64), left.shape)
            numpy.add.at(grid, (top, left), weights)
            numpy.add.at(grid, (top, right), -weights)
            numpy.add.at(grid, (bottom, left), -weights)
            numpy.add.at(grid, (bottom, right), weights)
        grid = grid.cumsum(axis=0).cumsum(axis=1)[:fine_height, :fine_width]
        grid = numpy.clip(grid, 0.0, 1.0)
        return grid.reshape(self.height, SUPERSAMPLE, self.width, SUPERSAMPLE).mean(axis=(1, 3))

    def outline(self, box, colour, fill=None):
        left, right = self.columns([box.xMin(), box.xMax()]).astype(int)
        top, bottom = self.rows([box.yMax(), box.yMin()]).astype(int)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, self.width - 1), min(bottom, self.height - 1)
        if fill is not None:
            self.image[top:bottom + 1, left:right + 1] = fill
        self.image[top, left:right + 1] = colour
        self.image[bottom, left:right + 1] = colour
        self.image[top:bottom + 1, left] = colour
        self.image[top:bottom + 1, right] = colour

    def lines(self, segments, thickness=1):
        """Summed pixel coverage of straight lines given as rows of x0, y0, x1, y1 in DBU."""
        total = numpy.zeros((self.height, self.width), dtype=numpy.float32)
        if not len(segments):
            return total
        segments = numpy.asarray(segments, dtype=numpy.float64)
        x0, x1 = self.columns(segments[:, 0]), self.columns(segments[:, 2])
        y0, y1 = self.rows(segments[:, 1]), self.rows(segments[:, 3])
        steps = numpy.maximum(numpy.ceil(numpy.hypot(x1 - x0, y1 - y0) * 2).astype(numpy.int64), 1)
        owner = numpy.repeat(numpy.arange(len(steps)), steps + 1)
        first = numpy.cumsum(steps + 1) - (steps + 1)
        fraction = (numpy.arange(len(owner)) - first[owner]) / steps[owner]
        columns = x0[owner] + (x1 - x0)[owner] * fraction
        rows = y0[owner] + (y1 - y0)[owner] * fraction

        # Weight each sample so that a line crossing a pixel adds about one
        weight = (numpy.hypot(x1 - x0, y1 - y0)[owner] + 0.5) / (steps[owner] + 1)
        spread = range(-(thickness // 2), thickness - thickness // 2)
        for dx in spread:
            for dy in spread:
                column = numpy.clip(numpy.floor(columns).astype(numpy.int64) + dx, 0, self.width - 1)
                row = numpy.clip(numpy.floor(rows).astype(numpy.int64) + dy, 0, self.height - 1)
                numpy.add.at(total, (row, column), weight)
        return total

    def mark(self, x, y, colour, size=2):
        column = int(self.columns(x))
        row = int(self.rows(y))
        self.image[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour

    def write(self, path):
        # Keep five bits of each colour, because the wire texture at full depth makes the file
        # twice as large
        pixels = numpy.clip(numpy.rint(self.image), 0, 255).astype(numpy.uint8) & 0xF8

        # Filter each row against the one above, which roughly halves the file
        above = numpy.zeros_like(pixels)
        above[1:] = pixels[:-1]
        filtered = (pixels.astype(numpy.int16) - above).astype(numpy.uint8)
        rows = b"".join(b"\x02" + filtered[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))
        say(f"wrote {path} ({self.width} x {self.height})")


def smooth(values):
    padded = numpy.pad(values, 1, mode="edge")
    height, width = values.shape
    return sum(padded[row:row + height, column:column + width]
               for row in range(3) for column in range(3)) / 9.0


def draw_macros(canvas, block, fill):
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.outline(inst.getBBox(), MACRO_EDGE, MACRO_FILL if fill else None)


def draw_layout(block, width, path):
    canvas = Canvas(block, width)
    tech = block.getDataBase().getTech()
    fine = 1.0 / (canvas.scale * SUPERSAMPLE)

    # Collect the signal wires by layer
    say("collecting signal wires")
    wires = {name: [] for name, _, _ in SIGNAL_LAYERS}
    path_iterator = odb.dbWirePathItr()
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        path_iterator.begin(net.getWire())
        while path_iterator.getNextPath(wire_path):
            while path_iterator.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                boxes = wires.get(shape.layer.getName())
                if boxes is not None:
                    box = shape.shape
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Collect the power stripes by layer
    stripes = {name: [] for name, _, _ in POWER_LAYERS}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getWireShapeType() != "STRIPE":
                    continue
                boxes = stripes.get(box.getTechLayer().getName())
                if boxes is not None:
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Paint the macros under the routing
    draw_macros(canvas, block, fill=True)

    # Paint the signal layers by track use
    # A thin wire is stretched to one subpixel, so its weight is the share of the subpixel's
    # tracks that it takes. The dim layers are smoothed, because their wire texture adds nothing
    # under M6 and M7 but noise and file size.
    for name, colour, opacity in SIGNAL_LAYERS:
        pitch = tech.findLayer(name).getPitch()
        boxes = wires[name]
        used = canvas.coverage(boxes, min(1.0, pitch / fine))
        if name in DIM_LAYERS:
            used = smooth(used)
        length = sum(max(box[2] - box[0], box[3] - box[1]) for box in boxes) / 1e6
        say(f"{name} signal {len(boxes)} segments, {length:.0f} mm, "
            f"mean track use {100 * used.mean():.0f}%")
        canvas.blend(opacity * numpy.sqrt(used), colour)

    # Paint the power stripes on top
    for name, colour, opacity in POWER_LAYERS:
        boxes = stripes[name]
        say(f"{name} power {len(boxes)} stripes")
        canvas.blend(opacity * canvas.coverage(boxes, 1.0), colour)

    # Outline the macros and the die
    draw_macros(canvas, block, fill=False)
    canvas.outline(canvas.die, DIE_EDGE)
    canvas.write(path)


def clock_sources(path):
    """Name, object kind and object name of each clock that an SDC file creates."""
    text = open(path).read().replace("\\\n", " ")
    sources = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        target = re.search(r"\[\s*get_(ports|pins)\s+(\{[^}]*\}|\S+?)\s*\]\s*$", line.strip())
        if name and target:
            objects = target.group(2).strip("{}").split()
            sources.append((name.group(1), target.group(1), objects[0]))
    return sources


def find_source(block, clock, kind, name):
    # Try the name as written and with the bus brackets escaped the way the database keeps them
    plain = name.replace("\\", "")
    for candidate in (name, plain, plain.replace("[", "\\[").replace("]", "\\]")):
        found = block.findBTerm(candidate) if kind == "ports" else block.findITerm(candidate)
        if found is not None:
            return found
    raise SystemExit(f"routed_picture: FAIL, clock {clock} source {name} is not in the design")


def location(object):
    if isinstance(object, odb.dbBTerm):
        box = object.getBBox()
        return box.xCenter(), box.yCenter()
    found, x, y = object.getAvgXY()
    if found:
        return x, y
    box = object.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def name_of(object):
    if isinstance(object, odb.dbBTerm):
        return object.getName()
    return f"{object.getInst().getName()}/{object.getMTerm().getName()}"


def is_clock_pin(iterm):
    return iterm.getMTerm().getSigType() == "CLOCK"


class ClockTracer:
    def __init__(self, roots):
        self.roots = roots
        self.boundaries = {net.getId() for _, net in roots.values() if net is not None}
        self.reaches = {}

    def outputs(self, iterm):
        """Output pins of the cell that a signal entering at iterm can pass to."""
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return []
        if not is_clock_pin(iterm) and any(is_clock_pin(other) for other in inst.getITerms()):
            return []
        return [other for other in inst.getITerms()
                if other.isOutputSignal() and other.getNet() is not None
                and other.getNet().getId() not in self.boundaries]

    def leads_to_clock_pins(self, start):
        # Search depth first without recursion, because a data cone can be deeper than Python's
        # recursion limit. A net on the search path counts as leading nowhere.
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net.getId() in self.reaches and not expanded:
                continue
            onward = []
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                if is_clock_pin(iterm):
                    self.reaches[net.getId()] = True
                    break
                onward.extend(output.getNet() for output in self.outputs(iterm))
            else:
                if expanded:
                    self.reaches[net.getId()] = any(self.reaches.get(next_net.getId(), False)
                                                    for next_net in onward)
                else:
                    self.reaches[net.getId()] = False
                    stack.append((net, True))
                    stack.extend((next_net, False) for next_net in onward
                                 if next_net.getId() not in self.reaches)
        return self.reaches[start.getId()]

    def tree(self, clock):
        """Driver, loads and level of every net of one tree, and its count of clock pins."""
        driver, net = self.roots[clock]
        nets = []
        sinks = 0
        queue = [(driver, net, 0)]
        seen = set()
        while queue:
            driver, net, level = queue.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            loads = []
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                onward = [output for output in self.outputs(iterm)
                          if self.leads_to_clock_pins(output.getNet())]
                loads.append((iterm, bool(onward)))
                if is_clock_pin(iterm) and not onward:
                    sinks += 1
                queue.extend((output, output.getNet(), level + 1) for output in onward)
            loads.extend((bterm, False) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            nets.append((driver, loads, level))
        return nets, sinks


def trace_clocks(block, sources):
    # Find the source of each clock
    # A clock created on an output port is a forwarded copy and has no tree of its own.
    roots = {}
    for clock, kind, name in sources:
        source = find_source(block, clock, kind, name)
        if kind == "ports" and source.getIoType() == "OUTPUT":
            say(f"{clock}: forwarded on output {name}, no tree")
            continue
        roots[clock] = (source, source.getNet())

    # Walk each tree from its source
    # The walk passes every cell whose output leads on to clock pins (buffers, inverters, muxes
    # and clock gates), and it stops where the SDC starts another clock.
    tracer = ClockTracer(roots)
    microns = block.getDbUnitsPerMicron()
    trees = {}
    for clock, (source, _) in roots.items():
        nets, sinks = tracer.tree(clock)
        depth = max(level for _, _, level in nets)
        x, y = location(source)
        say(f"{clock}: source {name_of(source)} at ({x / microns:.1f}, {y / microns:.1f}) um, "
            f"{len(nets) - 1} tree cells, {sinks} clock pins, {depth} levels")
        trees[clock] = nets
    return trees


def draw_clocks(block, sdc, width, path):
    canvas = Canvas(block, width)
    say(f"reading clocks from {sdc}")
    trees = trace_clocks(block, clock_sources(sdc))
    if not trees:
        raise SystemExit("routed_picture: FAIL, no clock tree found")
    draw_macros(canvas, block, fill=True)
    canvas.outline(canvas.die, DIE_EDGE)

    # Split each tree into the connections to its sinks and those between tree cells
    drawings = []
    for index, (clock, nets) in enumerate(trees.items()):
        colour = CLOCK_COLOURS[index % len(CLOCK_COLOURS)]
        leaves, trunks = [], []
        for driver, loads, _ in nets:
            x0, y0 = location(driver)
            for load, feeds_tree in loads:
                x1, y1 = location(load)
                (trunks if feeds_tree else leaves).append((x0, y0, x1, y1))
        say(f"{clock}: rgb{colour}, {len(trunks)} trunk and {len(leaves)} leaf connections")
        drawings.append((colour, leaves, trunks))

    # Draw the leaves thin and the trunks of every tree above them
    for colour, leaves, _ in drawings:
        canvas.blend(0.35 * canvas.lines(leaves), colour)
    for colour, _, trunks in drawings:
        canvas.blend(canvas.lines(trunks, thickness=2), colour)

    # Mark the clock sources
    for nets in trees.values():
        x, y = location(nets[0][0])
        canvas.mark(x, y, BACKGROUND, size=4)
        canvas.mark(x, y, (255, 255, 255), size=2)
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("layout", "clocks"))
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", help="constraints that define the clocks (clocks view)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=520)
    args = parser.parse_args()

    say(f"reading {args.db}")
    _, block = load(args.db)
    if args.view == "layout":
        draw_layout(block, args.width, args.png)
    else:
        if not args.sdc:
            raise SystemExit("routed_picture: FAIL, the clocks view needs --sdc")
        draw_clocks(block, args.sdc, args.width, args.png)


if __name__ == "__main__":
    main()
