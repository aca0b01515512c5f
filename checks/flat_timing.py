#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time

LEVELS = ("top", "boundary", "inside")
SIDES = {"max": "setup", "min": "hold"}


class Failure(Exception):
    pass


def session_environment(args, mode, corner, reports):
    environment = dict(os.environ)
    environment.update({
        "FLAT_TIMING_MODE": mode,
        "FLAT_TIMING_SDC": args.sdc[mode],
        "FLAT_TIMING_LIBS": args.libs[corner],
        "FLAT_TIMING_TOP_NETLIST": args.top_netlist,
        "FLAT_TIMING_TOP_SPEF": args.top_spef,
        "FLAT_TIMING_SLICE_NETLIST": args.slice_netlist,
        "FLAT_TIMING_SLICE_SPEF": args.slice_spef,
        "FLAT_TIMING_REPORTS": reports,
    })
    return environment


def read_session(log, slices):
    figures = {"sides": {}, "levels": {}, "ends": {"max": [], "min": []}, "references": {}, "notes": []}
    found = {}
    for line in log.splitlines():
        if "[ERROR" in line or line.startswith("Error"):
            raise Failure(line.strip())
        if "STA-3440" in line:
            figures["notes"].append(line.split("] ", 1)[-1].strip())
        words = line.split()
        if not words or words[0] != "flat":
            continue
        kind = words[1]
        if kind == "slices":
            found["slices"] = int(words[2])
        elif kind == "annotation":
            found["annotation"] = {words[i]: int(words[i + 1]) for i in range(2, len(words), 2)}
        elif kind in ("unannotated", "partial"):
            figures["notes"].append(f"{kind} driver {words[2]}")
        elif kind == "memories":
            found["memories"] = int(words[2])
        elif kind == "reference":
            figures["references"][words[2]] = words[3]
        elif kind == "side":
            values = dict(zip(words[3::2], words[4::2]))
            figures["sides"][words[2]] = {"worst": float(values["worst"]), "tns": float(values["tns"]),
                                          "failing": int(values["failing"]),
                                          "failing_by_level": {level: int(values[level]) for level in LEVELS}}
        elif kind == "level":
            figures["levels"].setdefault(words[2], {})[words[3]] = {
                "slack": float(words[4]), "from": words[5], "to": words[6]}
        elif kind == "end":
            figures["ends"][words[2]].append({"slack": float(words[3]), "level": words[4],
                                              "from": words[5], "to": words[6]})
        elif kind == "done":
            found["done"] = True

    if not found.get("done"):
        raise Failure("the session ended before its last report")
    if found.get("slices") != slices:
        raise Failure(f"{found.get('slices')} slice instances linked, {slices} expected")
    annotation = found.get("annotation", {})
    if annotation.get("loaded", 1) or annotation.get("partial", 1):
        raise Failure(f"unannotated drivers with loads: {annotation.get('loaded')}, "
                      f"partly annotated: {annotation.get('partial')}")
    if not found.get("memories"):
        raise Failure("no memory cell was derated")
    for side in SIDES:
        if side not in figures["sides"] or not figures["ends"][side]:
            raise Failure(f"no {SIDES[side]} figures in the log")
    figures["dangling"] = annotation.get("dangling", 0)
    return figures


def run_session(args, mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(args.timer) + [args.script]
    start = time.time()
    try:
        result = subprocess.run(command, env=session_environment(args, mode, corner, folder),
                                capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log = output.decode(errors="replace") if isinstance(output, bytes) else output
        code = "timeout"
    seconds = time.time() - start
    with open(os.path.join(folder, "session.log"), "w") as handle:
        handle.write(log)
    session = {"mode": mode, "corner": corner, "seconds": round(seconds, 1), "log": os.path.join(folder, "session.log")}
    try:
        if code != 0:
            raise Failure(f"timer exit {code}")
        session.update(read_session(log, args.slices))
    except Failure as failure:
        session["error"] = str(failure)
    return session


def slack_text(value):
    return f"{value:8.2f}"


def print_session(session):
    name = f"{session['mode']} {session['corner']}"
    if "error" in session:
        print(f"{name:11} FAIL  {session['error']} ({session['seconds']:.0f} s, {session['log']})")
        return
    setup, hold = session["sides"]["max"], session["sides"]["min"]
    print(f"{name:11} setup {slack_text(setup['worst'])} ps  hold {slack_text(hold['worst'])} ps  "
          f"tns {setup['tns']:.2f} / {hold['tns']:.2f} ps  failing {setup['failing']} / {hold['failing']}  "
          f"({session['seconds']:.0f} s)")
    references = ", ".join(f"{clock} at {pin}" for clock, pin in session["references"].items())
    print(f"  port budgets from {references}")
    for side, label in SIDES.items():
        levels = session["levels"].get(side, {})
        failing = session["sides"][side]["failing_by_level"]
        parts = [f"{level} {levels[level]['slack']:.2f} ({failing[level]} failing)" for level in LEVELS if level in levels]
        print(f"  {label:5} by level: {', '.join(parts)}")
    for side, label in SIDES.items():
        for end in session["ends"][side]:
            print(f"  {label:5} {slack_text(end['slack'])}  {end['level']:8}  {end['from']} -> {end['to']}")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every slice, by mode and corner.")
    parser.add_argument("--timer", required=True, help="command line of the timer, ahead of the script")
    parser.add_argument("--script", default="checks/flat_timing.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBS")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slices", type=int, required=True, help="slice instances expected")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    args = parser.parse_args()
    args.sdc = dict(entry.split("=", 1) for entry in args.mode)
    args.libs = dict(entry.split("=", 1) for entry in args.corner)

    inputs = [args.script, args.top_netlist, args.top_spef, args.slice_netlist, args.slice_spef]
    inputs += list(args.sdc.values()) + [path for libs in args.libs.values() for path in libs.split()]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"flat timing: missing {path}")
        print("FLAT TIMING FAIL")
        return 1

    os.makedirs(args.out, exist_ok=True)
    sessions = []
    start = time.time()
    for mode in args.sdc:
        for corner in args.libs:
            session = run_session(args, mode, corner)
            print_session(session)
            sessions.append(session)
    total = time.time() - start

    for session in sessions:
        for note in session.get("notes", []):
            print(f"note: {session['mode']} {session['corner']}: {note}")
        if session.get("dangling"):
            print(f"note: {session['mode']} {session['corner']}: {session['dangling']} drivers without loads "
                  "have no parasitics")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"sessions": sessions, "seconds": round(total, 1)}, handle, indent=1)

    passed = all("error" not in session and all(session["sides"][side]["worst"] >= 0 for side in SIDES)
                 for session in sessions)
    print(f"flat timing: {len(sessions)} sessions in {total:.0f} s, reports in {args.out}")
    print("FLAT TIMING PASS" if passed else "FLAT TIMING FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
