#!/usr/bin/env python3
"""Applies the late kit update to a copy of the installed ASAP7 platform.

usage: kit_update.py PLATFORM_DIR OUT_DIR
"""

import gzip
import itertools
import os
import re
import shutil
import sys
from pathlib import Path

WIRE_SCALE = 1.08
SCALED_METALS = range(1, 8)
CHANGED = ("lib", "config.mk", "setRC.tcl", "rcx_patterns.rules")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "wt") as handle:
        handle.write(text)


def cells_of(text):
    """(name, start of its body, input pins, function of its output) for each cell."""
    starts = [(match.group(1), match.end()) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
    for (name, start), (_, end) in zip(starts, starts[1:] + [(None, len(text))]):
        body = text[start:end]
        inputs = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body)
        functions = re.findall(r'\bfunction\s*:\s*"([^"]+)"', body)
        yield name, start, inputs, functions[0] if len(functions) == 1 else None


def evaluate(function, values):
    expression = re.sub(r"\b[A-Z]\w*\b", lambda match: str(values[match.group(0)]), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression))


def compound_gate(name, inputs, function):
    """The groups of an AOI or OAI cell whose Liberty function is the inverted two-level form that its name gives."""
    match = re.match(r"(AOI|OAI)(\d+)x", name)
    if not match or function is None:
        return None
    sizes = [int(digit) for digit in match.group(2)]
    if sum(sizes) != len(inputs):
        return None
    groups, rest = [], list(inputs)
    for size in sizes:
        groups.append(rest[:size])
        rest = rest[size:]
    inner, outer = (all, any) if match.group(1) == "AOI" else (any, all)
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        expected = not outer(inner(values[pin] for pin in group) for group in groups)
        if evaluate(function, values) != expected:
            return None
    return groups


def banned_reason(name, inputs, function):
    if re.fullmatch(r"(INV|BUF)x[12]_ASAP7_75t_SL", name) and len(inputs) == 1 and function in ("A", "!A"):
        return "SLVT inverter or buffer of drive 1 or 2"
    groups = compound_gate(name, inputs, function)
    if groups and len(inputs) == 4:
        return "four-input " + name[:3] + " " + "+".join("".join(group) for group in groups)
    return None


def update_liberty(source, target, banned):
    text = read_text(source)
    marks = []
    for name, start, inputs, function in cells_of(text):
        reason = banned_reason(name, inputs, function)
        if reason:
            banned.setdefault(name, (source.name, reason))
            marks.append(start)
    if not marks:
        os.symlink(source, target)
        return
    pieces, last = [], 0
    for start in marks:
        pieces += [text[last:start], "\n    dont_use : true;"]
        last = start
    write_text(target, "".join(pieces) + text[last:])


def scale_set_rc(text):
    def scaled(match):
        layer = re.search(r"-layer M(\d+)", match.group(0))
        if layer and int(layer.group(1)) not in SCALED_METALS:
            return match.group(0)
        value = float(match.group(2)) * WIRE_SCALE
        return f"{match.group(1)}{value:.5E}"
    return re.sub(r"^(set_(?:layer|wire)_rc .*-capacitance )(\S+)", scaled, text, flags=re.M)


def scale_rules(text):
    """Coupling and fringe columns of every capacitance table of M1 to M7; resistance tables stay."""
    lines, metal, capacitance = [], None, False
    for line in text.splitlines():
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            metal, capacitance = int(header.group(1)), not header.group(2).startswith("RES")
        fields = line.split()
        if metal in SCALED_METALS and capacitance and len(fields) == 4 and not line.startswith(("Metal", "DIST", "WIDTH")):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * WIRE_SCALE:g} {float(fringe) * WIRE_SCALE:g} {resistance}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    platform, out = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # untouched views
    for entry in platform.iterdir():
        if entry.name not in CHANGED:
            os.symlink(entry, out / entry.name)

    # liberty
    banned = {}
    (out / "lib" / "NLDM").mkdir(parents=True)
    for source in sorted((platform / "lib" / "NLDM").iterdir()):
        target = out / "lib" / "NLDM" / source.name
        if re.match(r"asap7sc7p5t_(AO|OA|INVBUF)_", source.name) and "_nldm_2" in source.name:
            update_liberty(source, target, banned)
        else:
            os.symlink(source, target)

    # dont use
    names = sorted(banned)
    config = read_text(platform / "config.mk")
    config += "\n# late kit update\nexport DONT_USE_CELLS += " + " ".join(names) + "\n"
    write_text(out / "config.mk", config)
    with open(out / "banned_cells.txt", "w") as handle:
        for name in names:
            handle.write(f"{name}\t{banned[name][1]}\t{banned[name][0]}\n")

    # wire capacitance
    write_text(out / "setRC.tcl", scale_set_rc(read_text(platform / "setRC.tcl")))
    write_text(out / "rcx_patterns.rules", scale_rules(read_text(platform / "rcx_patterns.rules")))

    print(f"kit update: {len(names)} cells barred, wire capacitance of M1 to M7 times {WIRE_SCALE}")


if __name__ == "__main__":
    main()
