#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py
# Failing setup endpoints sorted into classes by name
# ============================================================================

import argparse
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

FAR = {0, 3}
DIE_BUSES = ("arith_", "lsu_", "issue_", "ring_")
BANK_CONTROL = re.compile(r"u_lane\d\.u_bank\d\.u_ram/(addr_in|ce_in|we_in)")
BUFFER_MACRO = re.compile(r"^g_buffer\[\d+\]\.u_buffer\.u_(low|high)_ram\.u_ram/")
PARTITION = re.compile(r"^u_pair(\d)/(.*)$")
STAGE_LANE = re.compile(r"^u_(req|rsp)_xbar\.g_(source|owner|output|destination)\[(\d)\]")

RULES = [
    ("port_arith, port_lsu, port_issue, port_ring",
     "An end is a die port of that bus (flat design and top). Any other die port (rst_, scan_) "
     "puts the path in other."),
    ("partition_pins",
     "An end is a port of the partition timed alone. The detail names its bus in the budget table."),
    ("bank_grant",
     "The end is the addr_in, ce_in or we_in pin of a bank macro, and the start lies in the same partition."),
    ("sequencer",
     "An end lies in u_sequencer or is a seq_ pin of a partition."),
    ("ring",
     "An end lies in a ring node or is a ring_ pin of a partition."),
    ("req_to_top, req_to_pair, rsp_to_top, rsp_to_pair, each _far or _near",
     "One end lies in partition k (a cell or an xbar_ pin) and the other in the top. It is a request "
     "path when the top's end lies in u_req_xbar or the partition's end is an xbar_req_ pin, u_index "
     "or u_queue, and a response path for u_rsp_xbar, g_buffer, xbar_rsp_ and xbar_word_ pins, "
     "u_response and u_dest. It goes to the top when the partition launches it. u_pair0 and u_pair3 "
     "are far, u_pair1 and u_pair2 near."),
    ("buffer_macro",
     "An end is a pin of a response-buffer macro (g_buffer[*].u_buffer.u_low_ram or u_high_ram). "
     "The detail gives the distance of the crossbar stage that launches."),
    ("req_top, rsp_top",
     "Both ends lie in the top's crossbars or buffer registers. The detail gives the distance of the "
     "lane whose stage launches."),
    ("other",
     "Anything else. The detail says partition or top."),
]


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
def partition_of(name):
    match = PARTITION.match(name)
    return (int(match.group(1)), match.group(2)) if match else (None, name)


def is_pin_name(rest):
    return "/" not in rest and "." not in rest and "$" not in rest


def distance(k):
    return "far" if k in FAR else "near"


