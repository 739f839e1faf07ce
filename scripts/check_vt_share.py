#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# Threshold-voltage mix of the block as placed
# ============================================================================

# A netlist given as PATH:N is counted N times, so the partition's final
# netlist goes in as PATH:4 beside the top's. Only standard cells of the kit
# are counted. Tap, filler and decap cells are left out, and so are macros
# and the top's partition instances, whose cells come from the partition's
# own netlist.
#
# Exit status 1 means the share is over the limit, 2 that a netlist could
# not be counted.

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25
FLAVORS    = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SKIPPED    = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

MODULE   = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
CELL     = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_([A-Z]+)$")


class CountError(Exception):
    pass


# ----------------------------------------------------------------------------
# One netlist
# ----------------------------------------------------------------------------
def parse_argument(argument):
    path, colon, copies = argument.rpartition(":")
    if colon and copies.isdigit():
        if int(copies) < 1:
            raise CountError(f"{argument} asks for {copies} copies")
        return path, int(copies)
    return argument, 1


def count_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")

    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise CountError(f"{path} defines {len(modules)} modules, and only a flat netlist can be counted")

    flavors = Counter()
    skipped = 0
    left_out = Counter()
    for master in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = CELL.match(master)
        if not match:
            left_out[master] += 1
            continue
        if master.startswith(SKIPPED):
            skipped += 1
            continue
        if match.group(1) not in FLAVORS:
            raise CountError(f"{master} in {path} has an unknown flavor {match.group(1)}")
        flavors[FLAVORS[match.group(1)]] += 1

    if not flavors:
        raise CountError(f"{path} holds no ASAP7 cell instance")
    return {"path": path, "module": modules[0], "flavors": flavors, "skipped": skipped, "left_out": left_out}


# ----------------------------------------------------------------------------
# Copies against the parent
# ----------------------------------------------------------------------------
# A copy count that differs from the parent's instances of that module
# would scale the block's total wrongly, so it stops the count.
def check_copies(netlists):
    modules = Counter(netlist["module"] for netlist in netlists)
    for module, count in modules.items():
        if count > 1:
            raise CountError(f"{count} netlists define {module}")

    for child in netlists:
        placed = sum(parent["left_out"][child["module"]] * parent["copies"]
                     for parent in netlists if parent is not child)
        if placed and placed != child["copies"]:
            raise CountError(f"{child['path']} is counted as {child['copies']} of {child['module']}, "
                             f"but the other netlists place {placed}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(netlists, limit):
    names = ("RVT", "LVT", "SLVT", "SRAM")
    width = max(len("block"), *(len(netlist["path"]) for netlist in netlists))
    heading = f"{'netlist':{width}s} {'copies':>6s}" + "".join(f" {name:>7s}" for name in names) + f" {'cells':>7s}"
    print(f"check_vt_share: {heading}")

    block = Counter()
    for netlist in netlists:
        flavors = netlist["flavors"]
        row = "".join(f" {flavors[name]:7d}" for name in names)
        print(f"check_vt_share: {netlist['path']:{width}s} {netlist['copies']:6d}{row} {sum(flavors.values()):7d}")
        for name, count in flavors.items():
            block[name] += count * netlist["copies"]

    total = sum(block.values())
    row = "".join(f" {block[name]:7d}" for name in names)
    print(f"check_vt_share: {'block':{width}s} {'':6s}{row} {total:7d}")
    shares = "".join(f" {block[name] / total:7.1%}" for name in names)
    print(f"check_vt_share: {'share':{width}s} {'':6s}{shares}")

    for netlist in netlists:
        instances = ", ".join(f"{count} {master}" for master, count in sorted(netlist["left_out"].items()))
        print(f"check_vt_share: not counted in {netlist['path']}: {instances or 'no macro or partition'}, "
              f"{netlist['skipped']} tap, filler and decap cells")

    slvt = block["SLVT"] / total
    if slvt > limit:
        print(f"check_vt_share: FAIL SLVT share {slvt:.1%} of {total} cells is above {limit:.0%}")
        return 1
    print(f"check_vt_share: PASS SLVT share {slvt:.1%} of {total} cells, limit {limit:.0%}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="PATH[:COPIES]")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    try:
        netlists = []
        for argument in args.netlists:
            path, copies = parse_argument(argument)
            netlist = count_netlist(path)
            netlist["copies"] = copies
            netlists.append(netlist)
        check_copies(netlists)
    except CountError as error:
        print(f"check_vt_share: FAIL {error}")
        return 2

    return report(netlists, args.limit)


if __name__ == "__main__":
    sys.exit(main())
