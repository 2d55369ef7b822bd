#!/usr/bin/env python3
"""Pin order writer."""

import sys

LANES = 8
LANE_BITS = 64


def lane(n):
    pins = [f"phy_rx_valid[{n}]"]
    pins += [f"phy_rx_data[{LANE_BITS * n + bit}]" for bit in range(LANE_BITS)]
    return pins


def bus(name, width, descending=False):
    bits = range(width - 1, -1, -1) if descending else range(width)
    return [f"{name}[{bit}]" for bit in bits]


# Each edge lists its pins from north to south (west, east) or from west to east (north, south),
# spread evenly between the two fractions of the edge.
west = []
for n in range(LANES // 2):
    west += lane(n)
west += bus("phy_ctl_slip", 8) + ["clk_lane", "rst_n"] + bus("phy_ctl_precode", 8)
for n in range(LANES // 2, LANES):
    west += lane(n)

east = bus("cap_tdata", 1024, descending=True)
middle = len(east) // 2
east[middle:middle] = bus("cap_tuser", 64, descending=True) + ["cap_tlast", "cap_tvalid", "cap_clk", "cap_tready"]

north = ["trg_clk", "trg_rec_valid"] + bus("trg_rec_data", 64)

south = ["pclk", "presetn"] + bus("paddr", 12) + ["psel", "penable", "pwrite"]
south += bus("pwdata", 32) + bus("prdata", 32) + ["pready", "pslverr", "irq"]
south += ["test_clk", "test_mode", "scan_en"] + bus("scan_in", 40) + bus("scan_out", 40)

sections = [("west", 0.02, 0.98, west), ("east", 0.02, 0.98, east),
            ("north", 0.50, 0.96, north), ("south", 0.10, 0.90, south)]

output = open(sys.argv[1], "w") if len(sys.argv) > 1 else sys.stdout
output.write("# fec_analyzer pin order, written by scripts/pin_order.py\n")
for edge, start, end, pins in sections:
    output.write(f"\nedge {edge} {start:.2f} {end:.2f}\n")
    for pin in pins:
        output.write(f"{pin}\n")
print(f"pin order: {sum(len(section[3]) for section in sections)} pins", file=sys.stderr)
