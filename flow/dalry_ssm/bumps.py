#!/usr/bin/env python3
"""Print the top's bump points as the sign-off configuration's power sources.

usage: bumps.py DEF SLICE_LEF

A bump lands where an M9 strap crosses an M8 strap of the same supply, so its current goes straight
down the via stack. Each supply takes every sixth M9 strap of its own, counted from its strap nearest
a slice column's centre line, and every seventh M8 strap. VSS rows start four straps after VDD rows,
so the two supplies interleave. Bumps of one supply must lie at most 45 um apart.
"""
import re
import sys

COLUMN_STEP = 6
ROW_STEP = 7
VSS_ROW_START = 4
MAX_BUMP_PITCH = 45.0


def straps(text, net, layer):
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    body = re.search(rf"^\s*- {net} .*?;\s*$", special, re.S | re.M)
    if not body:
        sys.exit(f"no special net {net}")
    found = set()
    for match in re.finditer(rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                             body.group(0)):
        x0, y0, x1, y1 = match.group(1), match.group(2), match.group(3), match.group(4)
        if layer == "M9" and x1 in ("*", x0):
            found.add(int(x0))
        if layer == "M8" and y1 in ("*", y0):
            found.add(int(y0))
    return sorted(found)


def slice_centre(text, lef, units):
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef)
    places = [int(x) for x in re.findall(r"^\s*- \S+ ssm_slice \+ (?:FIXED|PLACED) \( (\d+) \d+ \)", text, re.M)]
    if not size or not places:
        sys.exit("no placed ssm_slice or no slice size")
    return min(places) + float(size.group(1)) * units / 2


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    centre = slice_centre(text, open(sys.argv[2]).read(), units)
    for net, row_start in (("VDD", 0), ("VSS", VSS_ROW_START)):
        columns = straps(text, net, "M9")
        rows = straps(text, net, "M8")
        if len(columns) <= COLUMN_STEP or len(rows) <= ROW_STEP:
            sys.exit(f"{net} lacks M9 or M8 straps")
        nearest = min(range(len(columns)), key=lambda index: abs(columns[index] - centre))
        columns = columns[nearest % COLUMN_STEP::COLUMN_STEP]
        rows = rows[row_start::ROW_STEP]
        for name, places in (("columns", columns), ("rows", rows)):
            widest = max(b - a for a, b in zip(places, places[1:])) / units
            if widest > MAX_BUMP_PITCH:
                sys.exit(f"{net} bump {name} lie {widest:.3f} um apart, over {MAX_BUMP_PITCH} um")
        points = [f'["M9", {x / units:.3f}, {y / units:.3f}]' for x in columns for y in rows]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
