#!/usr/bin/env python3
# Clock gating of the clk_core flops in a synthesized or final netlist
import argparse
import collections
import glob
import gzip
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
UNIT_GATE_MODULE = "clock_gate"


class CheckError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Cell library

class Library:
    def __init__(self):
        self.direction = {}
        self.flop_clock = {}
        self.latch_enable = {}
        self.gate_pins = {}
        self.buffer_pins = {}
        self.macros = set()

    def read_lef(self, path):
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    self.direction[cell] = {}
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.macros.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    self.direction[cell][pin] = words[1].lower()
                elif cell and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None

    def read_liberty(self, path):
        # Only the groups that matter here are followed: cell, pin, ff, latch.
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        pins = {}
        with open_text(path) as lib:
            for line in lib:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = match.group(1)
                    cell_depth = depth + 1
                    pins = {}
                    icg = False
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell and depth == cell_depth:
                    pin = match.group(1)
                    pin_depth = depth + 1
                    pins[pin] = {}
                if cell and pin and depth == pin_depth:
                    match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match:
                        pins[pin][match.group(1)] = match.group(2).strip()
                if cell and depth >= cell_depth:
                    if text.startswith("clock_gating_integrated_cell"):
                        icg = True
                    match = re.match(r'clocked_on\s*:\s*"([^"]*)"', text)
                    if match:
                        self.flop_clock[cell] = match.group(1).lstrip("!")
                    match = re.match(r'enable\s*:\s*"([^"]*)"', text)
                    if match:
                        self.latch_enable[cell] = match.group(1).lstrip("!")
                depth += text.count("{") - text.count("}")
                if pin and depth < pin_depth:
                    pin = None
                if cell and depth < cell_depth:
                    self.finish_cell(cell, pins, icg)
                    cell = None

    def finish_cell(self, cell, pins, icg):
        if icg:
            clock = [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"]
            out = [p for p, a in pins.items() if a.get("clock_gate_out_pin") == "true"]
            enable = [p for p, a in pins.items() if a.get("clock_gate_enable_pin") == "true"]
            if len(clock) != 1 or len(out) != 1:
                raise CheckError(f"clock gate {cell}: no single clock and output pin in its liberty")
            self.gate_pins[cell] = (clock[0], out[0], enable[0] if enable else None)
            self.latch_enable.pop(cell, None)
            return
        inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
        outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]].get("function", "").replace(" ", "")
            if function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                self.buffer_pins[cell] = (inputs[0], outputs[0])
        for pin, attributes in pins.items():
            if cell in self.macros and attributes.get("clock") == "true":
                self.flop_clock[cell] = pin

    def pin_direction(self, cell, pin):
        pins = self.direction.get(cell)
        if pins is None:
            raise CheckError(f"cell {cell} is in no LEF")
        if pin in pins:
            return pins[pin]
        base = pin.split("[")[0]
        for name, direction in pins.items():
            if name.split("[")[0] == base:
                return direction
        raise CheckError(f"cell {cell} has no pin {pin} in its LEF")


