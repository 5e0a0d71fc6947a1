#!/usr/bin/env python3
# Scan netlist reader

import argparse
import functools
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_DOMAINS = {"clk": 0, "hclk": 1}
EXTRA_SHIFTS = 64

# Flops and latches update 50 ps after their clock, so that no depth of a zero-delay clock tree can race the data
FLOP_DELAY_NS = 0.05


class NetlistError(Exception):
    pass


def say(message):
    print(f"scan_netlist: {message}", flush=True)


# Liberty function expressions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError(f"cannot read the Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"the Liberty function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Space between two terms is an AND in Liberty
    def product():
        node = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise NetlistError(f"cannot read the Liberty function '{text}'")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.pin_roles = {}
        self.state_functions = {}
        self.storage = None
        self.gating = None
        self.unsupported = []

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    # Buffer or inverter, whose one output follows its one input
    @functools.cache
    def follower(self):
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.storage or self.gating:
            return None
        source = self.inputs()[0]
        output = self.outputs()[0]
        tree = self.functions.get(output)
        if tree is None:
            return None
        table = [evaluate(tree, {source: value}) for value in (0, 1)]
        if table == [0, 1]:
            return source, output, 0
        if table == [1, 0]:
            return source, output, 1
        return None

    # Scan flop clock, and the inversion from SI to each output while SE is high
    @functools.cache
    def scan_stage(self):
        if not self.storage or self.storage["kind"] != "ff" or "SI" not in self.directions or "SE" not in self.directions:
            return None
        clock = self.storage["clocked_on"]
        state, inverse = self.storage["state"], self.storage["inverse"]
        others = sorted(variables(self.storage["next_state"]) - {"SI", "SE"})
        polarity = {}
        for output in self.outputs():
            seen = set()
            for scan_in in (0, 1):
                for bits in range(1 << len(others)):
                    values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
                    values.update(SI=scan_in, SE=1)
                    stored = evaluate(self.storage["next_state"], values)
                    seen.add((scan_in, evaluate(self.functions[output], {state: stored, inverse: 1 - stored})))
            if seen == {(0, 0), (1, 1)}:
                polarity[output] = 0
            elif seen == {(0, 1), (1, 0)}:
                polarity[output] = 1
        return clock, polarity

    def verilog(self):
        if self.unsupported:
            raise NetlistError(f"{self.name}: no model for {', '.join(self.unsupported)}")
        pins = list(self.directions)
        lines = ["`celldefine", f"module {self.name} ({', '.join(pins)});"]
        lines += [f"  {self.directions[pin]} {pin};" for pin in pins]
        storage = self.storage
        if storage:
            lines.append(f"  reg {storage['state']};")
            lines.append(f"  wire {storage['inverse']} = ~{storage['state']};")
            if storage["kind"] == "ff":
                lines.append(f"  wire capture = {to_verilog(storage['clocked_on'])};")
                lines.append("  always @(posedge capture)")
                lines.append(f"    {storage['state']} <= #{FLOP_DELAY_NS} {to_verilog(storage['next_state'])};")
            else:
                lines.append("  always @*")
                lines.append(f"    if ({to_verilog(storage['enable'])})")
                lines.append(f"      {storage['state']} <= #{FLOP_DELAY_NS} {to_verilog(storage['data_in'])};")
        if self.gating:
            roles = self.pin_roles
            enable = roles["clock_gate_enable_pin"]
            if "clock_gate_test_pin" in roles:
                enable = f"{enable} | {roles['clock_gate_test_pin']}"
            clock = roles["clock_gate_clock_pin"]
            state = self.gating["state"]
            lines.append(f"  reg {state};")
            lines.append("  always @*")
            lines.append(f"    if (!{clock})")
            lines.append(f"      {state} = {enable};")
        for output in self.outputs():
            if output in self.functions:
                lines.append(f"  assign {output} = {to_verilog(self.functions[output])};")
            elif output in self.state_functions:
                lines.append(f"  assign {output} = {to_verilog(self.state_functions[output])};")
            else:
                raise NetlistError(f"{self.name}: output {output} has no function")
        lines += ["endmodule", "`endcelldefine", ""]
        return "\n".join(lines)


