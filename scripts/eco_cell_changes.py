#!/usr/bin/env python3
# ============================================================================
# eco_cell_changes.py
# Cells added, moved and removed by an ECO
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(path):
    """Cells of a DEF by name: master, status, place and orientation."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in text[start.end():end].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise SystemExit(f"{path}: unreadable component '{entry[:80]}'")
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        place = (placement.group(2), placement.group(3), placement.group(4)) if placement else None
        cells[name] = (master, place)
    if len(cells) != int(start.group(1)):
        raise SystemExit(f"{path}: {len(cells)} components read, the section declares {start.group(1)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=int, required=True, help="most logic cells added and moved together")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    base = read_components(options.base)
    eco = read_components(options.eco)

    counts = {key: {"logic": [], "physical": []} for key in ("added", "moved", "removed", "resized")}
    for name, (master, place) in eco.items():
        kind = "physical" if PHYSICAL.match(master) else "logic"
        if name not in base:
            counts["added"][kind].append(name)
            continue
        base_master, base_place = base[name]
        if place != base_place:
            counts["moved"][kind].append(name)
        elif master != base_master:
            counts["resized"][kind].append(name)
    for name, (master, _) in base.items():
        if name not in eco:
            counts["removed"]["physical" if PHYSICAL.match(master) else "logic"].append(name)

    changed = len(counts["added"]["logic"]) + len(counts["moved"]["logic"])
    verdict = "PASS" if changed <= options.limit else "FAIL"
    lines = [f"{'Change':<10}{'Logic':>8}{'Physical':>10}"]
    for key, kinds in counts.items():
        lines.append(f"{key:<10}{len(kinds['logic']):>8}{len(kinds['physical']):>10}")
    lines.append(f"added and moved logic cells {changed}, limit {options.limit}: {verdict}")
    for key in ("added", "moved", "resized", "removed"):
        for name in sorted(counts[key]["logic"]):
            lines.append(f"{key} {name} {eco.get(name, base.get(name))[0]}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
