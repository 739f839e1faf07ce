#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
PAIR_UTILIZATION = (0.50, 0.60)
STRIP_ASPECT     = (3.4, 4.0)
CHANNEL_MAX_UM   = 10.0
HALO_UM          = 1.0
PAIR_TOP_LAYER   = 6
TOP_TOP_LAYER    = 7

# Pins on an upright bank are on its west edge; these orientations put them
# on the east edge instead.
PINS_EAST = {"FN", "S"}
MIRRORED  = {"FN", "S", "MY", "R180"}

SCAN_FLOP  = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SYNC_FLOP  = re.compile(r"reset")

failures = []


def fail(message):
    failures.append(message)


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "die": None, "units": 1000.0}
    section = None
    record = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = [n / design["units"] for n in numbers[:4]]
            elif re.match(r"^(COMPONENTS|PINS) \d+", stripped):
                section = stripped.split()[0]
                record = ""
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
            elif section:
                record += " " + stripped
                if stripped.endswith(";"):
                    parse_record(design, section, record)
                    record = ""
    if design["die"] is None:
        raise SystemExit(f"check_floorplan: {path} has no DIEAREA")
    return design


def parse_record(design, section, record):
    units = design["units"]
    name_match = re.match(r"\s*-\s+(\S+)", record)
    if not name_match:
        raise SystemExit(f"check_floorplan: cannot read DEF record '{record.strip()}'")
    name = name_match.group(1)
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
    if section == "COMPONENTS":
        master = record.split()[2]
        if placed:
            x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
            design["components"][name] = (master, x, y, placed.group(4), placed.group(1))
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")
    else:
        if "+ SPECIAL" in record:
            return
        layer = re.search(r"\+ LAYER (\S+)", record)
        if not placed or not layer:
            fail(f"pin {name} is not placed")
            return
        design["pins"][name] = (layer.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units)


# ----------------------------------------------------------------------------
# Shared checks
# ----------------------------------------------------------------------------
def pin_edge(design, position):
    x0, y0, x1, y1 = design["die"]
    _, x, y = position
    if abs(y - y0) < 0.5:
        return "south"
    if abs(y - y1) < 0.5:
        return "north"
    if abs(x - x0) < 0.5:
        return "west"
    if abs(x - x1) < 0.5:
        return "east"
    return "inside"


def check_pin_sides(design, rules, top_layer):
    counted = {edge: 0 for _, edge in rules}
    for name, position in design["pins"].items():
        base = name.split("[")[0]
        layer_number = int(re.sub(r"\D", "", position[0]) or 0)
        if layer_number > top_layer:
            fail(f"pin {name} is on {position[0]}, above M{top_layer}")
        for pattern, edge in rules:
            if re.match(pattern, base):
                actual = pin_edge(design, position)
                if actual != edge:
                    fail(f"pin {name} is on the {actual} edge, not the {edge}")
                counted[edge] += 1
                break
        else:
            fail(f"pin {name} matches no pin-side rule")
    return counted


def check_scan(design):
    plain = [name for name, (master, *_rest) in design["components"].items()
             if PLAIN_FLOP.match(master) and not SYNC_FLOP.search(name)]
    scan = [name for name, (master, *_rest) in design["components"].items() if SCAN_FLOP.match(master)]
    for name in plain[:10]:
        fail(f"flop {name} ({design['components'][name][0]}) has no scan twin")
    if len(plain) > 10:
        fail(f"{len(plain) - 10} more flops have no scan twin")
    if not scan:
        fail("no scan flop in the design")
    return len(scan)