def library_files(cell_names):
    thresholds = set()
    for name in cell_names:
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if found:
            thresholds.add(THRESHOLDS[found[1]])
    files = []
    for threshold in sorted(thresholds):
        for group in LIBRARY_GROUPS:
            matches = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if not matches:
                raise NetlistError(f"no {group} {threshold} typical Liberty file under {PLATFORM}")
            files.append(matches[-1])
    return files


GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(cell_names):
    wanted = set(cell_names)
    cells = {}
    for path in library_files(cell_names):
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        stack = []
        with opener(path, "rt") as file:
            for line in file:
                opens = line.count("{")
                closes = line.count("}")
                if cell is None:
                    if opens and depth == 1:
                        found = GROUP.match(line)
                        if found and found[1] == "cell" and found[2] in wanted:
                            cell = Cell(found[2])
                            stack = [("cell", found[2])]
                    depth += opens - closes
                    continue
                if opens:
                    found = GROUP.match(line)
                    stack.append((found[1], found[2].replace('"', "").strip()) if found else ("other", ""))
                    group, argument = stack[-1]
                    if group in ("ff", "latch"):
                        state, inverse = [part.strip() for part in argument.split(",")]
                        cell.storage = {"kind": group, "state": state, "inverse": inverse}
                    elif group == "statetable" and not cell.gating:
                        cell.unsupported.append("a state table")
                else:
                    found = ATTRIBUTE.match(line)
                    if found and stack:
                        record(cell, stack, found[1], found[2].strip())
                for _ in range(closes):
                    stack.pop()
                depth += opens - closes
                if not stack:
                    cells[cell.name] = cell
                    cell = None
    return cells


def record(cell, stack, key, value):
    group, argument = stack[-1]
    if group == "cell" and key == "clock_gating_integrated_cell":
        if value not in ("latch_posedge", "latch_posedge_precontrol"):
            cell.unsupported.append(f"clock gating type {value}")
        else:
            cell.gating = {"type": value}
            cell.unsupported = [item for item in cell.unsupported if item != "a state table"]
    elif group == "pin":
        if key == "direction":
            if value == "internal":
                if cell.gating is not None:
                    cell.gating["state"] = argument
            else:
                cell.directions[argument] = value
        elif key == "function":
            cell.functions[argument] = parse_function(value)
        elif key == "state_function":
            cell.state_functions[argument] = parse_function(value)
        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
            cell.pin_roles[key] = argument
    elif group in ("ff", "latch"):
        if key in ("clocked_on", "next_state", "enable", "data_in"):
            cell.storage[key] = parse_function(value)
        elif key in ("clear", "preset"):
            cell.unsupported.append(f"asynchronous {key}")


