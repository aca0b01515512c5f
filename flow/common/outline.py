#!/usr/bin/env python3
"""Print DIE_AREA and CORE_AREA of a block from its netlist's cell area.

usage: outline.py NETLIST WIDTH UTILIZATION MARGINS LEF...

The die is WIDTH um wide. The core keeps MARGINS (left bottom right top, in um) inside the die and
is as tall as the cells need at UTILIZATION, rounded up to whole rows.
"""
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def master_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    netlist, width, utilization, margins = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    left, bottom, right, top = (float(value) for value in margins.split())
    areas = master_areas(sys.argv[5:])
    cells = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M)
    cell_area = sum(areas.get(cell, 0.0) for cell in cells)
    if cell_area <= 0:
        sys.exit(f"{netlist}: no cell of the given libraries")

    core_width = math.floor((width - left - right) / SITE_WIDTH + 1e-6) * SITE_WIDTH
    rows = math.ceil(cell_area / utilization / core_width / ROW_HEIGHT - 1e-6)
    core_height = rows * ROW_HEIGHT
    core = (left, bottom, left + core_width, bottom + core_height)
    die = (0.0, 0.0, width, core[3] + top)
    print(" ".join(f"{value:.3f}" for value in die + core))


if __name__ == "__main__":
    main()