def check_placed(design):
    unplaced = [name for name, record in design["components"].items() if record[4] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are unplaced, for example {unplaced[0]}")


def box(design, sizes, name):
    master, x, y, orientation, _ = design["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_halo(design, sizes, classes, macro_names):
    macro_boxes = [box(design, sizes, name) for name in macro_names]
    grown = [(b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM) for b in macro_boxes]
    intruders = 0
    for name, (master, x, y, _orientation, _status) in design["components"].items():
        if name in macro_names or x is None or classes.get(master) != "CORE":
            continue
        if master.startswith("TAPCELL"):
            continue
        cell = box(design, sizes, name)
        if any(overlaps(cell, g) for g in grown):
            intruders += 1
            if intruders <= 5:
                fail(f"cell {name} lies within {HALO_UM} um of a macro")
    if intruders > 5:
        fail(f"{intruders - 5} more cells lie within the macro keep-out")


def utilization(design, sizes, classes):
    x0, y0, x1, y1 = design["die"]
    used = 0.0
    for master, x, *_rest in design["components"].values():
        if x is None or master not in sizes:
            continue
        if classes.get(master) == "CORE" and re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        used += width * height
    return used / ((x1 - x0) * (y1 - y0))


def check_flow_layers(flow_files, top_layer):
    text = "".join(open(path).read() for path in flow_files)
    found = re.findall(r"set_routing_layers\b[^\n]*-signal\s+\{?\s*M\d+\s*-\s*M(\d+)", text)
    if not found:
        fail(f"no set_routing_layers -signal in {', '.join(flow_files)}")
    for layer in found:
        if int(layer) != top_layer:
            fail(f"the flow routes signals up to M{layer}, not M{top_layer}")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def check_pair(design, sizes, classes, flow_files):
    x0, y0, x1, y1 = design["die"]
    check_placed(design)

    banks = {}
    for name, (master, x, y, orientation, status) in design["components"].items():
        if master != "fakeram_256x64":
            continue
        match = re.search(r"lane(\d+)\D+bank(\d+)", name)
        if not match:
            fail(f"bank {name} names no lane and bank")
            continue
        banks[(int(match.group(1)), int(match.group(2)))] = name
        if status not in ("FIXED", "FIRM"):
            fail(f"bank {name} is {status}, not fixed")
        bank_box = box(design, sizes, name)
        if bank_box[0] < x0 or bank_box[1] < y0 or bank_box[2] > x1 + 1e-6 or bank_box[3] > y1 + 1e-6:
            fail(f"bank {name} lies outside the die")
    if len(banks) != 8:
        fail(f"found {len(banks)} banks, expected 8")

    # Facing pairs: the west bank of a pair has its pins east, the east one west
    for lane in (0, 1):
        for pair in ((0, 1), (2, 3)):
            names = [banks.get((lane, bank)) for bank in pair]
            if None in names:
                continue
            west, east = sorted(names, key=lambda n: design["components"][n][1])
            if design["components"][west][3] not in PINS_EAST:
                fail(f"lane {lane}: {west} does not face its pair across the channel")
            if design["components"][east][3] in PINS_EAST:
                fail(f"lane {lane}: {east} does not face its pair across the channel")
            if (design["components"][west][1] >= (lane + 1) * (x1 - x0) / 2
                    or design["components"][east][1] < lane * (x1 - x0) / 2):
                fail(f"lane {lane}: its banks do not lie in its half")

    check_halo(design, sizes, classes, set(banks.values()))

    share = utilization(design, sizes, classes)
    if not PAIR_UTILIZATION[0] <= share <= PAIR_UTILIZATION[1]:
        fail(f"utilization {share:.1%} is outside {PAIR_UTILIZATION[0]:.0%} to {PAIR_UTILIZATION[1]:.0%}")

    rules = [
        (r"^arith_", "south"),
        (r"^(lsu_|xbar_|seq_|ring_|pair_id|clk_|rst_|scan_|test_mode)", "north"),
    ]
    check_pin_sides(design, rules, PAIR_TOP_LAYER)
    east_half = (x0 + x1) / 2
    for name, position in design["pins"].items():
        if re.match(r"^(xbar_|seq_)", name) and position[1] < east_half:
            fail(f"pin {name} is in the west half, away from the center")

    scan = check_scan(design)
    check_flow_layers(flow_files, PAIR_TOP_LAYER)
    return {"utilization": share, "scan_flops": scan, "die": (x1 - x0, y1 - y0)}


def check_top(design, sizes, classes, flow_files):
    x0, y0, x1, y1 = design["die"]
    check_placed(design)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    if not STRIP_ASPECT[0] <= aspect <= STRIP_ASPECT[1]:
        fail(f"die aspect {aspect:.2f} is outside {STRIP_ASPECT[0]} to {STRIP_ASPECT[1]}")

    pairs = {}
    for name, (master, x, y, orientation, status) in design["components"].items():
        if master == "vxb_lane_pair":
            pairs[name] = (x, orientation)
    expected = [f"u_pair{k}" for k in range(4)]
    if sorted(pairs) != expected:
        fail(f"partitions found: {sorted(pairs)}, expected {expected}")
        return {}
    order = sorted(pairs, key=lambda n: pairs[n][0])
    if order != expected:
        fail(f"partitions run {order} from west to east")
    for name in expected:
        mirrored = pairs[name][1] in MIRRORED
        if mirrored != (name in ("u_pair2", "u_pair3")):
            fail(f"{name} is placed {pairs[name][1]}")

    boxes = {name: box(design, sizes, name) for name in expected}
    for west, east in (("u_pair0", "u_pair1"), ("u_pair2", "u_pair3")):
        channel = boxes[east][0] - boxes[west][2]
        if channel > CHANNEL_MAX_UM + 1e-6 or channel < 0:
            fail(f"channel between {west} and {east} is {channel:.2f} um")
    center = (boxes["u_pair1"][2], boxes["u_pair2"][0])

    buffers = [name for name, record in design["components"].items() if record[0] == "fakeregfile_32x46"]
    if len(buffers) != 16:
        fail(f"found {len(buffers)} buffer macros, expected 16")
    for name in buffers:
        buffer_box = box(design, sizes, name)
        if buffer_box[0] < center[0] or buffer_box[2] > center[1]:
            fail(f"buffer macro {name} lies outside the center")
    check_halo(design, sizes, classes, set(buffers))

    rules = [
        (r"^arith_", "south"),
        (r"^lsu_", "north"),
        (r"^(issue_|ring_|clk_|rst_|scan_|test_mode)", "west"),
    ]
    check_pin_sides(design, rules, TOP_TOP_LAYER)
    scan = check_scan(design)
    check_flow_layers(flow_files, TOP_TOP_LAYER)
    return {"aspect": aspect, "center_width": center[1] - center[0], "scan_flops": scan, "die": (width, height)}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["vxb_lane_pair", "vxb_top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", action="append", required=True,
                        help="flow scripts that set the routing layers")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    missing = {record[0] for record in design["components"].values()} - set(sizes)
    if missing:
        raise SystemExit(f"check_floorplan: no LEF size for {sorted(missing)[:5]}")

    check = check_pair if args.level == "vxb_lane_pair" else check_top
    figures = check(design, sizes, classes, args.flow)
    for key, value in figures.items():
        print(f"check_floorplan: {args.level} {key} {value}")
    for message in failures:
        print(f"check_floorplan: FAIL {message}")
    if failures:
        print(f"check_floorplan: {args.level} FAIL ({len(failures)} problems)")
        return 1
    print(f"check_floorplan: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
