#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


class Missing(Exception):
    pass


def level_drops(path, design):
    """{rail: drop in percent of the supply} from the ir check of a signoff report."""
    if not os.path.exists(path):
        raise Missing(f"{path} not found")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Missing(f"{path} is not JSON: {error}")
    if report.get("top") != design:
        raise Missing(f"{path} is a run of {report.get('top')!r}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "not run" if "ir" in report.get("not_run", []) else "absent"
        raise Missing(f"{path}: the ir check was {reason} in that run ({report.get('name')}, verdict "
                      f"{report.get('verdict')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if match is None:
            raise Missing(f"{path}: {name} gives no drop ({item.get('status')}: {item.get('text', '')[:120]})")
        drops[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Missing(f"{path}: no drop for {', '.join(missing)} (found {', '.join(sorted(drops)) or 'none'})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added per rail.")
    parser.add_argument("--partition", default="build/signoff/kdm_part/report.json")
    parser.add_argument("--top", default="build/signoff/kdm_top/report.json")
    parser.add_argument("--limit", type=float, default=2.5, help="largest sum per rail, percent of the supply")
    args = parser.parse_args()

    try:
        partition = level_drops(args.partition, "kdm_part")
        top = level_drops(args.top, "kdm_top")
    except Missing as error:
        print(f"FAIL ir sum: {error}", flush=True)
        sys.exit(2)

    print(f"ir_sum: kdm_part from {args.partition}, kdm_top from {args.top}")
    ok = True
    for rail in RAILS:
        total = partition[rail] + top[rail]
        passed = total <= args.limit
        ok &= passed
        print(f"{'PASS' if passed else 'FAIL'} ir sum: {rail} {total:.3f}% (kdm_part {partition[rail]:.3f}% "
              f"+ kdm_top {top[rail]:.3f}%), at most {args.limit:g}%", flush=True)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
