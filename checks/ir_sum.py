#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"(?P<value>\d+(?:\.\d+)?)\s*%")


class Unreadable(Exception):
    pass


def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise Unreadable(f"{path}: no ir check with items")

    drops = {}
    for item in check["items"]:
        name = str(item.get("name", ""))
        rail = next((rail for rail in RAILS if re.search(rf"(^|\W){rail}(\W|$)", name)), None)
        if rail is None:
            continue
        match = DROP.search(str(item.get("text", "")))
        if not match:
            raise Unreadable(f"{path}: ir item {name!r} has no drop in percent: {item.get('text')!r}")
        drops[rail] = max(drops.get(rail, 0.0), float(match.group("value")))

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path}: no ir item for {', '.join(missing)}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    if len(args.reports) < 2:
        print("FAIL  input: a drop sum needs the report of every level")
        return 2

    levels = []
    try:
        for path in args.reports:
            levels.append(rail_drops(path))
    except Unreadable as error:
        print(f"FAIL  input: {error}")
        return 2

    failed = False
    for rail in RAILS:
        parts = " + ".join(f"{name} {drops[rail]:.3f}%" for name, drops in levels)
        total = sum(drops[rail] for _, drops in levels)
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {rail}: {parts} = {total:.3f}% (at most {args.limit}%)")

    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
