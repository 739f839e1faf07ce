#!/usr/bin/env python3
# ============================================================================
# eco_splice.py
# ECO wires of the route stage spliced into the placed DEF
# ============================================================================

import argparse
import re
import sys


def section(lines, name):
    """First and last line index of a DEF section, such as NETS."""
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines):
    """The text of each '- NAME ... ;' entry, by name, in file order."""
    found = []
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            match = re.match(r"\s*-\s+(\S+)", current[0])
            if match:
                found.append((match.group(1), "".join(current)))
            current = []
    if current:
        raise SystemExit("eco splice: an entry does not end in ';'")
    return found


def split_net(text):
    """A net's header and its list of routing statements."""
    body = text.rstrip().rstrip(";").rstrip()
    if "+ ROUTED" not in body:
        return body, []
    header, routing = body.split("+ ROUTED", 1)
    statements = [part.strip() for part in re.split(r"\n\s*NEW\s+", routing)]
    return header.rstrip(), [part for part in statements if part]


def join_net(header, statements):
    if not statements:
        return f"{header} ;\n"
    text = f"{header}\n      + ROUTED {statements[0]}"
    for statement in statements[1:]:
        text += f"\n      NEW {statement}"
    return text + " ;\n"


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
VIA = re.compile(rf"(\S+)\s+{POINT}\s+(\S+)$")
WIRE = re.compile(rf"(\S+)\s+{POINT}\s+{POINT}$")
PATCH = re.compile(rf"(\S+)\s+{POINT}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")


def shape_key(statement, widths):
    """The cut list's key of one routing statement: a via and its place, or
    a wire's layer and box. Wires reach half their width past their ends
    unless the statement gives another extension."""
    match = VIA.match(statement)
    if match and not match.group(5).startswith("RECT"):
        return ("via", match.group(5), int(match.group(2)), int(match.group(3)))
    match = PATCH.match(statement)
    if match:
        x, y = int(match.group(2)), int(match.group(3))
        left, bottom, right, top = (int(match.group(i)) for i in range(5, 9))
        return ("wire", match.group(1), x + left, y + bottom, x + right, y + top)
    match = WIRE.match(statement)
    if match:
        layer = match.group(1)
        half = widths[layer] // 2
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        start = half if match.group(4) is None else int(match.group(4))
        end = half if match.group(7) is None else int(match.group(7))
        if y1 == y2:
            left, right = sorted((x1, x2))
            first, last = (start, end) if x1 <= x2 else (end, start)
            return ("wire", layer, left - first, y1 - half, right + last, y1 + half)
        bottom, top = sorted((y1, y2))
        first, last = (start, end) if y1 <= y2 else (end, start)
        return ("wire", layer, x1 - half, bottom - first, x1 + half, top + last)
    return None


def via_layers(name):
    """The metal layers of a via named VIAxy, as the kit names them."""
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else set()


def joined(statements):
    """The statements of one net with every wire split where a wire end or
    a via of the net meets it along its length, and repeats dropped. Two
    routes merged by the splice then meet at the ends of their wires, as
    the router's own wires do, and extraction sees them joined."""
    wires = []
    others = []
    points = set()
    for statement in statements:
        match = WIRE.match(statement)
        if match and match.group(4) is None and match.group(7) is None:
            layer = match.group(1)
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            wires.append((layer, x1, y1, x2, y2))
            points.update({(layer, x1, y1), (layer, x2, y2)})
            continue
        match = VIA.match(statement)
        if match and not match.group(5).startswith("RECT"):
            for layer in via_layers(match.group(5)):
                points.add((layer, int(match.group(2)), int(match.group(3))))
        others.append(statement)
    pieces = set()
    for layer, x1, y1, x2, y2 in wires:
        if y1 == y2:
            cuts = sorted({x1, x2} | {x for l, x, y in points if l == layer and y == y1 and min(x1, x2) < x < max(x1, x2)})
            pieces.update((layer, a, y1, b, y1) for a, b in zip(cuts, cuts[1:]))
        else:
            cuts = sorted({y1, y2} | {y for l, x, y in points if l == layer and x == x1 and min(y1, y2) < y < max(y1, y2)})
            pieces.update((layer, x1, a, x1, b) for a, b in zip(cuts, cuts[1:]))
    result = [f"{layer} ( {x1} {y1} ) ( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2} )"
              for layer, x1, y1, x2, y2 in sorted(pieces)]
    seen = set()
    for statement in others:
        key = " ".join(statement.split())
        if key not in seen:
            seen.add(key)
            result.append(statement)
    return result


FROZEN = re.compile(r"^(M5|M6)\b|\b(VIA45|VIA56)$")


def frozen_statements(text):
    """A net's routing statements on the frozen layers, as a set."""
    return {" ".join(statement.split()) for statement in split_net(text)[1] if FROZEN.search(statement)}