def stage_distance(name):
    match = STAGE_LANE.match(name)
    return distance(int(match.group(3)) // 2) if match else "center"


def die_bus(name):
    if "/" in name:
        return None
    for bus in DIE_BUSES:
        if name.startswith(bus):
            return bus.rstrip("_")
    return None


def pin_bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def crossbar_kind(top_end, pair_end):
    if top_end.startswith("u_req_xbar"):
        return "req"
    if top_end.startswith("u_rsp_xbar") or top_end.startswith("g_buffer"):
        return "rsp"
    if re.match(r"^xbar_req_", pair_end) or re.search(r"u_lane\d\.u_(index|queue)\.", pair_end):
        return "req"
    if re.match(r"^xbar_(rsp|word)_", pair_end) or re.search(r"u_lane\d\.u_(response|dest)\.", pair_end):
        return "rsp"
    return None


def top_crossbar(name):
    return name.startswith(("u_req_xbar", "u_rsp_xbar")) or (
        name.startswith("g_buffer") and not BUFFER_MACRO.match(name))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# First match wins, in the order of RULES. Returns (class, detail).
def classify(start, end, level):
    if level == "pair":
        for name in (start, end):
            if is_pin_name(name):
                bus = pin_bus(name)
                if bus.startswith(("rst_", "scan_", "pair_id", "test_mode", "clk_")):
                    return "other", "partition"
                return "partition_pins", bus
        if BANK_CONTROL.search(end):
            return "bank_grant", "partition"
        return "other", "partition"

    for name in (start, end):
        bus = die_bus(name)
        if bus:
            return "port_" + bus, pin_bus(name)
    for name in (start, end):
        if "/" not in name:
            return "other", pin_bus(name)

    start_pair, start_rest = partition_of(start)
    end_pair, end_rest = partition_of(end)
    pair = start_pair if start_pair is not None else end_pair
    where = "top" if pair is None else f"u_pair{pair}"

    if BANK_CONTROL.search(end_rest) and end_pair is not None and start_pair == end_pair:
        return "bank_grant", where

    pins = [rest for name_pair, rest in ((start_pair, start_rest), (end_pair, end_rest))
            if name_pair is not None and is_pin_name(rest)]
    if start.startswith("u_sequencer") or end.startswith("u_sequencer") or any(pin.startswith("seq_") for pin in pins):
        return "sequencer", where
    if "u_ring_node" in start_rest or "u_ring_node" in end_rest or any(pin.startswith("ring_") for pin in pins):
        return "ring", where

    if (start_pair is None) != (end_pair is None):
        pair_end, top_end = (start_rest, end) if start_pair is not None else (end_rest, start)
        kind = crossbar_kind(top_end, pair_end)
        if kind and not die_bus(top_end):
            direction = "to_top" if start_pair is not None else "to_pair"
            return f"{kind}_{direction}_{distance(pair)}", where

    if start_pair is None and end_pair is None:
        if BUFFER_MACRO.match(start) or BUFFER_MACRO.match(end):
            return "buffer_macro", stage_distance(start)
        if top_crossbar(start) and top_crossbar(end):
            kind = "req" if start.startswith("u_req_xbar") or end.startswith("u_req_xbar") else "rsp"
            return f"{kind}_top", stage_distance(start)

    if start_pair is not None and start_pair == end_pair:
        return "other", f"u_pair{start_pair}"
    return "other", "top"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_flat(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        rows = list(reader)
    if not reader.fieldnames or "slvt_slack" not in reader.fieldnames:
        sys.exit(f"endpoint classes: {path} is not an endpoint table")
    for row in rows:
        for key, value in row.items():
            if key not in ("endpoint", "startpoint", "group", "branch_pin", "cells"):
                row[key] = float(value)
    return rows


# The sign-off run's slack table: one row per endpoint and check, slack in
# ns. Its count of failing setup ends must match the run's own report.
def read_signoff(folder, corner):
    table = f"{folder}/timing/func/{corner}/sta.tsv"
    rows = []
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) != 7:
                sys.exit(f"endpoint classes: unreadable slack row in {table}: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            if slack < 0:
                rows.append({"endpoint": fields[5], "startpoint": fields[6], "slack": slack,
                             "check": fields[2].replace(" ", "_")})
    with open(f"{folder}/report.json") as stream:
        report = json.load(stream)
    expected = 0
    found = 0
    for item in report["checks"]["slack"]["items"]:
        if item["name"] in (f"setup/func/{corner}", f"output_setup/func/{corner}"):
            found += 1
            match = re.search(r"(\d+) of \d+ endpoints miss", item["text"])
            expected += int(match.group(1)) if match else 0
    if found != 2:
        sys.exit(f"endpoint classes: {folder}/report.json has no setup items at {corner}")
    if expected != len(rows):
        sys.exit(f"endpoint classes: {table} gives {len(rows)} failing ends, the report {expected}")
    return rows


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
SHARES = ["uncertainty", "skew", "derate", "input_delay", "clock_to_output", "logic", "repeaters", "wire",
          "setup", "output_delay"]


def write_rules(out):
    out.write("Rules, first match wins\n")
    for number, (name, text) in enumerate(RULES, 1):
        out.write(f"  {number}. {name}\n     {text}\n")
    out.write("\n")


def summarize(rows, level, title, out):
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    out.write(f"{title}: {len(rows)} failing setup endpoints\n\n")
    if not rows:
        return
    header = f"{'Class':<18} {'Ends':>5} {'Worst':>7} {'Total':>9}  Details"
    out.write(header + "\n" + "-" * len(header) + "\n")
    for name in sorted(by_class, key=lambda key: min(row["slack"] for row in by_class[key])):
        members = by_class[name]
        worst = min(row["slack"] for row in members)
        total = sum(row["slack"] for row in members)
        details = Counter(row["detail"] for row in members)
        text = ", ".join(f"{key} {count}" for key, count in details.most_common(4))
        out.write(f"{name:<18} {len(members):>5} {worst:>7.1f} {total:>9.1f}  {text}\n")
    out.write("\n")
    if level != "flat":
        return

    out.write("Worst path of each class, ps (clock is launch less capture less CRPR, "
              "split into the tree's skew and the derates' cost)\n\n")
    columns = ["slack", "period"] + SHARES
    header = f"{'Class':<18} " + " ".join(f"{column[:8]:>8}" for column in columns)
    out.write(header + "\n" + "-" * len(header) + "\n")
    for name in sorted(by_class, key=lambda key: min(row["slack"] for row in by_class[key])):
        worst = min(by_class[name], key=lambda row: row["slack"])
        out.write(f"{name:<18} " + " ".join(f"{worst[column]:>8.1f}" for column in columns) + "\n")
    out.write("\n")

    out.write("SLVT on every failing path at once: ends that then pass, and the worst slack left\n\n")
    header = f"{'Class':<18} {'Ends':>5} {'Pass':>5} {'Worst':>7}"
    out.write(header + "\n" + "-" * len(header) + "\n")
    for name in sorted(by_class, key=lambda key: min(row["slack"] for row in by_class[key])):
        members = by_class[name]
        passing = sum(1 for row in members if row["slvt_slack"] >= 0)
        out.write(f"{name:<18} {len(members):>5} {passing:>5} {min(row['slvt_slack'] for row in members):>7.1f}\n")
    out.write("\n")

    out.write("Clock paths by class: median derate cost, CRPR credit and branch point\n\n")
    header = f"{'Class':<18} {'Derate':>7} {'Skew':>7} {'CRPR':>6}  Branch point (latency ps, ends)"
    out.write(header + "\n" + "-" * len(header) + "\n")
    for name in sorted(by_class):
        members = by_class[name]
        branches = Counter(row["branch_pin"] for row in members)
        branch, count = branches.most_common(1)[0]
        latency = next(row["branch_latency"] for row in members if row["branch_pin"] == branch)
        out.write(f"{name:<18} {statistics.median(row['derate'] for row in members):>7.1f} "
                  f"{statistics.median(row['skew'] for row in members):>7.1f} "
                  f"{statistics.median(row['crpr'] for row in members):>6.1f}  "
                  f"{branch} ({latency:.1f}, {count} of {len(members)})\n")
    out.write("\n")

    out.write("Worst path of each class\n\n")
    for name in sorted(by_class, key=lambda key: min(row["slack"] for row in by_class[key])):
        worst = min(by_class[name], key=lambda row: row["slack"])
        out.write(f"{name:<18} {worst['startpoint']}\n{'':<18} -> {worst['endpoint']}\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Sort failing setup endpoints into classes.")
    parser.add_argument("--flat", help="endpoint table of the flat design")
    parser.add_argument("--signoff", help="a sign-off run's folder, with timing/func/CORNER/")
    parser.add_argument("--level", choices=["flat", "top", "pair"], default="flat")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--title", default="")
    parser.add_argument("--table", required=True, help="classified endpoints out")
    parser.add_argument("--summary", required=True, help="summary out")
    args = parser.parse_args()
    if bool(args.flat) == bool(args.signoff):
        sys.exit("endpoint classes: give exactly one of --flat and --signoff")

    rows = read_flat(args.flat) if args.flat else read_signoff(args.signoff, args.corner)
    for row in rows:
        row["class"], row["detail"] = classify(row["startpoint"], row["endpoint"], args.level)

    rows.sort(key=lambda row: row["slack"])
    fields = ["class", "detail"] + ([key for key in rows[0] if key not in ("class", "detail")] if rows else [])
    with open(args.table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else value)
                             for key, value in row.items()})

    with open(args.summary, "w") as out:
        write_rules(out)
        summarize(rows, args.level, args.title or args.flat or args.signoff, out)
    sys.stdout.write(open(args.summary).read())


if __name__ == "__main__":
    main()
