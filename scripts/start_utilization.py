#!/usr/bin/env python3
# ============================================================================
# start_utilization.py
# Start utilization of the partition and the center
# ============================================================================

import argparse
import re
import sys

NUMBER = r"([0-9]+(?:\.[0-9]+)?)"

# Level, line prefix, whole line, and the groups of frozen width and utilization
LINES = (
    ("vxb_lane_pair", "floorplan: cells ",
     re.compile(rf"floorplan: cells {NUMBER} um2 \(scan size\), banks {NUMBER} um2, "
                rf"die {NUMBER} x {NUMBER} um, utilization {NUMBER}%"), 3, 5),
    ("center", "floorplan: center at ",
     re.compile(rf"floorplan: center at 52% would be {NUMBER} um wide, frozen at {NUMBER} um \({NUMBER}%\)"), 2, 3),
)


def read_line(path, prefix, pattern, width_group, utilization_group):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"start_utilization: FAIL cannot read {path}: {error.strerror}")

    found = [(number, line.strip()) for number, line in enumerate(lines, 1) if line.startswith(prefix)]
    if len(found) != 1:
        raise SystemExit(f"start_utilization: FAIL {path} has {len(found)} lines starting '{prefix.strip()}'")
    number, line = found[0]
    match = pattern.fullmatch(line)
    if not match:
        raise SystemExit(f"start_utilization: FAIL {path}:{number} is not understood: {line}")
    return float(match.group(width_group)), float(match.group(utilization_group)), f"{path}:{number}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_log")
    parser.add_argument("top_log")
    parser.add_argument("--report")
    args = parser.parse_args()

    rows = []
    for (level, prefix, pattern, width_group, utilization_group), path in zip(LINES, (args.partition_log, args.top_log)):
        rows.append((level, *read_line(path, prefix, pattern, width_group, utilization_group)))

    text = f"{'level':15s} {'width um':>9s} {'utilization':>12s}  log line\n"
    for level, width, utilization, source in rows:
        text += f"{level:15s} {width:9.3f} {utilization:11.1f}%  {source}\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
