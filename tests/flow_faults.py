#!/usr/bin/env python3
"""Plant each fault of tests/cases/flow_faults.json in the placed checks of a level and require
them to fail with the named message."""
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join("build", "tests", "flow")


def constraints(case):
    source = os.path.join(ROOT, "constraints", f"{case['level']}_func.sdc")
    text = open(source).read()
    edit = case.get("sdc")
    if edit is None:
        return source
    if "append" in edit:
        text += edit["append"] + "\n"
    else:
        text, count = re.subn(edit["pattern"], edit["replacement"], text, flags=re.M)
        if count == 0:
            raise ValueError(f"{edit['pattern']} matches nothing in {source}")
    planted = os.path.join(ROOT, OUT, f"{case['name']}.sdc")
    open(planted, "w").write(text)
    return planted


def main():
    cases = json.load(open(os.path.join(ROOT, "tests", "cases", "flow_faults.json")))
    os.makedirs(os.path.join(ROOT, OUT), exist_ok=True)
    failures = 0
    for case in cases:
        try:
            sdc = constraints(case)
        except ValueError as error:
            print(f"FAIL  {case['name']}: {error}")
            failures += 1
            continue
        command = ["make", "--no-print-directory", f"layout-check-{case['level']}",
                   f"PLACED_CHECK_NAME=fault_{case['name']}", f"PLACED_CHECK_SDC={sdc}",
                   f"PLACED_CHECK_EDIT={case.get('edit', '')}"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
        caught = result.returncode != 0 and case["fails"] in output
        lines = [line for line in output.splitlines() if case["fails"] in line]
        print(f"{'PASS' if caught else 'FAIL'}  {case['name']}: exits {result.returncode}, "
              + (lines[0].strip() if lines else f"no '{case['fails']}'"))
        failures += not caught
    print(f"faults: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
