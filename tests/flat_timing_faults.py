#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flat_timing_faults.json")


def scale_capacitance(source, target, factor):
    section = None
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if line.startswith("*D_NET"):
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            write.write(line)


def plant(case, folder, inputs):
    files = dict(inputs)
    if "file" in case:
        target = os.path.join(folder, os.path.basename(inputs[case["file"]]))
        if case.get("missing"):
            if os.path.exists(os.path.join(ROOT, target)):
                os.remove(os.path.join(ROOT, target))
            files[case["file"]] = target
        else:
            scale_capacitance(os.path.join(ROOT, inputs[case["file"]]), os.path.join(ROOT, target), case["scale"])
            files[case["file"]] = target
    return files


def run_check(folder, files):
    command = ["make", "--no-print-directory", "check-flat-timing", "FLAT_TIMING_MODES=func",
               "FLAT_TIMING_CORNERS=slow", f"FLAT_TIMING_DIR={folder}/run",
               f"FLAT_TIMING_TOP_SPEF={files['top_spef']}", f"FLAT_TIMING_SLICE_SPEF={files['slice_spef']}"]
    summary = os.path.join(ROOT, folder, "run", "summary.json")
    if os.path.isfile(summary):
        os.remove(summary)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    session = None
    if os.path.isfile(summary):
        session = json.load(open(summary))["sessions"][0]
    return result.returncode, result.stdout + result.stderr, session


def inside(session, side):
    level = session["levels"][side].get("inside")
    return level["slack"] if level else None


def picoseconds(value):
    return "none" if value is None else f"{value:.2f} ps"


def judge(case, files, code, output, session):
    failed = code != 0 and "FLAT TIMING FAIL" in output
    if case["expect"] == "missing":
        return failed and f"missing {files[case['file']]}" in output
    if session is None or "error" in session:
        return False
    setup, hold = inside(session, "max"), inside(session, "min")
    if setup is None or hold is None:
        return False
    failing = session["sides"]["max"]["failing_by_level"]["inside"]
    if case["expect"] == "inside_met":
        return setup >= 0 and hold >= 0 and failing == 0
    return failed and setup < 0 and failing > 0


def main():
    parser = argparse.ArgumentParser(description="Bad inputs that the flat timing check must fail on.")
    parser.add_argument("--out", default="build/tests/flat_timing")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    args = parser.parse_args()
    inputs = {"top_spef": args.top_spef, "slice_spef": args.slice_spef}

    results = []
    for case in json.load(open(CASES)):
        folder = os.path.join(args.out, case["name"])
        os.makedirs(os.path.join(ROOT, folder), exist_ok=True)
        start = time.time()
        files = plant(case, folder, inputs)
        code, output, session = run_check(folder, files)
        with open(os.path.join(ROOT, folder, "check.log"), "w") as handle:
            handle.write(output)
        passed = judge(case, files, code, output, session)
        figures = ""
        if session and "error" not in session:
            figures = (f"inside the slices setup {picoseconds(inside(session, 'max'))}, "
                       f"hold {picoseconds(inside(session, 'min'))}, "
                       f"worst setup {picoseconds(session['sides']['max']['worst'])}")
        elif session:
            figures = session["error"]
        print(f"{'PASS' if passed else 'FAIL'}  {case['name']}: exit {code}, {figures} "
              f"({time.time() - start:.0f} s)")
        results.append(passed)

    print(f"flat timing faults: {sum(results)} of {len(results)} as expected")
    print("FLAT TIMING FAULTS PASS" if all(results) else "FLAT TIMING FAULTS FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
