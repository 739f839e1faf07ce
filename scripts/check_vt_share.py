#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# Threshold-voltage mix of a gate-level netlist
# ============================================================================

import argparse
import re
import sys

SLVT_LIMIT = 0.25
FLAVORS    = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL       = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_([A-Z]+))\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    counts = {}
    for path in args.netlists:
        text = open(path).read()
        found = CELL.findall(text)
        if not found:
            print(f"check_vt_share: {path} holds no ASAP7 cell instance")
            return 1
        for cell, flavor in found:
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if flavor not in FLAVORS:
                print(f"check_vt_share: {cell} has an unknown flavour {flavor}")
                return 1
            counts[FLAVORS[flavor]] = counts.get(FLAVORS[flavor], 0) + 1

    total = sum(counts.values())
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        share = counts.get(name, 0) / total
        print(f"check_vt_share: {name:4s} {counts.get(name, 0):7d} cells {share:6.1%}")
    slvt = counts.get("SLVT", 0) / total
    if slvt > args.limit:
        print(f"check_vt_share: FAIL SLVT share {slvt:.1%} is above {args.limit:.0%}")
        return 1
    print(f"check_vt_share: PASS SLVT share {slvt:.1%} of {total} cells, limit {args.limit:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
