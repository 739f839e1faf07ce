#!/usr/bin/env python3
# ============================================================================
# derive_budgets.py
# Partition port budgets from the top's measured shares
# ============================================================================

import argparse
import csv
import math
import re
import subprocess
import sys

SETUP_UNCERTAINTY = 30.0


def read_table(path):
    script = f"source {{{path}}}; puts [join $pair_budgets \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"derive budgets: {path} does not read: {result.stderr.strip()}")
    words = result.stdout.split()
    if not words or len(words) % 5:
        sys.exit(f"derive budgets: {path} holds no table of five columns")
    return [words[at:at + 5] for at in range(0, len(words), 5)]


def read_pins(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "top_ps" not in rows[0] or "pair_ps" not in rows[0]:
        sys.exit(f"derive budgets: {path} has no top_ps and pair_ps columns")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="the partition's budget table")
    parser.add_argument("--slow", required=True, help="pin shares at the slow corner")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ps")
    parser.add_argument("--write", action="store_true", help="rewrite the table's largest figures")
    args = parser.parse_args()

    table = read_table(args.budgets)
    pins = read_pins(args.slow)
    cycle = args.period - SETUP_UNCERTAINTY
    derived = {}
    print(f"{'bus':22s} dir   top  pair   sum  slack  budget  was")
    for bus, direction, clock, least, largest in table:
        if clock != "clk_core":
            continue
        matched = [row for row in pins if row["pin"].startswith(bus) and row["direction"] == direction]
        if not matched:
            sys.exit(f"derive budgets: no measured pin of {bus} ({direction})")
        top = max(float(row["top_ps"]) for row in matched)
        pair = max(float(row["pair_ps"]) for row in matched)
        slack = cycle - top - pair
        budget = 5 * math.floor((top + slack / 2.0) / 5.0)
        derived[(bus, direction)] = budget
        print(f"{bus:22s} {direction:3s} {top:5.0f} {pair:5.0f} {top + pair:5.0f} {slack:+6.0f} {budget:6d} {largest:>5s}")

    if args.write:
        with open(args.budgets) as stream:
            text = stream.read()
        for (bus, direction), budget in derived.items():
            pattern = re.compile(rf"^(  {re.escape(bus)}\s+{direction}\s+clk_core\s+-?\d+\s+)(\d+)$", re.M)
            text, count = pattern.subn(lambda match: match.group(1) + f"{budget:5d}"[-len(match.group(2)):]
                                       if len(str(budget)) <= len(match.group(2)) else match.group(1) + str(budget), text)
            if count != 1:
                sys.exit(f"derive budgets: row {bus} {direction} found {count} times in {args.budgets}")
        with open(args.budgets, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
