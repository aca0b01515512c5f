#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

usage: floorplan.py LEVEL PLACED.def CONFIG.mk [--lef FILE ...] [--netlist SYNTH.v]
Exit 0 when every item passes, 1 when one fails, 2 when an input can't be read.
"""
import argparse
import glob
import os
import re
import sys

MACRO_MASTERS = ("fakeram7_256x34", "fakeram7_256x32", "fakeram7_128x64")
TOP_LAYER = {"ssm_slice": "M6", "dalry_ssm": "M7"}
SLICE_PIN_LAYER = "M5"
START_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
NUM_SLICES = 6
SLICE_CHAINS = 2
TOP_CHAINS = 16
KEEPOUT_FRACTION = (1 / 5, 1 / 3)
MAX_CHANNEL_UM = 12.0
SPINE_UM = 30.0
CLIENT_PIN_SPAN = (100.0, 185.0)
PIN_CLEARANCE_UM = 2.0


class Unreadable(Exception):
    pass


# lef: sizes, classes and the side of each master's signal pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pin_x = [float(x) for x in re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+", body)]
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pin_x_min": min(pin_x) if pin_x else 0.0,
            }
    return masters


# def: outline, components, pins, blockages, nets
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")
    design = {"die": tuple(int(v) / dbu for v in die.groups()), "components": {}, "pins": {},
              "placement_blockages": [], "routing_blockages": [], "nets": {}, "core": None}
    rows = [(int(x) / dbu, int(y) / dbu, int(nx), int(sx) / dbu)
            for x, y, nx, sx in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if rows:
        heights = sorted({y for _, y, _, _ in rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0.0
        design["core"] = (min(x for x, _, _, _ in rows), heights[0],
                          max(x + n * step for x, _, n, step in rows), heights[-1] + pitch)

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][fields[1]] = {
            "master": fields[2],
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            fields = entry.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            design["pins"][fields[1]] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            box = tuple(int(v) / dbu for v in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                design["routing_blockages"].append((layer.group(1), box))
            elif re.search(r"-\s+PLACEMENT", entry):
                design["placement_blockages"].append(box)

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            body = entry.split("+")[0]
            design["nets"][head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def read_config(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    settings = {}
    for match in re.finditer(r"^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", text, re.M):
        settings[match.group(1)] = match.group(2)
    return settings


class Report:
    """A failing item listed in signoff/pending as floorplan-NAME, with the measured figure in its text,
    is reported open; a listed item that passes, or whose figure has moved, fails."""

    def __init__(self, pending):
        self.failed = 0
        self.pending = pending

    def item(self, name, ok, detail):
        row = self.pending.get(f"floorplan-{name}")
        figure = re.match(r"[\d.]+%?", detail)
        if row is not None and ok:
            print(f"FAIL  {name}: {detail}; the pending row floorplan-{name} names an item that passes")
            self.failed += 1
        elif row is not None and figure and figure.group(0) in row:
            print(f"OPEN  {name}: {detail} (pending: floorplan-{name})")
        elif row is not None:
            print(f"FAIL  {name}: {detail}; the pending row floorplan-{name} gives another figure")
            self.failed += 1
        else:
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
            if not ok:
                self.failed += 1


def read_pending(path):
    rows = {}
    for line in open(path):
        key, _, text = line.strip().partition(" ")
        if key:
            rows[key] = text
    return rows


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None or component["at"] is None:
        return None
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_side(component, masters):
    # fakeram signal pins lie on the master's west edge
    west_pins = masters[component["master"]]["pin_x_min"] < 0.5
    flipped = component["orient"] in ("FN", "S")
    return "west" if west_pins != flipped else "east"


def edge_of(point, die, tolerance=0.5):
    x, y = point
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


# scan chains: from each scan input, step to the one scan-input pin that a net reaches
# directly or through buffers and inverters, and on from that flop's output
def trace_chains(design, count, report):
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            if inst != "PIN" and (pin in ("QN", "Q", "Y") or pin.startswith("scan_out")):
                drivers[(inst, pin)] = net
    components = design["components"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}

    def reach(net, index, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin == f"scan_out[{index}]":
                found.append(("PIN", pin))
            elif inst != "PIN" and (pin == "SI" or pin.startswith("scan_in")
                                    or (pin == "D" and components[inst]["master"].startswith("DLL"))):
                found.append((inst, pin))
        if found or depth >= 24:
            return found
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and components[inst]["master"].startswith(("BUF", "INV", "HB")) and pin == "A":
                found += reach(drivers.get((inst, "Y")), index, depth + 1)
        return found

    chained = set()
    lengths = []
    for index in range(count):
        start = f"scan_in[{index}]"
        net = next((n for n, pins in design["nets"].items() if ("PIN", start) in pins), None)
        length = 0
        ended = False
        problem = "drives no net" if net is None else ""
        while net is not None:
            found = reach(net, index)
            if len(found) != 1:
                problem = f"a net reaches {len(found)} scan pins"
                break
            inst, pin = found[0]
            if inst == "PIN":
                ended = True
                break
            if pin.startswith("scan_in"):
                # a hardened block's own chain, checked at its level
                net = drivers.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if inst in chained:
                problem = f"{inst} is reached twice"
                break
            chained.add(inst)
            length += pin == "SI"
            net = drivers.get((inst, "QN")) or drivers.get((inst, "Q"))
        lengths.append(length)
        report.item(f"chain/{index}", ended and length > 0,
                    f"{length} scan flops from {start}" + ("" if ended else f", stops: {problem}"))
    missing = scan_flops - chained
    latches = {name for name, c in components.items() if c["master"].startswith("DLL")}
    report.item("chain/lockup", latches <= chained, f"{len(latches)} lockup latches, {len(latches - chained)} outside every chain")
    report.item("chain/all_flops", not missing and bool(scan_flops),
                f"{len(scan_flops)} scan flops, {len(missing)} outside every chain")


def read_netlist_cells(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    cells = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
    known = [cell for cell in cells if cell in masters]
    if not known:
        raise Unreadable(f"{path}: no cell of the libraries found")
    return known


def check_slice(design, netlist_cells, masters, config, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if design["core"] is None:
        raise Unreadable("no ROW lines to take the core from")
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # starting utilization: the synthesized netlist, before scan flops, taps and repair
    cell_area = sum(masters[cell]["size"][0] * masters[cell]["size"][1] for cell in netlist_cells)
    utilization = cell_area / core_area
    report.item("utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1%} of {core_area:.0f} um2 (target {START_UTILIZATION:.0%})")

    # pins on the north edge, one layer
    wrong = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and
             (pin["at"] is None or edge_of(pin["at"], die) != "north" or pin["layer"] != SLICE_PIN_LAYER)]
    report.item("pins/north", not wrong and bool(design["pins"]),
                f"{len(design['pins'])} pins, {len(wrong)} off the north edge or not on {SLICE_PIN_LAYER}"
                + (f" ({', '.join(sorted(wrong)[:4])})" if wrong else ""))

    # macros against west, south and east edges, pins toward the logic
    macros = {name: c for name, c in design["components"].items() if c["master"] in MACRO_MASTERS}
    report.item("macros/count", len(macros) == 11, f"{len(macros)} macros")
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        if box is None:
            report.item(f"macros/{name}", False, "not placed")
            continue
        near = [side for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                                       ("east", core[2] - box[2])) if gap < 3.0]
        below = [other for other, b in boxes.items() if other != name and b and 0 <= box[1] - b[3] < 3.0
                 and b[0] < box[2] and box[0] < b[2] and b[1] - core[1] < 3.0]
        if below and not near:
            near = ["stack"]
        side = pin_side(component, masters)
        face_x = box[0] if side == "west" else box[2]
        blocked = box[0] - core[0] < PIN_CLEARANCE_UM if side == "west" else core[2] - box[2] < PIN_CLEARANCE_UM
        for other, other_box in boxes.items():
            if other == name or other_box is None:
                continue
            if other_box[1] < box[3] and box[1] < other_box[3]:
                gap = face_x - other_box[2] if side == "west" else other_box[0] - face_x
                if -0.01 < gap < PIN_CLEARANCE_UM:
                    blocked = True
        ok = bool(near) and not blocked and box[3] <= core[3] + 1e-6
        report.item(f"macros/{name}", ok,
                    f"{component['orient']} at {box[0]:.2f},{box[1]:.2f}, against {'/'.join(near).replace('stack', 'a macro on the south edge') or 'no edge'},"
                    f" pins face {side}{' into a blocked side' if blocked else ''}")

    report.item("outline", width > 0 and height > 0, f"{width:.2f} x {height:.2f} um")
    trace_chains(design, SLICE_CHAINS, report)


def check_top(design, masters, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("outline/aspect", abs(width / height - 2.0) < 0.01, f"{width:.2f} x {height:.2f} um")

    keepout = (die[2] - width * KEEPOUT_FRACTION[0], die[3] - height * KEEPOUT_FRACTION[1], die[2], die[3])
    inside = [name for name, c in design["components"].items()
              if (box := box_of(c, masters)) is not None and overlaps(box, keepout)]
    report.item("keepout/cells", not inside, f"{len(inside)} instances in the keep-out")
    report.item("keepout/placement", any(covers(b, keepout) for b in design["placement_blockages"]),
                "placement blockage over the keep-out")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        report.item(f"keepout/{layer}", any(l == layer and covers(b, keepout) for l, b in design["routing_blockages"]),
                    f"routing blockage on {layer}")

    slices = {name: c for name, c in design["components"].items() if c["master"] == "ssm_slice"}
    report.item("slices/count", len(slices) == NUM_SLICES, f"{len(slices)} slices")
    boxes = {name: box_of(c, masters) for name, c in slices.items()}
    if all(boxes.values()) and slices:
        middle = (die[1] + die[3]) / 2
        south = sorted((b[0], n) for n, b in boxes.items() if b[3] <= middle + 1)
        north = sorted((b[0], n) for n, b in boxes.items() if b[1] >= middle - 1)
        report.item("slices/rows", len(south) == len(north) == NUM_SLICES // 2, f"{len(south)} south, {len(north)} north")
        report.item("slices/orient", all(slices[n]["orient"] == "N" for _, n in south) and
                    all(slices[n]["orient"] == "FS" for _, n in north), "south R0, north MX")
        for row in (south, north):
            for (x0, a), (x1, b) in zip(row, row[1:]):
                gap = boxes[b][0] - boxes[a][2]
                report.item(f"slices/channel/{a}-{b}", 0 <= gap <= MAX_CHANNEL_UM, f"{gap:.2f} um")
        if south and north:
            spine = min(boxes[n][1] for _, n in north) - max(boxes[n][3] for _, n in south)
            report.item("slices/spine", spine >= SPINE_UM, f"{spine:.2f} um (at least {SPINE_UM:.0f})")

    sides = {"cli_": "east", "mtn_": "west", "tb_": "south", "apb_": "south", "scan_": "south",
             "core_": "south", "test_mode": "south"}
    for prefix, side in sides.items():
        pins = {n: p for n, p in design["pins"].items() if n.startswith(prefix) and p["use"] == "SIGNAL"}
        wrong = [n for n, p in pins.items() if p["at"] is None or edge_of(p["at"], die) != side]
        detail = f"{len(pins)} pins, {len(wrong)} off the {side} edge"
        ok = bool(pins) and not wrong
        if prefix == "cli_":
            spread = [n for n, p in pins.items() if p["at"] and not CLIENT_PIN_SPAN[0] <= p["at"][1] <= CLIENT_PIN_SPAN[1]]
            ok = ok and not spread
            detail += f", {len(spread)} outside y {CLIENT_PIN_SPAN[0]:.0f} to {CLIENT_PIN_SPAN[1]:.0f} um"
        report.item(f"pins/{prefix.rstrip('_')}", ok, detail)
    trace_chains(design, TOP_CHAINS, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("placed")
    parser.add_argument("config")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--no-chains", action="store_true")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        report = Report(read_pending(args.pending))
    except OSError as error:
        print(f"FAIL  input: {error}")
        return 2
    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef"))) + \
            [os.path.join(platform, f"{m}.lef") for m in MACRO_MASTERS] + args.lef
        masters = read_lefs(lefs)
        if not any(m.startswith("SDF") for m in masters):
            raise Unreadable("no standard-cell LEF found (is FLOW_HOME set?)")
        design = read_def(args.placed)
        config = read_config(args.config)
        layer = config.get("MAX_ROUTING_LAYER")
        report.item("layers/top", layer == TOP_LAYER[args.level],
                    f"MAX_ROUTING_LAYER {layer}, target {TOP_LAYER[args.level]}")
        if args.no_chains:
            globals()["trace_chains"] = lambda *a: report.item("chain", False, "not traced (--no-chains)")
        if args.level == "ssm_slice":
            check_slice(design, read_netlist_cells(args.netlist, masters), masters, config, report)
        else:
            check_top(design, masters, report)
    except Unreadable as error:
        print(f"FAIL  input: {error}")
        return 2
    print(f"{'FLOORPLAN PASS' if report.failed == 0 else 'FLOORPLAN FAIL'} {args.level}: {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