def restore(options):
    """The spliced DEF with the wires of every net that the router mended,
    but for nets whose frozen wires then differ from the base's, which keep
    the spliced wires."""
    files = {}
    for path in (options.base, options.spliced, options.mended):
        with open(path) as handle:
            files[path] = handle.readlines()
    base_start, base_end = section(files[options.base], "NETS")
    base = dict(entries(files[options.base][base_start + 1:base_end]))
    mended_start, mended_end = section(files[options.mended], "NETS")
    mended = dict(entries(files[options.mended][mended_start + 1:mended_end]))
    lines = files[options.spliced]
    start, end = section(lines, "NETS")
    restored = []
    output = []
    for name, text in entries(lines[start + 1:end]):
        if frozen_statements(text) != frozen_statements(base.get(name, "")):
            raise SystemExit(f"eco splice: {name} has other frozen wires than the base in the spliced DEF")
        if name in mended and split_net(mended[name])[1]:
            if frozen_statements(mended[name]) == frozen_statements(text):
                text = mended[name]
            else:
                restored.append(name)
        output.append(text)

    via_start, via_end = section(lines, "VIAS")
    known = {name for name, _ in entries(lines[via_start + 1:via_end])}
    mended_via_start, mended_via_end = section(files[options.mended], "VIAS")
    added = [text for name, text in entries(files[options.mended][mended_via_start + 1:mended_via_end]) if name not in known]
    result = lines[:via_start] + [f"VIAS {len(known) + len(added)} ;\n"] + lines[via_start + 1:via_end] + added
    result += lines[via_end:start + 1] + output + lines[end:]
    with open(options.output, "w") as handle:
        handle.writelines(result)
    print(f"eco splice: {len(restored)} nets keep their spliced wires for their frozen wires: {' '.join(restored)}")


def main():
    if sys.argv[1:2] == ["restore"]:
        parser = argparse.ArgumentParser()
        parser.add_argument("mode")
        parser.add_argument("base", help="routed base DEF")
        parser.add_argument("spliced", help="DEF of the splice")
        parser.add_argument("mended", help="DEF after the router mended it")
        parser.add_argument("output")
        return restore(parser.parse_args())

    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF of the place stage, with the base wires")
    parser.add_argument("route", help="folder of the route stage")
    parser.add_argument("nets", help="nets.txt of the place stage")
    parser.add_argument("output")
    options = parser.parse_args()

    kinds = {}
    with open(options.nets) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "net":
                kinds[fields[1]] = fields[2]

    widths = {}
    cuts = set()
    with open(f"{options.route}/cuts.txt") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "width":
                widths[fields[1]] = int(fields[2])
            elif fields[0] == "via":
                cuts.add((fields[1], "via", fields[2], int(fields[3]), int(fields[4])))
            else:
                cuts.add((fields[1], "wire", fields[2], *map(int, fields[3:7])))

    # Each routed net of the route stage and the net that takes its wires:
    # itself, or the net that an extension joins
    targets = {}
    with open(f"{options.route}/routed_nets.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                targets[fields[0]] = fields[1]
    rewired = {target for routed, target in targets.items() if routed == target}

    with open(options.placed) as handle:
        placed = handle.readlines()
    with open(f"{options.route}/routed.def") as handle:
        routed = handle.readlines()
    with open(f"{options.route}/extended.def") as handle:
        extended = handle.readlines()

    # Vias that the router made and the placed DEF lacks
    via_start, via_end = section(placed, "VIAS")
    known = {name for name, _ in entries(placed[via_start + 1:via_end])}
    routed_start, routed_end = section(routed, "VIAS")
    added_vias = [text for name, text in entries(routed[routed_start + 1:routed_end]) if name not in known]

    # The extensions' wires come from the first pass, the rest from the
    # second, which routed the new nets once more around the joined nets.
    new_wires = {}
    for source, extensions in ((extended, True), (routed, False)):
        net_start, net_end = section(source, "NETS")
        for name, text in entries(source[net_start + 1:net_end]):
            if name in targets and (targets[name] != name) == extensions:
                new_wires.setdefault(targets[name], []).extend(split_net(text)[1])

    net_start, net_end = section(placed, "NETS")
    spliced = []
    counts = {"held": 0, "rewired": 0, "extended": 0, "cut": 0}
    for name, text in entries(placed[net_start + 1:net_end]):
        if name not in rewired and name not in new_wires and kinds.get(name) != "extend":
            counts["held"] += 1
            spliced.append(text)
            continue
        header, statements = split_net(text)
        if name in rewired:
            counts["rewired"] += 1
            statements = []
        else:
            counts["extended"] += 1
            kept = []
            for statement in statements:
                key = shape_key(statement, widths)
                if key and (name, *key) in cuts:
                    counts["cut"] += 1
                    continue
                kept.append(statement)
            statements = joined(kept + new_wires.get(name, []))
            spliced.append(join_net(header, statements))
            continue
        spliced.append(join_net(header, statements + new_wires.get(name, [])))
    if counts["cut"] != len(cuts):
        raise SystemExit(f"eco splice: {len(cuts)} shapes to cut, {counts['cut']} found in the placed DEF")
    missing = [name for name in rewired if name not in new_wires]
    if missing:
        print(f"eco splice: {len(missing)} rewired nets have no wires, such as {missing[:5]}")

    output = placed[:via_start]
    output.append(f"VIAS {len(known) + len(added_vias)} ;\n")
    output.extend(placed[via_start + 1:via_end])
    output.extend(added_vias)
    output.extend(placed[via_end:net_start + 1])
    output.extend(spliced)
    output.extend(placed[net_end:])
    with open(options.output, "w") as handle:
        handle.writelines(output)
    print(f"eco splice: {counts['held']} nets held, {counts['rewired']} wired anew, {counts['extended']} extended, "
          f"{counts['cut']} shapes cut, {len(added_vias)} vias added")


if __name__ == "__main__":
    sys.exit(main())
