#!/usr/bin/env python3
"""Print the top's bump points as the sign-off configuration's power sources.

usage: bumps.py DEF

Each supply takes every second M9 strap of its own, 45 um apart, with a point every 45 um along the
strap. VSS points sit half a pitch above VDD points, so the two supplies interleave.
"""
import re
import sys

PITCH_UM = 45.0
FIRST_Y_UM = {"VDD": 22.5, "VSS": 45.0}


def straps(text, net):
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    body = re.search(rf"^\s*- {net} .*?;\s*$", special, re.S | re.M)
    if not body:
        sys.exit(f"no special net {net}")
    found = set()
    for match in re.finditer(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body.group(0)):
        if match.group(3) not in ("*", match.group(1)):
            continue
        found.add((int(match.group(1)), int(match.group(2)), int(match.group(4))))
    return sorted(found)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for net in ("VDD", "VSS"):
        columns = straps(text, net)
        if not columns:
            sys.exit(f"{net} has no vertical M9 strap")
        points = []
        for x, bottom, top in columns[::2]:
            y = FIRST_Y_UM[net]
            while y * units <= top:
                if y * units >= bottom:
                    points.append(f'["M9", {x / units:.3f}, {y:.1f}]')
                y += PITCH_UM
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