# Structural netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Instance:
    def __init__(self, cell, name, token):
        self.cell = cell
        self.name = name
        self.token = token
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}
        with open(path) as file:
            text = file.read()
        self.text = text
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.parse()

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def parse(self):
        while self.peek() != "module":
            if self.peek() is None:
                self.fail("no module")
            self.take()
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire", "tri"):
                self.declaration(keyword)
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for one, other in zip(left, right):
                    self.join(one, other)
            else:
                self.instance(keyword)
        self.take("endmodule")
        if "module" in self.tokens[self.position:]:
            self.fail("more than one module, and only a flat netlist can be traced")

    def declaration(self, keyword):
        high, low = 0, 0
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            self.widths[name] = (high, low)
            if keyword != "wire":
                self.ports[name] = keyword
            if self.take() == ";":
                break

    def bits(self, name):
        if name not in self.widths or self.widths[name] == (0, 0):
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        if "'" in token:
            size, value = token.split("'")
            if value[0] not in "bB" or len(value[1:].replace("_", "")) != int(size):
                self.fail(f"constant {token} is not written bit by bit")
            return [f"1'b{bit}" for bit in value[1:].replace("_", "")]
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return self.bits(token)

    def instance(self, cell):
        token = self.take()
        if token == "#":
            self.fail("parameterized instance")
        name = token[1:] if token.startswith("\\") else token
        instance = Instance(cell, name, token)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            net = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(net) == 1:
                instance.pins[pin] = net[0]
            else:
                for index, bit in enumerate(reversed(net)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    # Nets joined by assign statements share one representative
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other


# Model of every cell in the netlist

def module_ports(model_files):
    modules = {}
    for path in model_files:
        with open(path) as file:
            text = file.read()
        for found in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S):
            directions = {}
            for port in re.finditer(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", found[2]):
                directions[port[2]] = port[1]
            modules[found[1]] = directions
    return modules


def cell_models(netlist, macros):
    used = sorted({instance.cell for instance in netlist.instances} - set(macros))
    cells = read_liberty(used)
    connected = {name: set() for name in used}
    for instance in netlist.instances:
        if instance.cell in connected:
            connected[instance.cell].update(pin.split("[")[0] for pin in instance.pins)

    # Model the physical-only cells as empty modules
    # A netlist written with supply pins stops here, because the macro models have none.
    physical = []
    text = ["// Generated by scripts/scan_netlist.py from the typical Liberty files. Do not edit.", "`timescale 1ns/1ps", ""]
    for name in used:
        if name in cells:
            extra = connected[name] - set(cells[name].directions)
            if extra:
                raise NetlistError(f"{name} connects {', '.join(sorted(extra))}, which Liberty has as no signal pin")
            text.append(cells[name].verilog())
        elif not connected[name]:
            physical.append(name)
            text.append(f"module {name};\nendmodule\n")
        else:
            raise NetlistError(f"{name} is in no Liberty file and no model")
    return cells, physical, "\n".join(text)


# Chain tracing

class Tracer:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.clock_root = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.driver[netlist.find(bit)] = ("port", bit)
        for instance in netlist.instances:
            if instance.cell in macros:
                outputs = [pin for pin in instance.pins if macros[instance.cell].get(pin.split("[")[0]) == "output"]
            elif instance.cell in cells:
                outputs = [pin for pin in instance.pins if cells[instance.cell].directions.get(pin) == "output"]
            else:
                outputs = []
            for pin in outputs:
                self.driver[netlist.find(instance.pins[pin])] = (instance, pin)

    def source(self, net):
        return self.driver.get(self.netlist.find(net))

    # Follow a clock pin back through buffers, inverters and clock gates to its port
    def clock_port(self, net):
        key = self.netlist.find(net)
        if key in self.clock_root:
            return self.clock_root[key]
        seen = set()
        while True:
            found = self.source(net)
            if found is None:
                result = None
                break
            instance, pin = found
            if instance == "port":
                result = pin
                break
            if instance.name in seen:
                result = None
                break
            seen.add(instance.name)
            cell = self.cells.get(instance.cell)
            follower = cell.follower() if cell else None
            if follower:
                net = instance.pins.get(follower[0])
            elif cell and cell.gating:
                net = instance.pins.get(cell.pin_roles["clock_gate_clock_pin"])
            else:
                result = f"{instance.cell} {instance.name}"
                break
            if net is None:
                result = None
                break
        self.clock_root[key] = result
        return result

    # Walk back from scan_out through SI pins to a port
    def chain(self, index):
        chain = {"index": index, "flops": [], "inversion": 0, "problems": [], "clocks": set()}
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net.startswith("1'b"):
                chain["problems"].append(f"is tied to {net} {len(chain['flops'])} flops before scan_out")
                break
            found = self.source(net)
            if found is None:
                chain["problems"].append(f"net {display(net)} has no driver")
                break
            instance, pin = found
            if instance == "port":
                if pin != f"scan_in[{index}]":
                    chain["problems"].append(f"starts at {pin} instead of scan_in[{index}]")
                break
            if instance.name in seen:
                chain["problems"].append(f"loops through {instance.name}")
                break
            seen.add(instance.name)
            cell = self.cells.get(instance.cell)
            stage = cell.scan_stage() if cell else None
            follower = cell.follower() if cell else None
            if stage and pin in stage[1]:
                clock, polarity = stage
                chain["flops"].append(instance)
                chain["inversion"] ^= polarity[pin]
                if clock[0] != "var":
                    chain["problems"].append(f"{instance.name} captures on a falling edge")
                    break
                chain["clocks"].add(self.clock_port(instance.pins.get(clock[1], "")) or "no clock port")
                net = instance.pins.get("SI")
            elif follower and pin == follower[1]:
                chain["inversion"] ^= follower[2]
                net = instance.pins.get(follower[0])
            else:
                chain["problems"].append(f"reaches {instance.cell} {instance.name} pin {pin}")
                break
            if net is None:
                chain["problems"].append(f"{instance.name} has an open input on the chain")
                break
        chain["flops"].reverse()
        if len(chain["clocks"]) > 1:
            chain["problems"].append(f"mixes clocks {', '.join(sorted(chain['clocks']))}")
        elif chain["clocks"] and next(iter(chain["clocks"])) not in CLOCK_DOMAINS:
            chain["problems"].append(f"is clocked from {next(iter(chain['clocks']))}")
        return chain

    def chains(self):
        count = len(self.netlist.bits("scan_in")) if "scan_in" in self.netlist.ports else 0
        if count == 0 or len(self.netlist.bits("scan_out")) != count:
            raise NetlistError(f"{self.netlist.path}: scan_in and scan_out ports missing or of unequal width")
        return [self.chain(index) for index in range(count)]


def display(net):
    return net[1:] if net.startswith("\\") else net


def load(netlist_path, model_files):
    macros = module_ports(model_files)
    say(f"reading {netlist_path}")
    netlist = Netlist(netlist_path)
    say(f"{len(netlist.instances)} instances in module {netlist.module}")
    cells, physical, models = cell_models(netlist, macros)
    say(f"{len(cells)} cell types from Liberty, {len(physical)} physical-only, {len(macros)} macro models")
    tracer = Tracer(netlist, cells, macros)
    return netlist, cells, models, tracer


def prepare(arguments):
    netlist, cells, models, tracer = load(arguments.netlist, arguments.models)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.v"), "w") as file:
        file.write(models)

    # Trace every chain
    chains = tracer.chains()
    scan_flops = [instance for instance in netlist.instances if instance.cell in cells and cells[instance.cell].scan_stage()]
    flops = [instance for instance in netlist.instances if instance.cell in cells and cells[instance.cell].storage]
    on_chain = {instance.name for chain in chains for instance in chain["flops"]}
    longest = max(len(chain["flops"]) for chain in chains)
    shifts = 2 * longest + EXTRA_SHIFTS
    table = []
    for chain in chains:
        clock = next(iter(chain["clocks"])) if len(chain["clocks"]) == 1 else "-"
        domain = CLOCK_DOMAINS.get(clock, 0)
        broken = 1 if chain["problems"] else 0
        word = (broken << 18) | (domain << 17) | (chain["inversion"] << 16) | len(chain["flops"])
        table.append(f"{word:05x}")
        sense = "inverting" if chain["inversion"] else "non-inverting"
        status = "traced" if not broken else "BROKEN " + "; ".join(chain["problems"])
        say(f"chain {chain['index']:2d}  {clock:5s} {len(chain['flops']):4d} flops  {sense:13s}  {status}")
    with open(os.path.join(arguments.out, "chains.hex"), "w") as file:
        file.write("\n".join(table) + "\n")
    with open(os.path.join(arguments.out, "sizes.txt"), "w") as file:
        file.write(f"{len(chains)} {shifts}\n")

    # Account for every flop
    say(f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain, {len(flops) - len(scan_flops)} other storage cells")
    missing = [instance.name for instance in scan_flops if instance.name not in on_chain]
    problems = sum(1 for chain in chains if chain["problems"])
    if missing:
        say(f"FAIL {len(missing)} scan flops on no chain, first {missing[:3]}")
    if len(flops) != len(scan_flops):
        say(f"FAIL {len(flops) - len(scan_flops)} storage cells without scan")
    if problems:
        say(f"FAIL {problems} chains do not trace from their scan_in to their scan_out")
    return 3 if missing or problems or len(flops) != len(scan_flops) else 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write cell models")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--models", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        return prepare(arguments)
    except (NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
