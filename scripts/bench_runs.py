#!/usr/bin/env python3
# ============================================================================
# bench_runs.py
# File list and runs of a design description's testbench
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a design description (designs/*.json)")
    parser.add_argument("out", help="folder for files.f and runs.txt")
    parser.add_argument("--models", nargs="*", default=[], help="cell models read ahead of the design")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench") or {}
    clocks = design.get("clocks") or []
    if not bench.get("files") or not bench.get("plusargs") or not clocks:
        sys.exit(f"bench runs: {args.design} names no bench files, runs or clock")
    period = clocks[0].get("period_ns")
    if not period:
        sys.exit(f"bench runs: {args.design} gives its first clock no period")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = args.models + design["files"] + bench["files"]
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"bench runs: {name} is missing")
    (out / "files.f").write_text("\n".join(files) + "\n")

    # One line a run: a name made of its plusargs, then the plusargs with the
    # first clock's period last, as the sign-off command passes them.
    lines = []
    for plusargs in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        lines.append(f"{name} {plusargs} +period_ns={period}")
    (out / "runs.txt").write_text("\n".join(lines) + "\n")
    print(f"bench runs: {len(lines)} runs of {bench.get('top')} at {period} ns")


if __name__ == "__main__":
    main()
