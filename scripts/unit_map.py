# Placed unit map
# Usage: openroad -python -exit scripts/unit_map.py DATABASE PNG [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480

# Colours by unit, first match wins
units = [
    ("lane front-ends", ("g_lane[",), (70, 110, 220)),
    ("deskew and regather", ("u_lane_regather.",), (40, 170, 230)),
    ("crossing and syndromes", ("u_half_capture.", "u_rs_syndrome."), (60, 170, 80)),
    ("corrector", ("u_rs_corrector.",), (150, 200, 60)),
    ("CRC", ("u_flit_crc.",), (230, 200, 40)),
    ("capture port", ("u_capture_port.",), (240, 130, 40)),
    ("replay log", ("u_replay_log.",), (200, 80, 160)),
    ("events and maps", ("u_event_builder.", "u_burst_queue.", "u_error_mapper.", "u_record_queue."),
     (220, 60, 60)),
    ("registers and APB", ("u_register_bank.", "u_apb_regs."), (140, 90, 200)),
    ("clocks and resets", ("u_clock_reset.",), (0, 0, 0)),
]
other = (185, 185, 185)
macro_colour = (90, 90, 90)

# Read the placed database
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# Paint each instance
counts = {name: 0 for name, _, _ in units}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    if master.isBlock():
        colour = macro_colour
    else:
        colour = other
        name = inst.getName().replace("\\", "")
        for unit, prefixes, unit_colour in units:
            if name.startswith(prefixes):
                colour = unit_colour
                counts[unit] += 1
                break
    image[height - y1:height - y0, x0:x1] = colour

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"unit map: wrote {picture} ({width} x {height})")
for unit, _, colour in units:
    print(f"unit map: {unit:24s} rgb{colour} {counts[unit]} cells")
