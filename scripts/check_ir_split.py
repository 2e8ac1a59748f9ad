#!/usr/bin/env python3
# Static IR drop of the bank and the top added per rail, against the specification's limit for the whole

import argparse
import json
import re
import sys

ITEM = re.compile(r"^drop/(\S+)$")
VALUE = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def rails(path):
    """The drop of each rail in one level's report, in percent of the supply."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir_split: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"check_ir_split: {path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = VALUE.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            sys.exit(f"check_ir_split: {path} has no drop for {match[1]}: {item.get('text', '')}")
        drops[match[1]] = float(value[1])
    if not drops:
        sys.exit(f"check_ir_split: {path} gives the drop of no rail")
    if "ir_drop_pct" not in report.get("figures", {}):
        sys.exit(f"check_ir_split: {path} has no figure ir_drop_pct")
    if abs(max(drops.values()) - report["figures"]["ir_drop_pct"]) > 1e-3:
        sys.exit(f"check_ir_split: {path} gives ir_drop_pct {report['figures']['ir_drop_pct']}, "
                 f"but its worst rail is {max(drops.values())}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--limit", type=float, required=True, help="the specification's drop per rail, percent")
    arguments = parser.parse_args()

    bank_name, bank = rails(arguments.bank)
    top_name, top = rails(arguments.top)
    faults = 0
    for rail in sorted(bank.keys() | top.keys()):
        if rail not in bank or rail not in top:
            print(f"FAIL {rail}: measured at {top_name if rail in top else bank_name} only")
            faults += 1
            continue
        total = bank[rail] + top[rail]
        words = f"{rail}: {bank_name} {bank[rail]:.3f}% + {top_name} {top[rail]:.3f}% = {total:.3f}%"
        if total > arguments.limit:
            print(f"FAIL {words}, over {arguments.limit:g}%")
            faults += 1
        else:
            print(f"pass {words}")
    print(f"check_ir_split: {'FAIL' if faults else 'PASS'}, {faults} of {len(bank.keys() | top.keys())} rails over "
          f"or unmeasured, limit {arguments.limit:g}% per rail")
    sys.exit(1 if faults else 0)


main()
