#!/usr/bin/env python3
# ============================================================================
# port_budget.py
# Partition port budgets against the top's measured shares
# ============================================================================

import argparse
import csv
import fnmatch
import re
import subprocess
import sys
import tomllib

SETUP_UNCERTAINTY = 30.0

COLUMNS = ["corner", "side", "instance", "pin", "group", "direction", "clock", "period", "reference",
           "arrival", "required", "top_ps", "pair_ps", "far_end", "far_kind", "stages", "logic"]


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Every functional [[timing.port]] entry that names the port and gives its
# direction binds. The SDC's -max is at least each entry's second value and
# its -min at most each first value, so the largest second and the smallest
# first are what the partition is held to.
def read_budgets(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries = []
    for entry in config.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        entries.append(entry)
    if not entries:
        sys.exit(f"port budget: {path} has no functional [[timing.port]] budget")
    return entries


# The table of constraints/vxb_lane_pair.budgets.tcl, read by Tcl itself,
# as [[timing.port]] entries: one per bus, name BUS*, in ns.
def read_budget_table(path):
    script = f"source {{{path}}}; puts [join $pair_budgets \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"port budget: {path} does not read: {result.stderr.strip()}")
    words = result.stdout.split()
    if not words or len(words) % 5:
        sys.exit(f"port budget: {path} holds no table of five columns")
    entries = []
    for at in range(0, len(words), 5):
        bus, direction, clock, least, largest = words[at:at + 5]
        if direction not in ("in", "out") or clock not in ("clk_core", "clk_ring"):
            sys.exit(f"port budget: {path} has an unreadable row for {bus}")
        key = "input_ns" if direction == "in" else "output_ns"
        entries.append({"name": bus + "*", "modes": ["func"], key: [float(least) / 1000.0, float(largest) / 1000.0],
                        "direction": direction})
    return entries


def config_text(entries, source):
    lines = ["# " + "=" * 76,
             "# vxb_lane_pair.budgets.toml",
             "# Port budgets of the lane-pair partition, generated",
             "# " + "=" * 76,
             f"# Written by scripts/port_budget.py --write-config from {source}",
             "# (make port-budget-config). Edit the table there, not this file.",
             ""]
    for entry in entries:
        key = "input_ns" if entry["direction"] == "in" else "output_ns"
        least, largest = entry[key]
        lines += ["[[timing.port]]",
                  f'name      = "{entry["name"]}"',
                  'modes     = ["func"]',
                  f"{key:9} = [{least:.3f}, {largest:.3f}]",
                  ""]
    return "\n".join(lines)


def budget_of(entries, port, direction):
    key = "input_ns" if direction == "in" else "output_ns"
    found = [entry for entry in entries if key in entry and fnmatch.fnmatchcase(port, entry["name"])]
    if not found:
        return None
    binding = max(found, key=lambda entry: entry[key][1])
    least = min(entry[key][0] for entry in found)
    return binding["name"], 1000.0 * least, 1000.0 * binding[key][1]


# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
def read_pins(path, corner):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"port budget: {path} has columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        sys.exit(f"port budget: {path} holds no pins")
    for row in rows:
        if row["corner"] != corner:
            sys.exit(f"port budget: {path} holds a {row['corner']} row")
        if row["far_kind"] == "none":
            continue
        for column in ("period", "top_ps", "pair_ps", "stages", "logic"):
            row[column] = float(row[column])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", help="pin shares at the slow corner")
    parser.add_argument("--fast", help="pin shares at the fast corner")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--config", help="a sign-off configuration with [[timing.port]] budgets")
    source.add_argument("--budgets", help="the partition's budget table")
    parser.add_argument("--report")
    parser.add_argument("--write-config", help="write the budget table as [[timing.port]] entries")
    parser.add_argument("--same-config", help="fail unless this file is what --write-config writes")
    args = parser.parse_args()

    if args.budgets:
        entries = read_budget_table(args.budgets)
        text = config_text(entries, args.budgets)
        if args.write_config:
            with open(args.write_config, "w") as stream:
                stream.write(text)
            return 0
        if args.same_config:
            with open(args.same_config) as stream:
                if stream.read() != text:
                    sys.exit(f"port budget: {args.same_config} is not the table of {args.budgets}; "
                             "run make port-budget-config")
            if not args.slow:
                return 0
    else:
        if args.write_config or args.same_config:
            sys.exit("port budget: --write-config and --same-config need --budgets")
        entries = read_budgets(args.config)
    if not (args.slow and args.fast and args.report):
        sys.exit("port budget: --slow, --fast and --report are needed for the check")
    config_name = args.budgets or args.config
    slow = read_pins(args.slow, "slow")
    fast = read_pins(args.fast, "fast")
    pins = {(row["instance"], row["pin"]) for row in slow}
    if pins != {(row["instance"], row["pin"]) for row in fast}:
        sys.exit("port budget: the two corners measured different pins")

    failures = []
    groups = {}
    for row in slow + fast:
        port = re.sub(r"^.*/", "", row["pin"])
        budget = budget_of(entries, port, row["direction"])
        if budget is None:
            failures.append(f"{row['instance']}/{port}: no budget in {config_name}")
            continue
        if row["far_kind"] == "none":
            failures.append(f"{row['instance']}/{port}: no clocked path at the {row['corner']} corner")
            continue
        name, least, most = budget
        key = (name, row["direction"], row["instance"])
        group = groups.setdefault(key, {"pins": 0, "least": least, "most": most, "slow": None,
                                        "pair": None, "fit": None, "fast": None, "far": set()})
        if row["side"] == "max":
            group["pins"] += 1
            group["far"].add(row["far_kind"] + (" through logic" if row["logic"] else " through buffers"))
            room = row["period"] - SETUP_UNCERTAINTY - row["top_ps"] - row["pair_ps"]
            if group["slow"] is None or row["top_ps"] > group["slow"]["top_ps"]:
                group["slow"] = row
            if group["pair"] is None or row["pair_ps"] > group["pair"]:
                group["pair"] = row["pair_ps"]
            if group["fit"] is None or room < group["fit"]:
                group["fit"] = room
            if row["top_ps"] > most:
                failures.append(f"{row['instance']}/{port}: top takes {row['top_ps']:.1f} ps, "
                                f"budget {most:.0f} ps ({name})")
        else:
            if group["fast"] is None or row["top_ps"] < group["fast"]["top_ps"]:
                group["fast"] = row
            if row["top_ps"] < least:
                failures.append(f"{row['instance']}/{port}: top gives {row['top_ps']:.1f} ps at the fast corner, "
                                f"least {least:.0f} ps ({name})")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    # Per budget entry, direction and instance: the top's worst share at SS
    # against the budget, the partition's worst share in the same pins, and
    # the least room left on any one pin once both and the uncertainty are
    # taken from the period. At FF the top's least share against the -min.
    header = (f"{'group':24} {'dir':3} {'instance':8} {'pins':>5} {'top_ps':>8} {'budget':>7} {'margin':>7} "
              f"{'pair_ps':>8} {'room':>7} {'top_min':>8} {'least':>6} {'margin':>7}  far end")
    lines = [header, "-" * len(header)]
    for (name, direction, instance), group in sorted(groups.items()):
        worst = group["slow"]
        least = group["fast"]
        lines.append(
            f"{name:24} {direction:3} {instance:8} {group['pins']:5d} {worst['top_ps']:8.1f} {group['most']:7.0f} "
            f"{group['most'] - worst['top_ps']:7.1f} {group['pair']:8.1f} {group['fit']:7.1f} "
            f"{least['top_ps']:8.1f} {group['least']:6.0f} {least['top_ps'] - group['least']:7.1f}  "
            f"{', '.join(sorted(group['far']))}")
    lines.append("")
    lines.append("worst pins at SS, by group")
    for (name, direction, instance), group in sorted(groups.items()):
        worst = group["slow"]
        lines.append(f"  {instance}/{worst['pin']:28} {worst['top_ps']:8.1f} ps  from/to {worst['far_end']}")
    lines.append("")
    if failures:
        lines.append(f"PORT BUDGET FAIL: {len(failures)} pins")
        lines.extend("  " + failure for failure in failures)
    else:
        lines.append(f"PORT BUDGET PASS: {len(pins)} pins within their budgets at SS and FF")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-min(len(lines), 12):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
