#!/usr/bin/env python3
# ============================================================================
# eco_rectify.py
# Smallest netlist edit from the base to the patched logic
# ============================================================================

import argparse
import gzip
import itertools
import random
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


WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def compile_function(text):
    """A Liberty function as a Python expression on masked integers."""
    items = [match.group(1) for match in FUNCTION_TOKEN.finditer(text)]
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(~{primary()} & M)"
        if item == "(":
            inner = either()
            take()
            value = inner
        elif item == "0":
            value = "0"
        elif item == "1":
            value = "M"
        else:
            value = f"v['{item}']"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "(" + " | ".join(terms) + ")"

    return eval(f"lambda v, M: {either()}")


def cell_functions(cells):
    compiled = {}
    for name, cell in cells.items():
        compiled[name] = {pin: compile_function(text) for pin, text in cell["functions"].items()}
    return compiled


# ----------------------------------------------------------------------------
# Simulation on random words
# ----------------------------------------------------------------------------
class Simulation:
    """Values of every net for drawn register states, ports and macro outputs.
    Registers pair across netlists by name, so both netlists see one draw."""

    def __init__(self, netlist, functions, draw, held):
        self.netlist = netlist
        self.functions = functions
        self.draw = draw
        self.held = held
        self.values = {}

    def source(self, key):
        if key in self.held:
            return self.held[key]
        return self.draw(key)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                self.values[top] = self.source(("port", top))
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.insts[name]
            if self.netlist.sequential(name):
                self.values[top] = self.sequential_output(name, master, pin)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.netlist.direction(master, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = self.functions[master][pin](values, MASK)
            stack.pop()
        return self.values[net]

    def sequential_output(self, name, master, pin):
        if re.match(r"(DFF|SDF)", master):
            state = self.source(("register", register_key(name)))
            return state if pin == "Q" else state ^ MASK
        return self.source(("cell", name, pin))


# Each slice of the word draws its ones at another rate, so that wide AND
# and OR terms (a count at 14, an oldest blocked entry) are seen both ways.
SLICE = 512
RATES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (1, "and")]


