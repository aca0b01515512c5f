#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases", "ir_sum")

# name, reports, expected exit code, line that must appear
RUNS = (
    ("within", ("slice.json", "top.json"), 0, "IR SUM PASS"),
    ("over on VSS", ("slice.json", "top_over.json"), 1, "FAIL  VSS"),
    ("rail missing", ("slice.json", "top_no_vss.json"), 2, "FAIL  input"),
    ("drop not run", ("slice.json", "top_not_run.json"), 2, "FAIL  input"),
    ("one level only", ("slice.json",), 2, "FAIL  input"),
    ("report missing", ("slice.json", "absent.json"), 2, "FAIL  input"),
)


def main():
    failed = 0
    for name, reports, code, line in RUNS:
        command = [sys.executable, "checks/ir_sum.py"] + [os.path.join(CASES, report) for report in reports]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
        output = result.stdout + result.stderr
        good = result.returncode == code and line in output
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name}: exit {result.returncode}, expected {code} with '{line}'")
        if not good:
            print(output)
    print("IR SUM FAULTS FAIL" if failed else "IR SUM FAULTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
