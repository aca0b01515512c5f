#!/usr/bin/env python3
"""Plant each fault of tests/cases/floorplan_faults.json in a copy of a placed level and
require checks/floorplan.py to fail on the named item, and to pass on the clean copy."""
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "tests", "floorplan")
INPUTS = {
    "ssm_slice": {"def": "build/ssm_slice/placed.def", "config": "flow/ssm_slice/config.mk",
                  "netlist": "build/ssm_slice/synth.v", "lef": [], "pending": "signoff/pending"},
    "dalry_ssm": {"def": "build/dalry_ssm/placed.def", "config": "flow/dalry_ssm/config.mk",
                  "netlist": "build/dalry_ssm/synth.v", "lef": ["build/ssm_slice/views/ssm_slice.lef"],
                  "pending": "signoff/pending"},
}


def run(level, files):
    command = [sys.executable, os.path.join(ROOT, "checks", "floorplan.py"), level, files["def"], files["config"],
               "--netlist", files["netlist"], "--pending", files["pending"]] + \
        [arg for lef in files["lef"] for arg in ("--lef", lef)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def plant(case, text):
    flags = re.S | re.M
    if case["replacement"].startswith("ADD:"):
        step = int(case["replacement"][4:])
        new, count = re.subn(case["pattern"], lambda m: m.group(1) + str(int(m.group(2)) + step), text, count=1, flags=flags)
    elif "swap" in case:
        new, count = re.subn(case["pattern"], lambda m: m.group(1) + case["swap"][m.group(2)], text, count=1, flags=flags)
    else:
        new, count = re.subn(case["pattern"], case["replacement"], text, count=case.get("count", 0), flags=flags)
    return new, count


def main():
    cases = json.load(open(os.path.join(ROOT, "tests", "cases", "floorplan_faults.json")))
    os.makedirs(OUT, exist_ok=True)
    failures = 0
    for level, files in INPUTS.items():
        code, output = run(level, files)
        ok = code == 0
        print(f"{'PASS' if ok else 'FAIL'}  clean/{level}: check exits {code}")
        failures += not ok
    for case in cases:
        files = dict(INPUTS[case["level"]])
        source = os.path.join(ROOT, files[case["file"]])
        text, count = plant(case, open(source).read())
        if count == 0:
            print(f"FAIL  {case['name']}: the fault matched nothing in {files[case['file']]}")
            failures += 1
            continue
        planted = os.path.join(OUT, f"{case['name']}{os.path.splitext(source)[1]}")
        open(planted, "w").write(text)
        files[case["file"]] = planted
        code, output = run(case["level"], files)
        caught = code == 1 and any(line.startswith(f"FAIL  {case['fails']}") for line in output.splitlines())
        print(f"{'PASS' if caught else 'FAIL'}  {case['name']}: check exits {code}, "
              f"{'fails' if caught else 'does not fail'} {case['fails']}")
        failures += not caught
    print(f"FLOORPLAN FAULTS {'PASS' if failures == 0 else 'FAIL'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