def drawer(seed):
    cache = {}

    def draw(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for index, (count, kind) in enumerate(RATES):
                part = generator.getrandbits(SLICE)
                for _ in range(count - 1):
                    other = generator.getrandbits(SLICE)
                    part = part & other if kind == "and" else part | other
                value |= part << (index * SLICE)
            cache[key] = value
        return cache[key]
    return draw


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
def endpoints(netlist, skip_outputs):
    """Data pins of registers, clock gates and macros, and output ports, by a
    key that both netlists share."""
    ends = {}
    for name, (master, pins) in netlist.insts.items():
        if not netlist.sequential(name):
            continue
        if re.match(r"(DFF|SDF)", master):
            ends[("register", register_key(name))] = (name, "D")
        else:
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "output" and pin not in ("CLK", "clk", "SE"):
                    ends[("pin", name, pin)] = (name, pin)
    for port in netlist.outputs:
        if not re.fullmatch(skip_outputs, port):
            ends[("port", port)] = ("port", port)
    return ends


def end_net(netlist, end):
    name, pin = end
    if name == "port":
        return pin
    return netlist.insts[name][1].get(pin)


def behind_buffers(netlist, net, new_cells):
    """The net in front of the base buffers that lead to net alone, as far
    as a base gate that drives only the first of them."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] in new_cells or netlist.sequential(driver[0]):
            return None
        master, pins = netlist.insts[driver[0]]
        inputs = netlist.inputs_of(driver[0])
        functions = netlist.cells[master]["functions"]
        if len(inputs) != 1 or list(functions.values()) != [input_pin(pins, inputs[0])]:
            return net
        source = netlist.drivers.get(inputs[0])
        if len(netlist.loads.get(inputs[0], [])) != 1 or source is None or source[0] in new_cells \
                or netlist.sequential(source[0]):
            return net
        net = inputs[0]


def input_pin(pins, net):
    return next(pin for pin, other in pins.items() if other == net)


def fanout(netlist, nets):
    """Nets that the given nets reach through gates, the given ones included."""
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in netlist.loads.get(net, []):
            if netlist.sequential(name):
                continue
            master, pins = netlist.insts[name]
            stack.extend(n for p, n in pins.items() if n is not None and netlist.direction(master, p) == "output")
    return reached


def reevaluate(netlist, functions, simulation, cone):
    """Values of a simulation with the nets of a cone computed afresh."""
    fresh = {}

    def value(net):
        if net not in cone:
            return simulation.value(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in fresh:
                stack.pop()
                continue
            name, pin = netlist.drivers[top]
            master, pins = netlist.insts[name]
            inputs = {p: n for p, n in pins.items() if netlist.direction(master, p) != "output"}
            missing = [n for n in inputs.values() if n in cone and n not in fresh]
            if missing:
                stack.extend(missing)
                continue
            fresh[top] = functions[master][pin](
                {p: fresh[n] if n in cone else simulation.value(n) for p, n in inputs.items()}, MASK)
            stack.pop()
        return fresh[net]
    return value


# ----------------------------------------------------------------------------
# Edit of the base netlist
# ----------------------------------------------------------------------------
class Edit:
    def __init__(self, base, prefix):
        self.base = base
        self.prefix = prefix
        self.cells = []
        self.moves = []
        self.count = 0

    def net(self):
        self.count += 1
        return f"{self.prefix}n{self.count}"

    def add(self, name, master, pins):
        self.base.insts[name] = (master, dict(pins))
        self.cells.append(name)

    def move(self, inst, pin, net):
        if inst == "port":
            raise SystemExit(f"output port {pin} would need another driver")
        master, pins = self.base.insts[inst]
        pins[pin] = net
        self.moves.append((inst, pin, net))

    def reindex(self):
        self.base.index()


# ----------------------------------------------------------------------------
# Cones as a module of their own
# ----------------------------------------------------------------------------
def write_cone(path, netlist, names, outputs, new_cells):
    driven = set()
    for name in names:
        master, pins = netlist.insts[name]
        driven.update(n for p, n in pins.items() if netlist.direction(master, p) == "output")
    inputs = sorted({n for name in names for p, n in netlist.insts[name][1].items()
                     if netlist.direction(netlist.insts[name][0], p) != "output" and n not in driven})
    outputs = sorted({n for n in outputs if n in driven})
    ports = {net: f"in_{i}" for i, net in enumerate(inputs)}
    ports.update({net: f"out_{i}" for i, net in enumerate(outputs)})
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/eco_rectify.py: cones of the ECO's changed endpoints\n")
        for net, port in ports.items():
            handle.write(f"// port {port} {net}\n")
        # An input made by the edit itself is timed by the base nets behind
        # it and the number of new gates between
        for net in inputs:
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] not in new_cells:
                continue
            if netlist.sequential(driver[0]):
                handle.write(f"// source {ports[net]} register\n")
                continue
            front, levels, found = {net}, 0, set()
            while front:
                deeper = set()
                for item in front:
                    source = netlist.drivers.get(item)
                    if source is None or source[0] not in new_cells or netlist.sequential(source[0]):
                        found.add(item)
                    else:
                        deeper.update(n for n in netlist.inputs_of(source[0]) if n is not None)
                if deeper:
                    levels += 1
                front = deeper
            handle.write(f"// source {ports[net]} {levels} {' '.join(sorted(found))}\n")
        handle.write(f"module eco_cone ({', '.join(ports.values())});\n")
        for net in inputs:
            handle.write(f"  input {ports[net]};\n")
        for net in outputs:
            handle.write(f"  output {ports[net]};\n")
        for name in names:
            for p, n in netlist.insts[name][1].items():
                if n in driven and n not in ports:
                    ports[n] = n
                    handle.write(f"  wire {n};\n")
        for name in names:
            master, pins = netlist.insts[name]
            connections = ", ".join(f".{p}({ports.get(n, n)})" for p, n in pins.items() if n is not None)
            handle.write(f"  {master} {name} ({connections});\n")
        handle.write("endmodule\n")


def read_cone(path, cells, edit, prefix):
    """Cells of a synthesized cone joined to the edit; returns the nets that
    replace the cone's outputs."""
    ports = {}
    source = path.replace(".synth.v", ".v")
    with open(source) as handle:
        for line in handle:
            match = re.match(r"// port (\S+) (\S+)", line)
            if match:
                ports[match.group(1)] = match.group(2)
    cone = Netlist(path, cells)
    with open(path) as handle:
        assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", handle.read()))
    nets = {}

    def outside(net):
        while net in assigns:
            net = assigns[net]
        if net in ports:
            return ports[net]
        if net not in nets:
            nets[net] = edit.net()
        return nets[net]

    for name, (master, pins) in cone.insts.items():
        edit.add(prefix + name.strip("\\").strip("_"), master, {p: outside(n) for p, n in pins.items()})
    replaced = {}
    for port, net in ports.items():
        if port.startswith("out_"):
            driver = next((n for n, value in nets.items() if n == port), None)
            replaced[net] = outside(port) if driver is None else nets[port]
    return replaced


def frozen_nets(path, layers):
    """Nets of a DEF with wires or vias on the given layers."""
    frozen = set()
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, layers)) + r")\b")
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
            if name and name not in frozen and pattern.search(line):
                frozen.add(name)
    return frozen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the routed base")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL, with the points' nets kept")
    parser.add_argument("edits", help="edit list for the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--force", required=True, help="register whose cofactors split each point, per lane")
    parser.add_argument("--points", nargs="+", required=True,
                        help="patterns of the kept nets to rectify, those nearer the inputs first")
    parser.add_argument("--constants", nargs="*", default=["scan_en=0"])
    parser.add_argument("--scan-outputs", default=r"scan_out\[\d+\]")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--masters", nargs=6, metavar=("AND2", "OR2", "AO21", "OA21", "AO22", "INV"),
                        default=["AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "AO21x1_ASAP7_75t_R",
                                 "OA21x2_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"])
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--cone-out", help="write the copied cones as a module for synthesis")
    parser.add_argument("--cone-in", help="synthesized cones to use in place of the copies")
    parser.add_argument("--base-def", help="routed base DEF, whose nets with wires on frozen layers the edit avoids")
    parser.add_argument("--frozen-layers", nargs="+", default=["M5", "M6", "VIA45", "VIA56"])
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    frozen = frozen_nets(options.base_def, options.frozen_layers) if options.base_def else set()

    # A base net with wires on the frozen layers is taken only where no
    # other net gives the value, since the layout can only extend such a
    # net where it stands.
    def preferred(nets):
        return sorted(nets, key=lambda n: n in frozen)
    functions = cell_functions(cells)
    base = Netlist(options.base, cells)
    patched = Netlist(options.patched, cells)
    held = {("port", item.split("=")[0]): (MASK if item.split("=")[1] == "1" else 0) for item in options.constants}
    draw = drawer(options.seed)
    and2, or2, ao21, oa21, ao22, inverter = options.masters

    # ------------------------------------------------------------------------
    # New registers
    # ------------------------------------------------------------------------
    base_keys = {register_key(n) for n in base.insts if base.sequential(n)}
    new_registers = [n for n in patched.insts if patched.sequential(n) and register_key(n) not in base_keys]
    forces = sorted(register_key(n) for n in new_registers if re.fullmatch(options.force, register_key(n)))
    if not forces:
        raise SystemExit(f"no new register matches {options.force}")

    def lane(name):
        return name.split(".")[0]

    edit = Edit(base, options.prefix)
    register_nets = {}
    for name in new_registers:
        master, pins = patched.insts[name]
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if not drive:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin here")
        output = options.prefix + pins["QN"]
        register_nets[register_key(name)] = output
        edit.add(name, f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}",
                 {"CLK": None, "D": None, "SE": "scan_en", "SI": None, "QN": output})
    edit.reindex()

    # ------------------------------------------------------------------------
    # Signatures
    # ------------------------------------------------------------------------
    def patched_run(force_value):
        hold = dict(held)
        if force_value is not None:
            for key in forces:
                hold[("register", key)] = MASK if force_value else 0
        return Simulation(patched, functions, draw, hold)

    patched_full = patched_run(None)
    patched_low = patched_run(0)
    patched_high = patched_run(1)

    def base_index():
        simulation = Simulation(base, functions, draw, held)
        index = {}
        for net in list(base.drivers) + [p for p in base.inputs]:
            value = simulation.value(net)
            index.setdefault(value, []).append(net)
        return simulation, index

    simulation, index = base_index()

    def root_nets(nets, chosen):
        """Nets of a set whose driver is not a buffer or inverter of another."""
        roots = []
        for net in nets:
            driver = base.drivers.get(net)
            if driver and not base.sequential(driver[0]):
                inputs = base.inputs_of(driver[0])
                if len(inputs) == 1 and inputs[0] in chosen:
                    continue
            roots.append(net)
        return roots

    # ------------------------------------------------------------------------
    # Rectification points
    # ------------------------------------------------------------------------
    # Each point's base net takes a gate at its driver: with the force low it
    # passes the old value, with it high the point's other cofactor.
    force_inverted = {}

    def force_net(key, true):
        output = register_nets[key]
        if not true:
            return output
        if key not in force_inverted:
            net = edit.net()
            edit.add(f"{options.prefix}force_{len(force_inverted)}", inverter, {"A": output, "Y": net})
            force_inverted[key] = net
        return force_inverted[key]

    def existing(value):
        """A base net of this value, through a new inverter if only its
        complement exists."""
        if value in index:
            return preferred(index[value])[0]
        if value ^ MASK not in index:
            raise SystemExit("a forced value has no base net")
        output = edit.net()
        edit.add(f"{options.prefix}inv_{edit.count}", inverter, {"A": preferred(index[value ^ MASK])[0], "Y": output})
        index[value] = [output]
        return output

    # An input that takes the force as an AND or OR term, one gate for every
    # gate that needs the same term
    forced_terms = {}

    def forced_term(net, kind, force):
        if (net, kind) not in forced_terms:
            output = edit.net()
            if kind == "and":
                edit.add(f"{options.prefix}hold_{edit.count}", and2, {"A": net, "B": force_net(force, False), "Y": output})
            else:
                edit.add(f"{options.prefix}hold_{edit.count}", or2, {"A": net, "B": force_net(force, True), "Y": output})
            forced_terms[(net, kind)] = output
        return forced_terms[(net, kind)]

    # Gates between each net and the registers and ports, the stand-in for
    # its arrival time
    depths = {}

    def depth(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in depths:
                stack.pop()
                continue
            driver = base.drivers.get(top)
            if driver is None or base.sequential(driver[0]):
                depths[top] = 0
                stack.pop()
                continue
            inputs = [n for n in base.inputs_of(driver[0]) if n is not None]
            missing = [n for n in inputs if n not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[top] = 1 + max((depths[n] for n in inputs), default=0)
            stack.pop()
        return depths[net]

    for net in list(base.drivers):
        depth(net)

    # Gates that push the same force onto the same input serve every gate
    # that needs them
    pushed_terms = {}

    def push(net, target, value, force):
        """Moves the force in front of the gate that drives net and returns
        whether it did: an AND or OR gate as push_plain does, any other
        gate on one input that the force holds at 0 or 1."""
        if push_plain(net, target, value, force):
            return True
        driver, _ = base.drivers[net]
        if base.sequential(driver):
            return False
        master, pins = base.insts[driver]
        outputs = [p for p in pins if base.direction(master, p) == "output"]
        inputs = {p: n for p, n in pins.items() if base.direction(master, p) != "output"}
        if len(outputs) != 1 or not inputs or any(n not in base.drivers and n not in base.inputs for n in inputs.values()):
            return False
        values = {p: current.value(n) for p, n in inputs.items()}
        for pin in sorted(inputs, key=lambda p: (inputs[p] in frozen, depth(inputs[p]))):
            for constant, kind in ((0, "and"), (MASK, "or")):
                if functions[master][outputs[0]]({**values, pin: constant}, MASK) == target:
                    edit.move(driver, pin, forced_term(inputs[pin], kind, force))
                    return True
        return False

    def push_plain(net, target, value, force):
        """Moves the force in front of the AND or OR gate that drives net,
        onto its earliest input where the forced value allows, and returns
        whether it did."""
        driver, _ = base.drivers[net]
        if base.sequential(driver):
            return False
        master, pins = base.insts[driver]
        outputs = [n for p, n in pins.items() if base.direction(master, p) == "output"]
        inputs = {p: n for p, n in pins.items() if base.direction(master, p) != "output"}
        if len(outputs) != 1 or not inputs or any(n not in base.drivers and n not in base.inputs for n in inputs.values()):
            return False
        values = {p: current.value(n) for p, n in inputs.items()}
        conjunction = MASK
        disjunction = 0
        for item in values.values():
            conjunction &= item
            disjunction |= item
        # An inverting gate takes the force as its plain twin does, on the
        # complement of the forced value.
        if conjunction == value or disjunction == value:
            kind = "and" if conjunction == value else "or"
        elif conjunction ^ MASK == value or disjunction ^ MASK == value:
            kind = "and" if conjunction ^ MASK == value else "or"
            target ^= MASK
        else:
            return False
        order = sorted(inputs, key=lambda p: (inputs[p] in frozen, depth(inputs[p])))
        plan = {}
        if target == 0 and kind == "and":
            plan[order[0]] = forced_term(inputs[order[0]], "and", force)
        elif target == MASK and kind == "or":
            plan[order[0]] = forced_term(inputs[order[0]], "or", force)
        elif target not in (0, MASK) and len(inputs) == 2 and (target in index or target ^ MASK in index):
            if kind == "and":
                within = [p for p in order if values[p] & ~target & MASK == 0]
            else:
                within = [p for p in order if target & ~values[p] & MASK == 0]
            if not within:
                return False
            chosen = within[0]
            key = (kind, force, target, inputs[chosen])
            if key not in pushed_terms:
                term = edit.net()
                name = f"{options.prefix}push_{edit.count}"
                if kind == "and":
                    edit.add(name, ao21, {"A1": force_net(force, True), "A2": existing(target), "B": inputs[chosen], "Y": term})
                else:
                    edit.add(name, oa21, {"A1": force_net(force, False), "A2": existing(target), "B": inputs[chosen], "Y": term})
                pushed_terms[key] = term
            plan[chosen] = pushed_terms[key]
            for p in inputs:
                if p != chosen:
                    plan[p] = forced_term(inputs[p], "or" if kind == "and" else "and", force)
        elif target not in (0, MASK):
            # The forced value is the AND (or OR) of some of the gate's own
            # inputs, and no base net carries it. The others take the force
            # as an OR (or AND) term, the fewest that serve.
            subset = None
            for size in range(len(order) - 1, 0, -1):
                for candidate in itertools.combinations(order, size):
                    combined = MASK if kind == "and" else 0
                    for p in candidate:
                        combined = combined & values[p] if kind == "and" else combined | values[p]
                    if combined == target:
                        subset = candidate
                        break
                if subset:
                    break
            if subset is None:
                return False
            for p in inputs:
                if p not in subset:
                    plan[p] = forced_term(inputs[p], "or" if kind == "and" else "and", force)
        else:
            return False
        for p, term in plan.items():
            edit.move(driver, p, term)
        return True

    points = [n for pattern in options.points for n in sorted(patched.drivers) if re.fullmatch(pattern, n)]
    rectified = []
    gates = []
    # Each point is checked on the edited netlist first, so that a term that
    # the gate of an earlier one already mends gets no second gate in series.
    for point in points:
        low = patched_low.value(point)
        high = patched_high.value(point)
        force = next(key for key in forces if lane(key) == lane(point))
        if low == high:
            continue
        edit.reindex()
        current = Simulation(base, functions, draw, held)
        full = patched_full.value(point)
        if any(current.value(net) in (full, full ^ MASK) for net in index.get(low, []) + index.get(low ^ MASK, [])
               if net in base.drivers):
            continue
        chosen = set(index.get(low, [])) | set(index.get(low ^ MASK, []))
        true_nets = root_nets(index.get(low, []), chosen)
        inverse_nets = root_nets(index.get(low ^ MASK, []), chosen)
        if not true_nets and not inverse_nets:
            print(f"eco rectify: {point} has no base net, left to the cones")
            continue
        for net, inverse in [(n, False) for n in true_nets] + [(n, True) for n in inverse_nets]:
            target = high ^ MASK if inverse else high
            value = current.value(net)
            if push(net, target, value, force):
                rectified.append((point, net, ("inverse" if inverse else "true") + ", in front of its gate"))
                continue
            old = edit.net()
            driver, pin = base.drivers[net]
            edit.move(driver, pin, old)
            name = f"{options.prefix}{point.replace('.', '_').replace('[', '_').replace(']', '')}" + ("_n" if inverse else "")
            name += f"_{len(rectified)}"
            # The base value is the late one, so it takes the gate's single
            # input wherever the forced value covers it or lies within it.
            if target == 0:
                edit.add(name, and2, {"A": old, "B": force_net(force, False), "Y": net})
            elif target == MASK:
                edit.add(name, or2, {"A": old, "B": force_net(force, True), "Y": net})
            elif value & ~target & MASK == 0:
                edit.add(name, ao21, {"A1": force_net(force, True), "A2": existing(target), "B": old, "Y": net})
            elif target & ~value & MASK == 0:
                edit.add(name, oa21, {"A1": force_net(force, False), "A2": existing(target), "B": old, "Y": net})
            else:
                edit.add(name, ao22, {"A1": force_net(force, True), "A2": existing(target),
                                      "B1": force_net(force, False), "B2": old, "Y": net})
            gates.append((name, old, net))
            rectified.append((point, net, "inverse" if inverse else "true"))
    edit.reindex()

    # ------------------------------------------------------------------------
    # Loads that may keep the base value
    # ------------------------------------------------------------------------
    # A load of a point's gate whose every endpoint is the same with the
    # base value goes back to the gate's input, because a later point's
    # gate overrides what it passes on. queue_taken, built from
    # index_blocked, then sees one gate on the grant loop instead of two.
    patched_ends = endpoints(patched, options.scan_outputs)
    base_ends = endpoints(base, options.scan_outputs)
    second = drawer(options.seed + ":check")
    patched_check = Simulation(patched, functions, second, held)
    end_nets = defaultdict(list)
    for key, end in patched_ends.items():
        end_nets[end_net(base, base_ends[key])].append(end_net(patched, end))
    runs = [(Simulation(base, functions, draw, held), patched_full),
            (Simulation(base, functions, second, held), patched_check)]
    returned = 0
    for name, old, net in gates:
        for load, pin in list(base.loads[net]):
            if load in edit.cells or base.sequential(load):
                continue
            edit.move(load, pin, old)
            edit.reindex()
            cone = fanout(base, [n for p, n in base.insts[load][1].items()
                                 if base.direction(base.insts[load][0], p) == "output"])
            trials = [reevaluate(base, functions, run, cone) for run, _ in runs]
            if all(value(have) == patched_run.value(want)
                   for (_, patched_run), value in zip(runs, trials)
                   for have in cone if have in end_nets for want in end_nets[have]):
                for (run, _), value in zip(runs, trials):
                    run.values.update({n: value(n) for n in cone})
                returned += 1
                continue
            edit.moves.pop()
            edit.move(load, pin, net)
            edit.moves.pop()
            edit.reindex()

    # ------------------------------------------------------------------------
    # Cones of the endpoints that still differ
    # ------------------------------------------------------------------------
    # A net of the base that matches a patched net on one draw is taken only
    # if it matches on a second, independent draw too. A single draw of
    # 512 patterns once paired two nets that differ in a rare state, and the
    # proof of the partition then failed at the read readies.
    simulation, index = base_index()
    patched_ends = endpoints(patched, options.scan_outputs)
    base_ends = endpoints(base, options.scan_outputs)
    copied = {}
    second = drawer(options.seed + ":check")
    base_check = Simulation(base, functions, second, held)
    patched_check = Simulation(patched, functions, second, held)
    origin = {}

    def same(net, candidate, inverse):
        want = patched_check.value(net) ^ (MASK if inverse else 0)
        if candidate in origin:
            source, flipped = origin[candidate]
            return patched_check.value(source) ^ (MASK if flipped else 0) == want
        return base_check.value(candidate) == want

    def copy(net):
        value = patched_full.value(net)
        true = next((n for n in preferred(index.get(value, [])) if same(net, n, False)), None)
        inverse = next((n for n in preferred(index.get(value ^ MASK, [])) if same(net, n, True)), None)
        if true:
            return true
        match = inverse
        if match:
            output = edit.net()
            edit.add(f"{options.prefix}inv_{edit.count}", inverter, {"A": match, "Y": output})
            index.setdefault(value, []).insert(0, output)
            origin[output] = (net, False)
            return output
        if net in copied:
            return copied[net]
        driver = patched.drivers.get(net)
        if driver is None or patched.sequential(driver[0]):
            raise SystemExit(f"patched net {net} comes from {driver}, which the base lacks")
        name, _ = driver
        master, pins = patched.insts[name]
        connections = {}
        for pin, other in pins.items():
            if patched.direction(master, pin) == "output":
                continue
            connections[pin] = copy(other)
        for pin, other in pins.items():
            if patched.direction(master, pin) == "output":
                connections[pin] = edit.net() if other != net else None
        output = edit.net()
        for pin, other in pins.items():
            if other == net:
                connections[pin] = output
        edit.add(options.prefix + name.strip("\\").replace(".", "_"), master, connections)
        copied[net] = output
        index.setdefault(value, []).insert(0, output)
        origin[output] = (net, False)
        return output

    # An endpoint whose gate merged a point's logic is mended at that gate:
    # one input takes the force as an AND or OR term, shared by every gate
    # that needs the same term, or a deeper input is mended the same way.
    def gate_value(master, pins, output, values):
        return functions[master][output](values, MASK)

    # A gate whose output reaches the endpoint alone is changed in place.
    # Others are copied, so that their other loads keep the base value.
    # A change is taken only if it gives the wanted value on both draws,
    # because one draw can lack the few patterns in which the force on the
    # wrong input of a wide gate shows.
    draws = [(simulation, draw), (base_check, second)]

    depth_of = depth

    def mend(net, wants, force, depth, private):
        """A net of the wanted values made from the gate that drives net, or None."""
        driver = base.drivers.get(net)
        if driver is None or base.sequential(driver[0]):
            return None
        name, output = driver
        master, pins = base.insts[name]
        inputs = {p: n for p, n in pins.items() if base.direction(master, p) != "output"}
        values = [{p: run.value(n) for p, n in inputs.items()} for run, _ in draws]
        forced = [pick(("register", force)) for _, pick in draws]
        for pin, source in inputs.items():
            for kind in ("and", "or"):
                if all(gate_value(master, pins, output, {**value, pin: value[pin] & ~force_value & MASK
                                                         if kind == "and" else value[pin] | force_value}) == want
                       for value, force_value, want in zip(values, forced, wants)):
                    return rebuild(name, master, pins, output, pin, forced_term(source, kind, force), private)
        if depth == 0:
            return None
        needs = []
        for pin, source in inputs.items():
            required = []
            care = []
            for value, want in zip(values, wants):
                low = gate_value(master, pins, output, {**value, pin: 0})
                high = gate_value(master, pins, output, {**value, pin: MASK})
                if ~((low ^ want ^ MASK) | (high ^ want ^ MASK)) & MASK:
                    break
                only_high = (high ^ want ^ MASK) & (low ^ want) & MASK
                free = (high ^ want ^ MASK) & (low ^ want ^ MASK) & MASK
                required.append((value[pin] & free) | only_high)
                care.append(~free & MASK)
            if len(required) < len(draws) or all(need == value[pin] for need, value in zip(required, values)):
                continue
            inner = private and len(base.loads[source]) == 1
            found = next((n for n in preferred(index.get(required[0], []))
                          if (base_check.value(n) ^ required[1]) & care[1] == 0), None)
            mended = found or mend(source, required, force, depth - 1, inner)
            if mended:
                return rebuild(name, master, pins, output, pin, mended, private)
            needs.append((pin, source, required, care))
        if len(inputs) > 1:
            for pin, source, required, care in sorted(needs, key=lambda item: depth_of(item[1])):
                mended = patched_source(required, care)
                if mended:
                    return rebuild(name, master, pins, output, pin, mended, private)
        return None

    # A gate of the base whose one input, given a new value, makes the
    # wanted function keeps its place at the endpoint, and that input takes
    # a net of the patched netlist from the fan-in of the endpoint's patched
    # twin, which is copied. The late nets that the gate takes then reach
    # the endpoint as in the base, with no new gate behind them. The net
    # must match where the input matters on both draws, in at least 32
    # patterns of each. The queue's row is rarely set in a draw, so the
    # mask in front of it matters in about 45 of 4,096, and the proof of
    # the result settles what the draws leave open.
    endpoint_sources = []

    def patched_fanin(net, levels=8):
        order = []
        seen = {net}
        frontier = [net]
        for _ in range(levels):
            following = []
            for item in frontier:
                driver = patched.drivers.get(item)
                if driver is None or patched.sequential(driver[0]):
                    continue
                master, pins = patched.insts[driver[0]]
                for pin, other in pins.items():
                    if other is None or other in seen or patched.direction(master, pin) == "output":
                        continue
                    seen.add(other)
                    order.append(other)
                    following.append(other)
            frontier = following
        return order

    def patched_source(required, care):
        if min(bin(item).count("1") for item in care) < 32:
            return None
        for candidate in endpoint_sources:
            values = (patched_full.value(candidate), patched_check.value(candidate))
            for inverse in (False, True):
                flip = MASK if inverse else 0
                if all((value ^ flip ^ need) & mask == 0 for value, need, mask in zip(values, required, care)):
                    net = copy(candidate)
                    if not inverse:
                        return net
                    output = edit.net()
                    edit.add(f"{options.prefix}inv_{edit.count}", inverter, {"A": net, "Y": output})
                    return output
        return None

    def rebuild(name, master, pins, output, pin, net, private):
        if private:
            if pins[pin] != net:
                edit.move(name, pin, net)
            changed = pins[output]
            stale = index.get(simulation.value(changed), [])
            if changed in stale:
                stale.remove(changed)
            return changed
        copy_pins = dict(pins)
        copy_pins[pin] = net
        copy_pins[output] = edit.net()
        edit.add(f"{options.prefix}{name.strip(chr(92)).replace('.', '_')}_{edit.count}", master, copy_pins)
        return copy_pins[output]

    differing = []
    mended_ends = []
    for key, end in sorted(patched_ends.items(), key=str):
        want = patched_full.value(end_net(patched, end))
        if key not in base_ends:
            raise SystemExit(f"endpoint {key} of the patched netlist has no base twin")
        base_end = base_ends[key]
        have = base.insts[base_end[0]][1].get(base_end[1]) if base_end[0] != "port" else base_end[1]
        if have is not None and have in base.drivers or (have in base.inputs):
            if simulation.value(have) == want and base_check.value(have) == patched_check.value(end_net(patched, end)):
                continue
        owner = key[1]
        force = next((f for f in forces if lane(f) == lane(owner)), None)
        private = base_end[0] != "port" and len(base.loads.get(have, [])) == 1
        wants = [want, patched_check.value(end_net(patched, end))]
        endpoint_sources[:] = patched_fanin(end_net(patched, end))
        net = mend(have, wants, force, 2, private) if force and have in base.drivers else None
        if net:
            mended_ends.append(key)
            if net != have:
                edit.move(*base_end, net)
            continue
        differing.append((key, base_end, end_net(patched, end)))

    # The cones of these endpoints are copied from the patched netlist, and
    # can be handed to synthesis once more as a module of their own, which
    # then takes their place.
    first_cone_cell = len(edit.cells)
    cone_ends = [(key, base_end, copy(net)) for key, base_end, net in differing]
    cone_cells = edit.cells[first_cone_cell:]
    if options.cone_out:
        edit.reindex()
        write_cone(options.cone_out, base, cone_cells, [net for _, _, net in cone_ends], set(edit.cells))
    if options.cone_in:
        for name in cone_cells:
            del base.insts[name]
        del edit.cells[first_cone_cell:]
        replaced = read_cone(options.cone_in, cells, edit, options.prefix + "cone_")
        cone_ends = [(key, base_end, replaced.get(net, net)) for key, base_end, net in cone_ends]

    # An endpoint that its base net reaches alone keeps that net, behind any
    # buffers of its own, and the cone's last gate drives it in place of the
    # base gate, whose output is left open. A macro pin needs this, because
    # its base wire comes down from the frozen layers onto the pin, which
    # then has no room for a new net's wire. The hold buffers stay in line.
    edit.reindex()
    new_cells = set(edit.cells)
    uses = defaultdict(int)
    for _, _, net in cone_ends:
        uses[net] += 1
    redriven = 0
    for key, base_end, net in cone_ends:
        have = behind_buffers(base, end_net(base, base_end), new_cells) if base_end[0] != "port" else None
        old = base.drivers.get(have) if have else None
        new = base.drivers.get(net)
        if uses[net] == 1 and old and new and new[0] in new_cells and not base.sequential(new[0]) \
                and len(base.loads.get(have, [])) == 1:
            for load, pin in list(base.loads.get(net, [])):
                edit.move(load, pin, have)
            edit.move(*new, have)
            edit.move(*old, None)
            redriven += 1
        else:
            edit.move(*base_end, net)
    edit.reindex()
    for name in new_registers:
        pins = base.insts[name][1]
        pins["SI"] = pins["D"]

    # ------------------------------------------------------------------------
    # Check and edit list
    # ------------------------------------------------------------------------
    simulation, index = base_index()
    base_check = Simulation(base, functions, second, held)
    wrong = []
    for key, end in patched_ends.items():
        base_end = base_ends.get(key) or endpoints(base, options.scan_outputs)[key]
        have = end_net(base, base_end)
        if simulation.value(have) != patched_full.value(end_net(patched, end)) or \
           base_check.value(have) != patched_check.value(end_net(patched, end)):
            wrong.append(key)
    if wrong:
        raise SystemExit(f"{len(wrong)} endpoints still differ, such as {wrong[:5]}")

    with open(options.edits, "w") as handle:
        handle.write("# Generated by scripts/eco_rectify.py from the base and patched netlists\n")
        for name in edit.cells:
            master, pins = base.insts[name]
            handle.write(f"cell {name} {master}\n")
            for pin, net in pins.items():
                if net is not None:
                    handle.write(f"pin {name} {pin} {net}\n")
        for inst, pin, net in edit.moves:
            if inst not in edit.cells:
                handle.write(f"pin {inst} {pin} {net or '-'}\n")
    kinds = defaultdict(int)
    for name in edit.cells:
        kinds[re.sub(r"x[\dp]+_ASAP7.*", "", base.insts[name][0])] += 1
    print(f"eco rectify: {len(rectified)} points rectified, {returned} loads kept on the base value, "
          f"{len(differing)} endpoints given new cones ({redriven} of them on their base nets), "
          f"{len(mended_ends)} mended at their gates, {len(edit.cells)} cells added ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    for point, net, polarity in rectified:
        print(f"eco rectify: point {point} at base net {net} ({polarity})")
    for key, _, _ in differing:
        print(f"eco rectify: new cone for {key}")


if __name__ == "__main__":
    main()
