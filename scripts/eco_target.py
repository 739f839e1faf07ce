#!/usr/bin/env python3
# ============================================================================
# eco_target.py
# Patched netlist with the base's scan structure
# ============================================================================

import argparse
import gzip
import re
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
SEQUENTIAL_GROUPS = ("ff (", "ff(", "latch (", "latch(", "statetable", "clock_gating_integrated_cell")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cells by name: pin directions, output functions and a sequential flag."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    pins = {}
    functions = {}
    for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        kind, pin = match.groups()
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        pins[pin] = direction.group(1) if direction else "input"
        if kind == "pin":
            function = re.match(r"(?:(?!\n\s*pin\s*\().)*?\bfunction\s*:\s*\"([^\"]*)\"", chunk, re.S)
            if function and pins[pin] == "output":
                functions[pin] = function.group(1)
    sequential = any(group in body for group in SEQUENTIAL_GROUPS)
    black_box = not sequential and not functions
    return {"pins": pins, "functions": functions, "sequential": sequential or black_box}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+)|(\S)")


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        yield escaped or word or number or symbol


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.insts = {}
        items = list(tokens(text))
        position = 0
        widths = {}
        while position < len(items):
            word = items[position]
            if word in ("input", "output", "wire"):
                position += 1
                low = high = None
                if items[position] == "[":
                    high = int(items[position + 1])
                    low = int(items[position + 3])
                    position += 5
                names = []
                while items[position] != ";":
                    if items[position] != ",":
                        names.append(items[position])
                    position += 1
                for name in names:
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                    widths[name] = bits
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                position += 1
            elif word in cells and position + 2 < len(items) and items[position + 2] == "(":
                master = word
                name = items[position + 1]
                position += 3
                pins = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = items[position + 1]
                        position += 3
                        nets = []
                        depth = 0
                        while True:
                            item = items[position]
                            if item == "(":
                                depth += 1
                            elif item == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            elif item not in ("{", "}", ","):
                                nets.append(item)
                            position += 1
                        position += 1
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for offset, net in enumerate(nets):
                                pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    else:
                        position += 1
                position += 1
                self.insts[name] = (master, pins)
            else:
                position += 1
        self.cells = cells
        self.index()

    def sequential(self, name):
        return self.cells[self.insts[name][0]]["sequential"]

    def direction(self, master, pin):
        directions = self.cells[master]["pins"]
        return directions.get(pin, directions.get(pin.split("[")[0], "input"))

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs_of(self, name):
        master, pins = self.insts[name]
        return [net for pin, net in pins.items() if self.direction(master, pin) != "output"]


def register_key(name):
    """A register's name without the synthesis suffix of its kind."""
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Scan structure of the base
# ----------------------------------------------------------------------------
def trace_back(netlist, net):
    """The flop output or input port behind a net, through buffers and
    inverters, and the number of inversions on the way."""
    inversions = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net), inversions
        name, pin = driver
        master = netlist.insts[name][0]
        if netlist.sequential(name):
            return (name, pin), inversions
        inputs = netlist.inputs_of(name)
        if len(inputs) != 1:
            raise SystemExit(f"scan path through {name} ({master}) is not a buffer or inverter")
        if master.startswith("INV"):
            inversions += 1
        net = inputs[0]
    raise SystemExit(f"scan path at {net} is too long")


INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the base's final layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the names of the registers that the patch may add")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-outputs", default=r"scan_out\[\d+\]")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    base = Netlist(options.base, cells)
    patched = Netlist(options.patched, cells)

    base_flops = {register_key(name): name for name in base.insts if base.sequential(name)
                  and "SI" in base.insts[name][1]}
    patched_flops = {register_key(name): name for name in patched.insts if patched.sequential(name)
                     and re.match(r"(DFF|SDF)", patched.insts[name][0])}
    base_registers = {register_key(name) for name in base.insts if base.sequential(name)}
    patched_registers = {register_key(name) for name in patched.insts if patched.sequential(name)}
    added = sorted(patched_registers - base_registers)
    lost = sorted(base_registers - patched_registers)
    foreign = [key for key in added if not any(re.fullmatch(pattern, key) for pattern in options.registers)]
    if foreign or lost:
        raise SystemExit(f"registers outside the patch's patterns: added {foreign[:10]}, removed {lost[:10]}")

    # The patched netlist's net for a base flop's output
    def patched_output(source):
        name, pin = source
        if name == "port":
            return pin, 0
        key = register_key(name)
        twin = patched_flops.get(key) or next((n for n in patched.insts if register_key(n) == key), None)
        if twin is None:
            raise SystemExit(f"scan source {name} has no twin in the patched netlist")
        pins = patched.insts[twin][1]
        if pin in pins:
            return pins[pin], 0
        other = "QN" if pin == "Q" else "Q"
        return pins[other], 1

    extra = []
    count = [0]

    def inverted(net):
        count[0] += 1
        output = f"eco_scan_inverted_{count[0]}"
        extra.append(f"  wire {output};\n  {options.inverter} eco_scan_inverter_{count[0]} (.A({escape(net)}), .Y({output}));\n")
        return output

    def scan_net(net):
        source, inversions = trace_back(base, net)
        target, flipped = patched_output(source)
        return inverted(target) if (inversions + flipped) % 2 else target

    scan_inputs = {}
    for key, name in base_flops.items():
        scan_inputs[key] = (base.insts[name][0], name, scan_net(base.insts[name][1]["SI"]))
    outputs = {}
    for port in base.outputs:
        if re.fullmatch(options.scan_outputs, port):
            outputs[port] = scan_net(port)

    # ------------------------------------------------------------------------
    # Target netlist
    # ------------------------------------------------------------------------
    # Flops of the base take its cell, name and scan input; new flops take
    # the scan twin of their cell, with the scan input on their own D until
    # the layout stitches them. Each scan output reads its chain's end.
    with open(options.patched) as handle:
        text = handle.read()
    swapped = 0
    new = 0

    def rewrite(match):
        nonlocal swapped, new
        indent, master, name, body = match.groups()
        plain = unescape(name.strip() + " ")
        key = register_key(plain)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), re.S))
        if plain in patched.insts and patched.sequential(plain) and re.match(r"DFF", master) and "CLK" in pins:
            if key in scan_inputs:
                base_master, base_name, scan_input = scan_inputs[key]
                swapped += 1
                pins["SE"] = options.scan_enable
                pins["SI"] = escape(scan_input)
                return format_instance(indent, base_master, escape(base_name), pins)
            if key in base_registers:
                return match.group(0)
            drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
            if not drive:
                raise SystemExit(f"new register {plain} is a {master}, which has no scan twin here")
            new += 1
            pins["SE"] = options.scan_enable
            pins["SI"] = pins["D"]
            return format_instance(indent, f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}", name.strip(), pins)
        if plain not in patched.insts or patched.sequential(plain):
            return match.group(0)
        # Gates take a prefix, since synthesis numbers the gates of both
        # netlists alike and the layout pairs cells by name.
        output = pins.get("Y")
        if output and unescape(output) in outputs:
            pins["A"] = escape(outputs[unescape(output)])
        return format_instance(indent, master, escape(options.prefix + plain), pins)

    text = INSTANCE.sub(rewrite, text)
    text = text.replace("\nendmodule", "\n" + "".join(extra) + "endmodule", 1)
    with open(options.output, "w") as handle:
        handle.write("// Generated by scripts/eco_target.py from the patched and base netlists\n")
        handle.write(text)
    if swapped != len(scan_inputs):
        raise SystemExit(f"{swapped} of {len(scan_inputs)} scan flops of the base found in the patched netlist")
    print(f"eco target: {swapped} scan flops of the base, {new} new, {len(outputs)} scan outputs, "
          f"{len(extra)} inverters on scan paths")


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else "\\" + net + " "


def format_instance(indent, master, name, pins):
    connections = ",\n".join(f"{indent}  .{pin}({net})" for pin, net in pins.items())
    return f"{indent}{master} {name} (\n{connections}\n{indent});"


if __name__ == "__main__":
    main()
