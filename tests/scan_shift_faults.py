#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("ssm_slice", "dalry_ssm")
STAGE_MARK = {"trace": "faults in the chains of", "simulation": "shift cycles in", "input": "FAIL  input:"}


def run(makefile, level, out, netlists):
    command = ["make", "--no-print-directory", "-f", makefile, f"check-scan-shift-{level}",
               f"SCAN_SHIFT_DIR={out}", f"SCAN_SHIFT_SLICE_NETLIST={netlists['ssm_slice']}",
               f"SCAN_SHIFT_TOP_NETLIST={netlists['dalry_ssm']}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    return result.returncode, result.stdout + result.stderr


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"(?![\w$])"
    return re.escape("\\" + name) + r"\s"


def find_instance(text, name):
    match = re.search(r"^[ \t]*(?P<cell>\w+)[ \t]+" + reference(name) + r"\s*\((?P<pins>.*?)\);", text, re.S | re.M)
    if not match:
        raise LookupError(f"instance {name} not found")
    return match


def pin(match, name):
    found = re.search(r"\." + name + r"\(\s*([^()]*?)\s*\)", match.group("pins"))
    if not found:
        raise LookupError(f"pin {name} not found")
    return found.group(1)


def set_pin(text, match, name, net):
    pins = re.sub(r"\." + name + r"\(\s*[^()]*?\s*\)", lambda _: f".{name}({net} )", match.group("pins"), count=1)
    return text[:match.start("pins")] + pins + text[match.end("pins"):]


def plant(case, text, chains):
    chain = chains[case["chain"]] if "chain" in case else None
    flop = chain["flops"][case["position"]] if "position" in case else None
    fault = case["fault"]
    if fault == "si_from_other_chain":
        other = find_instance(text, chains[case["other"]]["flops"][case["position"]])
        return set_pin(text, find_instance(text, flop), "SI", pin(other, "QN")), flop
    if fault == "se_tied_low":
        return set_pin(text, find_instance(text, flop), "SE", "1'b0"), flop
    if fault == "clock_inverted":
        match = find_instance(text, flop)
        clock = pin(match, "CLK")
        text = set_pin(text, match, "CLK", "scan_fault_clock")
        added = f" wire scan_fault_clock;\n INVx1_ASAP7_75t_R scan_fault_inverter (.A({clock} ),\n    .Y(scan_fault_clock));\n"
        return text[:match.start()] + added + text[match.start():], flop
    if fault == "lockup_to_buffer":
        name = chain["latches"][0]
        match = find_instance(text, name)
        replacement = f" BUFx2_ASAP7_75t_R {name} (.A({pin(match, 'D')} ),\n    .Y({pin(match, 'Q')} ));"
        return text[:match.start()] + replacement + text[match.end():], name
    if fault == "unknown_pin":
        match = re.search(r"^[ \t]*INVx1_ASAP7_75t_R[ \t]+\S+\s*\(", text, re.M)
        return text[:match.end()] + ".Z(scan_fault_net), " + text[match.end():], None
    if fault == "unparsed":
        return re.sub(r"^(\s*wire\s+\S+)\s*;", r"\1 ! ;", text, count=1, flags=re.M), None
    if fault == "missing":
        return None, None
    raise LookupError(f"unknown fault {fault}")


def main():
    parser = argparse.ArgumentParser(description="Plant each fault of tests/cases/scan_shift_faults.json in a copy "
                                     "of a routed netlist and require the scan shift check to fail on it, and to "
                                     "pass on the clean copies.")
    parser.add_argument("--slice", default="build/ssm_slice/final.v")
    parser.add_argument("--top", default="build/dalry_ssm/final.v")
    parser.add_argument("--out", default="build/tests/scan_shift")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--only", help="run one case after the clean runs")
    args = parser.parse_args()

    cases = json.load(open(os.path.join(ROOT, "tests", "cases", "scan_shift_faults.json")))
    out = args.out
    shutil.rmtree(os.path.join(ROOT, out), ignore_errors=True)
    os.makedirs(os.path.join(ROOT, out, "clean"))
    clean = {}
    for level, source in (("ssm_slice", args.slice), ("dalry_ssm", args.top)):
        clean[level] = os.path.join(out, "clean", f"{level}.v")
        if not os.path.isfile(os.path.join(ROOT, source)):
            print(f"FAIL  clean/{level}: {source} is missing")
            return 1
        shutil.copyfile(os.path.join(ROOT, source), os.path.join(ROOT, clean[level]))

    # clean runs
    failures = 0
    chains = {}
    for level in LEVELS:
        code, output = run(args.makefile, level, os.path.join(out, "clean_run"), clean)
        ok = code == 0 and any(line.startswith("SCAN SHIFT PASS") for line in output.splitlines())
        print(f"{'PASS' if ok else 'FAIL'}  clean/{level}: check exits {code}")
        if not ok:
            print("\n".join(output.splitlines()[-15:]))
            failures += 1
            continue
        chains[level] = json.load(open(os.path.join(ROOT, out, "clean_run", level, "chains.json")))["chains"]
    if failures:
        print(f"SCAN SHIFT FAULTS FAIL: {failures} failed")
        return 1

    # planted faults
    for case in cases:
        if args.only and case["name"] != args.only:
            continue
        level = case["level"]
        netlists = dict(clean)
        planted = os.path.join(out, case["name"], f"{level}.v")
        os.makedirs(os.path.join(ROOT, out, case["name"]), exist_ok=True)
        try:
            text, target = plant(case, open(os.path.join(ROOT, clean[level])).read(), chains[level])
        except LookupError as error:
            print(f"FAIL  {case['name']}: the fault could not be planted ({error})")
            failures += 1
            continue
        if text is not None:
            open(os.path.join(ROOT, planted), "w").write(text)
        netlists[level] = planted
        code, output = run(args.makefile, level, os.path.join(out, case["name"], "run"), netlists)
        lines = output.splitlines()
        fails = case["fails"].format(flop=target)
        caught = code != 0 and any(line.startswith(f"FAIL  {fails}:") for line in lines) \
            and STAGE_MARK[case["stage"]] in output and not any(line.startswith("SCAN SHIFT PASS") for line in lines)
        shown = next((line for line in lines if line.startswith(f"FAIL  {fails}:")), "")
        print(f"{'PASS' if caught else 'FAIL'}  {case['name']}: check exits {code}, "
              f"{'fails' if caught else 'does not fail'} {fails} in the {case['stage']} stage")
        if shown:
            print(f"      {shown}")
        if not caught:
            print("\n".join(lines[-15:]))
        failures += not caught

    print(f"SCAN SHIFT FAULTS {'PASS' if failures == 0 else 'FAIL'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