def load_library():
    library = Library()
    lefs = sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [f"{PLATFORM}/lef/fakeram_256x128.lef"]
    libs = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_*_TT_*.lib*"))
    libs += sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_*_TT_*.lib*"))
    libs += [f"{PLATFORM}/lib/NLDM/fakeram_256x128.lib"]
    for path in lefs + libs:
        if not os.path.isfile(path):
            raise CheckError(f"missing library file {path}")
    for path in lefs:
        library.read_lef(path)
    for path in libs:
        library.read_liberty(path)
    if not library.gate_pins or not library.buffer_pins or not library.flop_clock:
        raise CheckError("no clock gates, buffers or flops found in the liberty files")
    return library


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<attr>\(\*.*?\*\))
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise CheckError(f"netlist line {line}: unexpected character {value!r}")
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise CheckError("netlist ends inside a statement")
        if expected is not None and value != expected:
            context = " ".join(v for _, v in self.tokens[max(0, self.position - 8):self.position + 4])
            raise CheckError(f"netlist: expected {expected!r}, found {value!r} near: {context}")
        self.position += 1
        return kind, value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise CheckError(f"netlist: expected a number, found {value!r}")
        return int(value)

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if kind == "attr":
                continue
            if value != "module":
                raise CheckError(f"netlist: {value!r} outside a module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        source = None
        while True:
            kind, value = self.take()
            if kind == "attr":
                match = re.search(r'\bsrc\s*=\s*"([^"]*)"', value)
                source = match.group(1) if match else source
                continue
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                lhs = self.expression()
                self.take("=")
                rhs = self.expression()
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif kind == "name":
                self.instance(module, value, source)
            else:
                raise CheckError(f"netlist: unexpected {value!r} in module {module.name}")
            source = None

    def declaration(self, module, kind):
        span = None
        while self.peek()[1] in ("signed", "wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if kind == "input":
                module.inputs.add(name)
            if self.peek()[1] == "=":
                raise CheckError(f"netlist: declaration with a value in module {module.name}")
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"netlist: bad declaration in module {module.name}")

    def instance(self, module, cell, source):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CheckError(f"netlist: connection by position in {module.name}.{name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, source))

    def expression(self):
        # A list of bits, most significant first: ("net", name, index) or ("const", value).
        kind, value = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            return self.expression_list("}")
        if kind == "const":
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            bits = constant_bits(base, digits, int(width) if width else 32)
            return [("const", bit) for bit in bits]
        if kind == "number":
            return [("const", bit) for bit in format(int(value), "032b")]
        if kind != "name":
            raise CheckError(f"netlist: unexpected {value!r} in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [("net", value, i) for i in range(msb, lsb + step, step)]
        return [("net", value, None)]

    def expression_list(self, closing):
        bits = []
        while True:
            bits += self.expression()
            separator = self.take()[1]
            if separator == closing:
                return bits
            if separator != ",":
                raise CheckError(f"netlist: bad concatenation, found {separator!r}")


def constant_bits(base, digits, width):
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().replace("?", "z")
    return bits[-width:].rjust(width, "0")


# Elaborated design

class Design:
    def __init__(self, modules, top, library):
        self.library = library
        self.parent = []
        self.cells = []
        self.modules = modules
        self.constants = {}
        self.elaborate(top)
        self.connect()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def elaborate(self, top):
        self.top_nets = self.instantiate(top, "", [], {})

    def instantiate(self, module_name, path, type_chain, port_nets):
        module = self.modules[module_name]
        local = dict(port_nets)

        def bits_of(expression):
            nets = []
            for bit in expression:
                if bit[0] == "const":
                    if bit[1] not in self.constants:
                        self.constants[bit[1]] = self.new_net()
                    nets.append(self.constants[bit[1]])
                    continue
                _, name, index = bit
                span = module.ranges.get(name)
                if index is None and span is not None:
                    nets += bits_of([("net", name, i) for i in span_indices(span)])
                    continue
                key = (name, index)
                if key not in local:
                    local[key] = self.new_net()
                nets.append(local[key])
            return nets

        for lhs, rhs in module.assigns:
            left = bits_of(lhs)
            right = bits_of(rhs)
            for a, b in zip(left[::-1], right[::-1]):
                self.union(a, b)

        chain = type_chain + [module_name]
        for cell, name, connections, source in module.instances:
            full_name = f"{path}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                child_ports = {}
                for pin, expression in connections.items():
                    if pin not in child.ranges:
                        raise CheckError(f"{full_name}: module {cell} has no port {pin}")
                    span = child.ranges[pin]
                    keys = [(pin, i) for i in span_indices(span)] if span else [(pin, None)]
                    nets = bits_of(expression)
                    for key, net in zip(keys[::-1], nets[::-1]):
                        child_ports[key] = net
                self.instantiate(cell, f"{full_name}.", chain, child_ports)
                continue
            if cell not in self.library.direction:
                raise CheckError(f"{full_name}: cell {cell} is neither a module nor a library cell")
            pins = {}
            for pin, expression in connections.items():
                nets = bits_of(expression)
                if len(nets) == 1:
                    pins[pin] = nets
                else:
                    pins.update({f"{pin}[{i}]": [net] for i, net in enumerate(nets[::-1])})
            self.cells.append((full_name, cell, pins, chain, source))
        return local

    def connect(self):
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for index, (name, cell, pins, chain, source) in enumerate(self.cells):
            for pin, nets in pins.items():
                direction = self.library.pin_direction(cell, pin)
                net = self.find(nets[0])
                if direction == "output":
                    self.drivers[net].append((index, pin))
                elif direction == "input":
                    self.loads[net].append((index, pin))

    def port_net(self, port):
        net = self.top_nets.get((port, None))
        if net is None:
            raise CheckError(f"top module has no scalar port {port}")
        return self.find(net)


def span_indices(span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def base_module(name):
    return name.split("$")[0]


# Analysis

def trace_clock(design, root):
    library = design.library
    flops = {}
    gates = {}
    latches = []
    macros = []
    stray = []
    seen = {root}
    work = [(root, ())]
    while work:
        net, above = work.pop()
        for index, pin in design.loads[net]:
            name, cell, pins, chain, source = design.cells[index]
            if cell in library.gate_pins and pin == library.gate_pins[cell][0]:
                gates[index] = above
                out = design.find(pins[library.gate_pins[cell][1]][0])
                following = above + (index,)
            elif cell in library.buffer_pins and pin == library.buffer_pins[cell][0]:
                out = design.find(pins[library.buffer_pins[cell][1]][0])
                following = above
            elif cell in library.flop_clock and pin == library.flop_clock[cell]:
                if cell in library.macros:
                    macros.append((index, above))
                else:
                    flops[index] = above
                continue
            elif cell in library.latch_enable and pin == library.latch_enable[cell]:
                latches.append((index, above))
                continue
            else:
                stray.append((index, pin))
                continue
            if out not in seen:
                seen.add(out)
                work.append((out, following))
    return flops, gates, latches, macros, stray


def rtl_instance_types(folder):
    types = collections.defaultdict(set)
    for path in glob.glob(f"{folder}/*.sv"):
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(", text, re.M):
            types[match.group(2)].add(match.group(1))
    return types


def path_parts(design, index):
    return re.split(r"[./]", design.cells[index][0])


def unit_of(design, index):
    parts = path_parts(design, index)
    return parts[0] if len(parts) > 1 else "(top)"


def modules_of(design, index):
    # A flat netlist keeps only instance names, so their modules come from the RTL.
    chain = design.cells[index][3]
    if len(chain) > 1:
        return [base_module(m) for m in chain[1:]]
    kinds = []
    for part in path_parts(design, index)[:-1]:
        types = design.instance_types.get(part, set())
        kinds.append(next(iter(types)) if len(types) == 1 else "")
    return kinds


def is_unit_gate(design, index):
    # A unit gate is the RTL's own clock_gate instance, in whatever size and
    # flavour the flow gave its cell: the tree stage and the ECO resize the
    # gates (ICGx5, SLVT), which made every unit gate of run flow_19's final
    # netlist read as a register-level gate when only ICGx1_ASAP7_75t_R
    # counted. Register-level gates are the ones synthesis inferred inside a
    # unit's own modules.
    kinds = modules_of(design, index)
    return design.cells[index][1] in design.library.gate_pins and bool(kinds) and kinds[-1] == UNIT_GATE_MODULE


def enable_cone(design, gate_indices):
    # Flops in the combinational fan-in of the unit-level gate enables
    library = design.library
    found = set()
    seen = set()
    work = []
    for index in gate_indices:
        name, cell, pins, chain, source = design.cells[index]
        enable = library.gate_pins[cell][2]
        if enable and enable in pins:
            work.append(design.find(pins[enable][0]))
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in design.drivers[net]:
            name, cell, pins, chain, source = design.cells[index]
            if cell in library.flop_clock or cell in library.latch_enable or cell in library.gate_pins:
                found.add(index)
                continue
            for input_pin, nets in pins.items():
                if library.pin_direction(cell, input_pin) == "input":
                    work.append(design.find(nets[0]))
    return found


def always_on_kind(design, index, enable_flops):
    kinds = modules_of(design, index)
    if "reset_sync" in kinds:
        return "reset synchronizer"
    if "sync_bit" in kinds:
        return "handshake synchronizer"
    if index in enable_flops:
        return "unit enable"
    if "hop_ingest" in kinds:
        return "ingest front"
    return "other"


def location(design, index):
    name, cell, pins, chain, source = design.cells[index]
    match = re.search(r"(rtl/[^:|]+):(\d+)", source or "")
    if match:
        return f"{match.group(1)}:{match.group(2)}"
    kinds = modules_of(design, index)
    return f"module {kinds[-1] if kinds and kinds[-1] else design.modules_top}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/1_synth.v")
    parser.add_argument("--top", default="fulmar_dae")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--min-share", type=float, default=92.0)
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist at {args.netlist}")
    library = load_library()
    with open(args.netlist) as netlist:
        modules = Parser(netlist.read()).modules()
    if args.top not in modules:
        raise CheckError(f"netlist has no module {args.top}")
    design = Design(modules, args.top, library)
    design.modules_top = args.top
    design.instance_types = rtl_instance_types(args.rtl)
    if not design.instance_types:
        raise CheckError(f"no module instances found in {args.rtl}/*.sv")
    root = design.port_net(args.clock)
    flops, gates, latches, macros, stray = trace_clock(design, root)
    if not flops:
        raise CheckError(f"no flop is clocked from {args.clock}")

    # Share of gated flops
    all_flops = [i for i, c in enumerate(design.cells) if c[1] in library.flop_clock and c[1] not in library.macros]
    gated = [i for i, above in flops.items() if above]
    ungated = [i for i, above in flops.items() if not above]
    share = 100.0 * len(gated) / len(flops)
    unit_gates = [i for i in gates if is_unit_gate(design, i)]
    register_gates = [i for i in gates if not is_unit_gate(design, i)]

    print(f"netlist {args.netlist}")
    print(f"flops in the design: {len(all_flops)}, clocked from {args.clock}: {len(flops)}")
    print(f"clock gates on {args.clock}: {len(unit_gates)} unit-level, {len(register_gates)} register-level")
    print(f"macros clocked from {args.clock}: {len(macros)} "
          f"({sum(1 for _, above in macros if above)} behind a gate)")
    if latches:
        print(f"latches clocked from {args.clock}: {len(latches)}")

    # Flops of the other clock ports, so that every flop is accounted for
    clocked = set(flops)
    top = design.modules[args.top]
    for port in sorted(top.inputs):
        if port == args.clock or top.ranges[port] is not None or (port, None) not in design.top_nets:
            continue
        other = trace_clock(design, design.port_net(port))[0]
        if other:
            print(f"flops clocked from {port}: {len(other)}")
            clocked |= set(other)
    orphans = [i for i in all_flops if i not in clocked]
    for index in orphans[:20]:
        print(f"flop with a clock from no port: {design.cells[index][0]}")

    # Flops and gates by unit
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    for index, above in flops.items():
        table[unit_of(design, index)][0] += 1
        table[unit_of(design, index)][1] += bool(above)
    for index in gates:
        table[unit_of(design, index)][2 if is_unit_gate(design, index) else 3] += 1
    print()
    print(f"  {'unit':<22} {'flops':>7} {'gated':>7} {'unit gates':>11} {'reg gates':>10}")
    for unit in sorted(table):
        print(f"  {unit:<22} {table[unit][0]:>7} {table[unit][1]:>7} {table[unit][2]:>11} {table[unit][3]:>10}")

    # Ungated flops by unit
    enable_flops = enable_cone(design, unit_gates)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    kinds = collections.Counter()
    for index in ungated:
        kind = always_on_kind(design, index, enable_flops)
        kinds[kind] += 1
        by_unit[unit_of(design, index)][(kind, location(design, index))] += 1
    print()
    print(f"ungated {args.clock} flops by unit")
    print(f"  {'unit':<22} {'kind':<24} {'flops':>6}  source")
    for unit in sorted(by_unit):
        for (kind, where), count in sorted(by_unit[unit].items()):
            print(f"  {unit:<22} {kind:<24} {count:>6}  {where}")
    print()
    print("ungated flops by kind")
    for kind in ("reset synchronizer", "handshake synchronizer", "unit enable", "ingest front", "other"):
        print(f"  {kind:<24} {kinds[kind]:>6}")

    # Gate order
    print()
    failures = []
    direct = []
    inverted = []
    for index in register_gates:
        above = gates[index]
        if not any(is_unit_gate(design, g) for g in above):
            direct.append(index)
    for index in unit_gates:
        if any(not is_unit_gate(design, g) for g in gates[index]):
            inverted.append(index)
    below = collections.defaultdict(list)
    for flop, above in flops.items():
        if above:
            below[above[-1]].append(flop)
    for index in direct:
        sources = sorted({location(design, flop) for flop in below[index]})
        print(f"register-level gate without a unit-level gate above it: {design.cells[index][0]} "
              f"({len(below[index])} flops, {', '.join(sources)})")
    for index in inverted:
        print(f"unit-level gate below a register-level gate: {design.cells[index][0]}")
    for index, pin in stray:
        print(f"{args.clock} reaches a pin that is no clock pin: {design.cells[index][0]} "
              f"({design.cells[index][1]}) pin {pin}")
    order_ok = not direct and not inverted
    print(f"gate order: {'unit-level ahead of register-level' if order_ok else 'VIOLATED'} "
          f"({len(register_gates) - len(direct)} of {len(register_gates)} register-level gates "
          f"below a unit-level gate)")

    print()
    print(f"FIGURE clock_gated_share_percent {share:.2f}")
    print(f"{args.clock} flops behind at least one clock gate: {len(gated)} of {len(flops)} "
          f"({share:.2f}%, limit at least {args.min_share:g}%)")
    if share < args.min_share:
        failures.append(f"gated share {share:.2f}% under {args.min_share:g}%")
    if direct:
        failures.append(f"{len(direct)} register-level gates hang off the root")
    if inverted:
        failures.append(f"{len(inverted)} unit-level gates below register-level gates")
    if orphans:
        failures.append(f"{len(orphans)} flops have a clock from no port")
    if stray:
        failures.append(f"{args.clock} reaches {len(stray)} pins that are no clock pins")
    if failures:
        print("check_clock_gates FAIL: " + "; ".join(failures))
        return 1
    print("check_clock_gates PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_clock_gates FAIL: {error}")
        sys.exit(2)
