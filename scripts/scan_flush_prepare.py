#!/usr/bin/env python3
# ============================================================================
# scan_flush_prepare.py
# Inputs of the scan shift test of one netlist
# ============================================================================
"""Usage: scan_flush_prepare.py OUT CHAINS NETLIST [--partition CHAINS COUNT] --models FILE... --sources FILE..."""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("chains")
parser.add_argument("netlist")
parser.add_argument("--partition", nargs=2, metavar=("CHAINS", "COUNT"))
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--sources", nargs="+", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Combinational cell models
# ----------------------------------------------------------------------------
# The kit's model files each repeat the same primitives, which may be
# defined once only, and cover the RVT cells alone. Each module is kept
# once, and a copy of it is added for the LVT and SLVT flavours, whose cells
# have the same function. Sequential cells come from the test's own models.
block = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", re.S | re.M)
kept = {}
for model in args.models:
    text = pathlib.Path(model).read_text()
    for match in block.finditer(text):
        kind, name = match.group(1), match.group(2)
        if name not in kept:
            kept[name] = match.group(0)
if not kept:
    sys.exit("scan_flush_prepare: no module found in the models")

with open(out / "cells.v", "w") as cells:
    cells.write("`timescale 1ns/1ps\n")
    for name, body in kept.items():
        cells.write(body + "\n")
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                twin = name[:-1] + flavour
                if twin not in kept:
                    cells.write(re.sub(rf"\b{name}\b", twin, body, count=1) + "\n")

# ----------------------------------------------------------------------------
# Chain lengths and file list
# ----------------------------------------------------------------------------
def read_lengths(path):
    lengths = collections.Counter()
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"scan_flush_prepare: unreadable line in {path}: {line}")
        lengths[int(fields[0])] += 1
    if not lengths:
        sys.exit(f"scan_flush_prepare: no chain in {path}")
    return lengths


lengths = read_lengths(args.chains)

# The partitions' chains follow the level's own on the scan ports, every
# chain of instance 0 first, then those of instance 1 and so on.
if args.partition:
    partition = read_lengths(args.partition[0])
    port = max(lengths) + 1
    for instance in range(int(args.partition[1])):
        for chain in sorted(partition):
            lengths[port] = partition[chain]
            port += 1

(out / "plusargs").write_text(" ".join(f"+chain_length{chain}={lengths[chain]}" for chain in sorted(lengths)) + "\n")
(out / "files.f").write_text("\n".join([str(out / "cells.v"), *args.sources, args.netlist]) + "\n")
print("scan_flush_prepare: " + ", ".join(f"chain {chain} {lengths[chain]} flops" for chain in sorted(lengths)))
