#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py
# Static drop of the partition and the top together
# ============================================================================

# The partition's rails hang below the top's straps, so the two drops add.
# Each level's figure comes from its own sign-off run.

import argparse
import json
import re
import sys

TOTAL_LIMIT_PCT = 3.0


def drops_of(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"check_ir_sum: FAIL cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if item.get("status") != "pass" or not match:
            raise SystemExit(f"check_ir_sum: FAIL {path}: {item.get('name')} is '{item.get('status')}': {item.get('text')}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise SystemExit(f"check_ir_sum: FAIL {path} gives no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_report")
    parser.add_argument("top_report")
    args = parser.parse_args()

    partition = drops_of(args.partition_report)
    top = drops_of(args.top_report)
    if set(partition) != set(top):
        print(f"check_ir_sum: FAIL the levels name different rails: {sorted(partition)} and {sorted(top)}")
        return 1
    failed = False
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        verdict = "ok" if total <= TOTAL_LIMIT_PCT else "over the limit"
        print(f"check_ir_sum: {rail} partition {partition[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% {verdict}")
        failed = failed or total > TOTAL_LIMIT_PCT
    if failed:
        print(f"check_ir_sum: FAIL, limit {TOTAL_LIMIT_PCT}% per rail")
        return 1
    print(f"check_ir_sum: PASS, limit {TOTAL_LIMIT_PCT}% per rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
