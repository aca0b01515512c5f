#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Unreadable, read_netlist  # noqa: E402

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>[A-Z]+)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps carry no logic and are all RVT, so they would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_level(module, levels):
    counts = collections.Counter()
    others = collections.Counter()
    for instance in module.instances:
        match = KIT_CELL.match(instance.cell)
        if match:
            vt = match.group("vt")
            if vt not in VT_NAMES:
                raise Unreadable(f"{module.name}: {instance.name} is {instance.cell}, of no known threshold")
            if PHYSICAL.match(match.group("base")):
                others["physical"] += 1
            else:
                counts[vt] += 1
        elif instance.cell in levels:
            others[instance.cell] += 1
        elif instance.cell.startswith("fakeram7_"):
            others[instance.cell] += 1
        else:
            raise Unreadable(f"{module.name}: {instance.name} is {instance.cell}, neither a kit cell nor a macro")
    return counts, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells at every level.")
    parser.add_argument("netlists", nargs="+", help="one netlist for each level (synthesized or written by layout)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            found = read_netlist(path)
            if len(found) != 1:
                raise Unreadable(f"{path}: {len(found)} modules, one level expected")
            module = next(iter(found.values()))
            if module.name in modules:
                raise Unreadable(f"{path}: level {module.name} given twice")
            modules[module.name] = module
        levels = {name: count_level(module, modules) for name, module in modules.items()}
    except Unreadable as error:
        print(f"FAIL  input: {error}")
        return 2

    failures = 0
    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>8}  excluded")
    for name, (counts, others) in levels.items():
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 0.0
        excluded = ", ".join(f"{cell} {count}" for cell, count in sorted(others.items())) or "none"
        print(f"{name:<12} {total:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share:>8.1f}  {excluded}")
    print()

    for name, (counts, others) in levels.items():
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 0.0
        if total == 0:
            print(f"FAIL  {name}/cells: no standard cell")
            failures += 1
            continue
        ok = share <= args.limit
        print(f"{'PASS' if ok else 'FAIL'}  {name}/slvt: {counts['SL']} of {total} cells, {share:.1f}% "
              f"against {args.limit:g}%")
        failures += not ok

    # the whole block, each hardened level counted once for every instance
    for name, (counts, others) in levels.items():
        inner = [cell for cell in others if cell in levels]
        if not inner:
            continue
        flat = collections.Counter(counts)
        for cell in inner:
            for vt, count in levels[cell][0].items():
                flat[vt] += count * others[cell]
        total = sum(flat.values())
        print(f"note  {name}/flat: {flat['SL']} of {total} cells, {100.0 * flat['SL'] / total:.1f}% with "
              + ", ".join(f"{others[cell]} x {cell}" for cell in inner))

    print(f"VT SHARE {'PASS' if failures == 0 else 'FAIL'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
