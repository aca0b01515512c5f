#!/usr/bin/env python3
"""Print the top's bump points as the sign-off configuration's power sources.

usage: bumps.py DEF

A bump lands where an M9 strap crosses an M8 strap of the same supply, so its current goes straight
down the via stack. Each supply takes every fourth strap of its own on both layers, 45 um apart, and
VSS starts two straps later than VDD, so the two supplies interleave.
"""
import re
import sys

STEP = 4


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


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for first, net in enumerate(("VDD", "VSS")):
        columns = straps(text, net, "M9")
        rows = straps(text, net, "M8")
        if not columns or not rows:
            sys.exit(f"{net} lacks M9 or M8 straps")
        points = [f'["M9", {x / units:.3f}, {y / units:.3f}]'
                  for x in columns[2 * first::STEP] for y in rows[2 * first::STEP]]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
