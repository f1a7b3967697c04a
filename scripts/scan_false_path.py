#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_false_path.py
# Partition scan inputs are inert while scan_en is low
# ------------------------------------------------------------------
"""Usage: scan_false_path.py [--top TOP_NETLIST] [--liberty FILE ...] PARTITION_NETLIST ...

Fails unless, in each partition netlist, every load reached from a
scan_in bit through buffers, inverters and lockup latches is a flop pin
that the flop ignores while another of its pins holds a value, and that
pin is driven from the scan_en port through buffers and inverters so
that it holds the value whenever scan_en is low. With the top's netlist
it also fails unless every copy of such a partition takes its scan_en
from the top's scan_en port in the same way, and each of its scan_in
pins from a register through buffers and inverters that drive nothing
else but partition scan_in pins.

At the top it then follows every scan_out pin of every partition copy
forward through buffers, inverters and lockup latches. Each load met
must be a partition scan_in pin, a flop pin held off by the top's
scan_en as above, or a data pin of a flop, whose outputs are then
followed in the same way. The trace fails if it meets any other pin or
an output port other than scan_out, and if a scan_out pin reaches no
scan_out port. A pass shows that, while scan_en is low, what a
partition drives on scan_out is seen only at the top's scan_out ports.
That those ports carry no data in func is the specification's and is
not checked here.
"""

import argparse
import glob
import gzip
import os
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("partitions", nargs="+", metavar="PARTITION_NETLIST")
parser.add_argument("--top", metavar="TOP_NETLIST")
parser.add_argument("--liberty", action="append", metavar="FILE_OR_GLOB",
                    help="cell views (default: the kit's INVBUF and SEQ libraries at TT)")
arguments = parser.parse_args()

failures = []


def fail(message):
    sys.exit(f"scan_false_path: FAIL, {message}")


# ==================================================================
# Boolean functions of Liberty
# ==================================================================
# Precedence from high to low: ! and ', then ^, then & * or a space,
# then | +
class Function:
    token = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^&*|+()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.token.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {self.text!r}")
            self.tokens.append(match[1])
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {self.text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            if self.peek() in ("&", "*"):
                self.take()
            elif self.peek() is None or self.peek() in ("|", "+", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        if self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"cannot read function {self.text!r}")
        else:
            word = self.take()
            if word is None or not re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]", word):
                raise ValueError(f"cannot read function {self.text!r}")
            node = ("value", word)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def names(self, node=None):
        node = node or self.tree
        if node[0] == "value":
            return set() if node[1] in "01" else {node[1]}
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "value":
            return int(node[1]) if node[1] in "01" else values[node[1]]
        if kind == "not":
            return 1 - self.value(values, node[1])
        first, second = self.value(values, node[1]), self.value(values, node[2])
        return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


# ==================================================================
# Liberty views
# ==================================================================
# Only group headers, closing braces and simple attributes are read.
# Tables and other complex attributes hold no braces, so they are
# passed over.
liberty_item = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = {}
    bus_types = {}
    stack = []
    for match in liberty_item.finditer(text):
        if match[1]:
            stack.append((match[1], match[2].strip().strip('"'), {}))
            continue
        if match[0] == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, name, attributes = stack.pop()
            if kind == "type":
                low, high = sorted((int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0))))
                bus_types[name] = list(range(low, high + 1))
            elif kind in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                stack[-1][2].setdefault("pins", []).append((kind, name, attributes))
            elif kind in ("ff", "latch") and stack and stack[-1][0] == "cell":
                stack[-1][2].setdefault("state", []).append((kind, name, attributes))
            elif kind == "cell":
                cells[name] = attributes
            continue
        if stack:
            stack[-1][2][match[3]] = match[4].strip().strip('"')
    if stack:
        raise ValueError(f"{path}: unbalanced braces")

    views = {}
    for name, attributes in cells.items():
        pins = {}
        for kind, pin, pin_attributes in attributes.get("pins", []):
            direction = pin_attributes.get("direction")
            if kind == "bus":
                bits = bus_types.get(pin_attributes.get("bus_type"))
                if bits is None:
                    raise ValueError(f"{path}: bus {name}/{pin} has no known bus_type")
                for index in bits:
                    pins[f"{pin}[{index}]"] = {"direction": direction}
                for _, bit, bit_attributes in pin_attributes.get("pins", []):
                    pins.setdefault(bit, {"direction": direction}).update(bit_attributes)
            else:
                pins[pin] = dict(pin_attributes)
        views[name] = {"pins": pins, "state": attributes.get("state", [])}
    return views


# Buffers, inverters, flops and latches of every flavour in the flow
if arguments.liberty:
    patterns = arguments.liberty
elif os.environ.get("FLOW_HOME"):
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    patterns = [str(kit / f"asap7sc7p5t_{group}_{vt}VT_TT_*.lib*") for group in ("INVBUF", "SEQ")
                for vt in ("L", "R", "SL")]
else:
    fail("FLOW_HOME is not set and no --liberty is given")

library = {}
for pattern in patterns:
    matches = sorted(glob.glob(pattern))
    if not matches:
        fail(f"no Liberty file matches {pattern}")
    for path in matches:
        try:
            library.update(read_liberty(path))
        except (OSError, ValueError) as error:
            fail(str(error))


# ==================================================================
# Cell classes
# ==================================================================
def inputs_of(view):
    return [pin for pin, attributes in view["pins"].items() if attributes.get("direction") == "input"]


def outputs_of(view):
    return [pin for pin, attributes in view["pins"].items() if attributes.get("direction") == "output"]


# A buffer or inverter has one input and one output that follows it
def repeater_sense(view):
    inputs, outputs = inputs_of(view), outputs_of(view)
    if view["state"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    text = view["pins"][outputs[0]].get("function")
    if not text:
        return None
    function = Function(text)
    if function.names() != {inputs[0]}:
        return None
    table = [function.value({inputs[0]: bit}) for bit in (0, 1)]
    return {(0, 1): 0, (1, 0): 1}.get(tuple(table))


# Pin of a flop that its next state ignores while another pin holds a
# value. Returns every such (enable pin, value).
def ignored_while(view, pin):
    flops = [attributes for kind, _, attributes in view["state"] if kind == "ff"]
    if len(flops) != 1:
        return []
    flop = flops[0]
    for key in ("clocked_on", "clocked_on_also", "clear", "preset"):
        if key in flop and pin in Function(flop[key]).names():
            return []
    next_state = Function(flop.get("next_state", "0"))
    others = sorted(next_state.names() - {pin})
    found = []
    for enable in others:
        rest = [name for name in others if name != enable]
        for held in (0, 1):
            ignored = True
            for code in range(1 << len(rest)):
                values = {name: (code >> index) & 1 for index, name in enumerate(rest)}
                values[enable] = held
                if next_state.value({**values, pin: 0}) != next_state.value({**values, pin: 1}):
                    ignored = False
                    break
            if ignored:
                found.append((enable, held))
    return found


# Data pin of a flop: its next state reads the pin, and its clock and
# asynchronous controls do not
def register_data(view, pin):
    flops = [attributes for kind, _, attributes in view["state"] if kind == "ff"]
    if len(flops) != 1 or pin not in Function(flops[0].get("next_state", "0")).names():
        return False
    return not any(key in flops[0] and pin in Function(flops[0][key]).names()
                   for key in ("clocked_on", "clocked_on_also", "clear", "preset"))


# Lockup latch: the data pin of a latch whose outputs carry its state
def latch_data(view):
    latches = [(name, attributes) for kind, name, attributes in view["state"] if kind == "latch"]
    if len(latches) != 1 or "data_in" not in latches[0][1]:
        return None
    names = Function(latches[0][1]["data_in"]).names()
    return names.pop() if len(names) == 1 else None


# ==================================================================
# Netlist reader
# ==================================================================
# The structural Verilog that OpenROAD writes: ports, wires, assigns
# and instances with named pins. Any other statement fails the check.
verilog_token = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ_]+|\d+)|([\[\]():;,.{}=])",
                           re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            fail(str(error))
        self.tokens = []
        position = 0
        line = 1
        while position < len(text):
            match = verilog_token.match(text, position)
            if not match:
                fail(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
            if match.lastindex:
                escaped, word, number, mark = match.groups()
                kind = "name" if escaped or word else "number" if number else "mark"
                value = escaped[1:] if escaped else word or number or mark
                self.tokens.append((kind, value, line, bool(escaped)))
            line += match[0].count("\n")
            position = match.end()
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            self.read_module()

    def error(self, message):
        where = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        fail(f"{self.path}:{where}: {message}")

    def next(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.error(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def read_range(self):
        if self.peek() != "[":
            return None
        self.next("[")
        high = int(self.next()[1])
        self.next(":")
        low = int(self.next()[1])
        self.next("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def read_expression(self, module):
        if self.peek() == "{":
            self.next("{")
            bits = []
            while True:
                bits += self.read_expression(module)
                if self.next()[1] == "}":
                    return bits
        kind, value, _, escaped = self.next()
        if kind == "number":
            if "'" not in value:
                self.error(f"unsized constant {value}")
            size, digits = value.split("'")
            digits = digits[1:].replace("_", "")
            if len(digits) != int(size) or set(digits) - set("01"):
                self.error(f"constant {value} is not a plain binary value")
            return [f"1'b{digit}" for digit in digits]
        if kind != "name":
            self.error(f"expected a net, found {value!r}")
        if escaped:
            base = re.fullmatch(r"(.+)\[\d+\]", value)
            if base and base[1] in module["vectors"]:
                self.error(f"escaped name {value} looks like a bit of the vector {base[1]}")
            return [value]
        selected = self.read_range_or_bit()
        if selected is not None:
            return [f"{value}[{index}]" for index in selected]
        if value in module["vectors"]:
            return [f"{value}[{index}]" for index in module["vectors"][value]]
        return [value]

    def read_range_or_bit(self):
        if self.peek() != "[":
            return None
        self.next("[")
        first = int(self.next()[1])
        if self.peek() == ":":
            self.next(":")
            second = int(self.next()[1])
            self.next("]")
            step = -1 if first >= second else 1
            return list(range(first, second + step, step))
        self.next("]")
        return [first]

    def read_module(self):
        self.next("module")
        name = self.next()[1]
        module = {"ports": {}, "vectors": {}, "assigns": [], "instances": []}
        self.next("(")
        while self.next()[1] != ")":
            pass
        self.next(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.next()
                bits = self.read_range()
                while True:
                    net = self.next()[1]
                    if bits is not None:
                        module["vectors"][net] = bits
                    if word != "wire":
                        for bit in ([f"{net}[{index}]" for index in bits] if bits is not None else [net]):
                            module["ports"][bit] = word
                    if self.next()[1] == ";":
                        break
            elif word == "assign":
                self.next()
                target = self.read_expression(module)
                self.next("=")
                source = self.read_expression(module)
                self.next(";")
                if len(target) != len(source):
                    self.error("assign of unequal widths")
                module["assigns"] += list(zip(target, source))
            elif word is not None and self.tokens[self.position][0] == "name":
                master = self.next()[1]
                instance = self.next()[1]
                self.next("(")
                connections = {}
                while self.peek() != ")":
                    self.next(".")
                    pin = self.next()[1]
                    self.next("(")
                    connections[pin] = self.read_expression(module) if self.peek() != ")" else []
                    self.next(")")
                    if self.peek() == ",":
                        self.next(",")
                self.next(")")
                self.next(";")
                module["instances"].append((master, instance, connections))
            else:
                self.error(f"cannot read statement at {word!r}")
        self.next("endmodule")
        self.modules[name] = module


# ==================================================================
# Connectivity of one module
# ==================================================================
class Design:
    def __init__(self, name, module, partitions):
        self.name = name
        self.parent = {}
        for target, source in module["assigns"]:
            self.parent[self.find(target)] = self.find(source)
        self.ports = {}      # net: [(port bit, direction)]
        for bit, direction in module["ports"].items():
            self.ports.setdefault(self.find(bit), []).append((bit, direction))
        self.pins = {}       # net: [(instance, master, pin, direction)]
        self.cells = {}      # instance: (master, {pin: net})
        for master, instance, connections in module["instances"]:
            names = pin_names(master, partitions)
            nets = {}
            for pin, bits in connections.items():
                if len(bits) == 1 and (names is None or pin in names):
                    bit_pins = [pin]
                elif names is not None and len(bits) == len(vector_pins(names, pin)):
                    bit_pins = vector_pins(names, pin)
                elif names is None:
                    bit_pins = [f"{pin}[?{index}]" for index in range(len(bits))]
                else:
                    fail(f"{name}: {instance}/{pin} connects {len(bits)} bits, its {master} view another count")
                for bit_pin, net in zip(bit_pins, bits):
                    net = self.find(net)
                    direction = names.get(bit_pin) if names is not None else None
                    nets[bit_pin] = net
                    self.pins.setdefault(net, []).append((instance, master, bit_pin, direction))
            self.cells[instance] = (master, nets)

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def net(self, port_bit):
        return self.find(port_bit)

    # The one driver of a net: a port, an instance output or a constant
    def driver(self, net):
        drivers = []
        if net.startswith("1'b"):
            drivers.append(("constant", net))
        drivers += [("port", bit) for bit, direction in self.ports.get(net, []) if direction == "input"]
        for instance, master, pin, direction in self.pins.get(net, []):
            if direction is None:
                return ("unknown", f"{instance}/{pin} ({master}, no view)")
            if direction != "input":
                drivers.append(("pin", (instance, master, pin)))
        if len(drivers) != 1:
            return ("drivers", f"{len(drivers)} drivers on {net}")
        return drivers[0]


def pin_names(master, partitions):
    if master in partitions:
        return partitions[master]["ports"]
    if master in library:
        return {pin: attributes.get("direction") for pin, attributes in library[master]["pins"].items()}
    return None


def vector_pins(names, pin):
    found = []
    for name in names:
        match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
        if match:
            found.append((int(match[1]), name))
    return [name for _, name in sorted(found, reverse=True)]


# ==================================================================
# Tracing
# ==================================================================
def through_repeaters_back(design, net):
    """Driver of a net behind buffers and inverters: (kind, what, inversions, repeaters)."""
    inverted = 0
    count = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        kind, what = design.driver(net)
        if kind != "pin":
            return kind, what, inverted, count
        instance, master, pin = what
        sense = repeater_sense(library[master]) if master in library else None
        if sense is None:
            return kind, what, inverted, count
        master_inputs = inputs_of(library[master])
        net = design.cells[instance][1].get(master_inputs[0])
        if net is None:
            return "open", f"{instance}/{master_inputs[0]}", inverted, count
        inverted ^= sense
        count += 1
    return "loop", net, inverted, count


# Every load behind buffers, inverters and lockup latches. Returns the
# loads met, the output ports met and the problems found.
def loads_forward(design, net):
    loads = []
    ports = []
    problems = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        ports += [bit for bit, direction in design.ports.get(current, []) if direction != "input"]
        for instance, master, pin, direction in design.pins.get(current, []):
            if direction is None:
                problems.append(f"reaches {instance}/{pin}, whose {master} has no view")
                continue
            if direction == "output":
                continue
            view = library.get(master)
            sense = repeater_sense(view) if view else None
            if sense is not None:
                output = design.cells[instance][1].get(outputs_of(view)[0])
                if output is not None:
                    pending.append(output)
                continue
            if view and latch_data(view) == pin:
                pending += [net for name, net in design.cells[instance][1].items()
                            if view["pins"].get(name, {}).get("direction") == "output"]
                continue
            loads.append((instance, master, pin))
    return loads, ports, problems


def describe(kind, what):
    if kind == "pin":
        return f"{what[0]}/{what[2]} ({what[1]})"
    return f"{kind} {what}"


# Why scan_en low fails to hold off a flop pin: None if the flop never
# ignores the pin, an empty list if scan_en low holds it off
def scan_en_reasons(design, instance, master, pin):
    held = ignored_while(library[master], pin) if master in library else []
    if not held:
        return None
    reasons = []
    for enable, value in held:
        enable_net = design.cells[instance][1].get(enable)
        if enable_net is None:
            reasons.append(f"{instance}/{enable} is open")
            continue
        kind, what, inverted, _ = through_repeaters_back(design, enable_net)
        if kind != "port" or what != "scan_en":
            reasons.append(f"{instance}/{enable} is driven by {describe(kind, what)}, not by scan_en")
        elif inverted != value:
            reasons.append(f"{instance}/{enable} is {1 - value} while scan_en is low, so {pin} is taken")
        else:
            return []
    return reasons


def output_nets(design, instance, master):
    view = library[master]
    return [net for pin, net in design.cells[instance][1].items()
            if view["pins"].get(pin, {}).get("direction") == "output"]


def bit_order(text):
    return [int(field) if field.isdigit() else field for field in re.split(r"(\d+)", text)]


# ==================================================================
# Partitions
# ==================================================================
partitions = {}
for path in arguments.partitions:
    netlist = Netlist(path)
    for name, module in netlist.modules.items():
        partitions[name] = module
    if len(netlist.modules) != 1:
        fail(f"{path} holds {len(netlist.modules)} modules, one expected")

for name, module in partitions.items():
    design = Design(name, module, partitions)
    scan_inputs = [bit for bit in module["ports"] if re.fullmatch(r"scan_in(\[\d+\])?", bit)]
    if not scan_inputs:
        failures.append(f"{name} has no scan_in port")
    if module["ports"].get("scan_en") != "input":
        failures.append(f"{name} has no scan_en input")
        continue
    flop_count = 0
    for bit in sorted(scan_inputs, key=bit_order):
        loads, ports, problems = loads_forward(design, design.net(bit))
        failures += [f"{name} {bit} {problem}" for problem in problems]
        failures += [f"{name} {bit} reaches the output port {port}" for port in ports]
        if not loads:
            failures.append(f"{name} {bit} reaches no flop")
        for instance, master, pin in loads:
            reasons = scan_en_reasons(design, instance, master, pin)
            if reasons is None:
                failures.append(f"{name} {bit} reaches {instance}/{pin} ({master}), which is not a scan data pin")
            elif reasons:
                failures += [f"{name} {bit} {reason}" for reason in reasons]
            else:
                flop_count += 1
        print(f"scan_false_path: {name} {bit}: {len(loads)} loads, "
              + ", ".join(f"{instance}/{pin}" for instance, _, pin in loads[:3]) + (" ..." if len(loads) > 3 else ""))
    print(f"scan_false_path: {name}: {len(scan_inputs)} scan inputs, {flop_count} scan data pins held by scan_en")

# ==================================================================
# Top
# ==================================================================
if arguments.top:
    netlist = Netlist(arguments.top)
    if len(netlist.modules) != 1:
        fail(f"{arguments.top} holds {len(netlist.modules)} modules, one expected")
    name, module = next(iter(netlist.modules.items()))
    design = Design(name, module, partitions)
    copies = [(instance, master) for master, instance, _ in module["instances"] if master in partitions]
    if not copies:
        failures.append(f"{name} holds no copy of {', '.join(partitions)}")
    if module["ports"].get("scan_en") != "input":
        failures.append(f"{name} has no scan_en input")
    scan_pins = {(instance, pin) for instance, master in copies
                 for pin in design.cells[instance][1] if re.fullmatch(r"scan_in(\[\d+\])?", pin)}
    sources = set()
    for instance, master in copies:
        nets = design.cells[instance][1]
        if "scan_en" not in nets:
            failures.append(f"{name} {instance}/scan_en is open")
        else:
            kind, what, inverted, count = through_repeaters_back(design, nets["scan_en"])
            if kind != "port" or what != "scan_en" or inverted:
                failures.append(f"{name} {instance}/scan_en is driven by {describe(kind, what)}"
                                + (" inverted" if inverted else "") + ", not by scan_en")
        for pin, net in nets.items():
            if (instance, pin) not in scan_pins:
                continue
            kind, what, inverted, count = through_repeaters_back(design, net)
            if kind != "pin" or not any(state[0] == "ff" for state in library.get(what[1], {}).get("state", [])):
                failures.append(f"{name} {instance}/{pin} is driven by {describe(kind, what)}, not by a register")
                continue
            sources.add(design.cells[what[0]][1][what[2]])
            print(f"scan_false_path: {name} {instance}/{pin} from {describe(kind, what)} through {count} repeaters")
    for source in sorted(sources):
        loads, ports, problems = loads_forward(design, source)
        failures += [f"{name} {problem} from {source}" for problem in problems]
        failures += [f"{name} register net {source} also reaches the output port {port}" for port in ports]
        for instance, master, pin in loads:
            if (instance, pin) not in scan_pins:
                failures.append(f"{name} register net {source} also reaches {instance}/{pin} ({master})")
    print(f"scan_false_path: {name}: {len(copies)} partition copies, {len(scan_pins)} scan inputs "
          f"from {len(sources)} registers")

    # ==============================================================
    # Top, partition scan outputs
    # ==============================================================
    scan_outputs = sorted(((instance, pin, net) for instance, master in copies
                           for pin, net in design.cells[instance][1].items()
                           if re.fullmatch(r"scan_out(\[\d+\])?", pin)),
                          key=lambda item: bit_order(f"{item[0]}/{item[1]}"))
    if copies and not scan_outputs:
        failures.append(f"{name}: no partition copy has a scan_out pin")
    stage_registers = set()
    for instance, pin, net in scan_outputs:
        origin = f"{instance}/{pin}"
        registers = set()
        reached = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            loads, ports, problems = loads_forward(design, current)
            failures += [f"{name} {origin} {problem}" for problem in problems]
            for port in ports:
                if re.fullmatch(r"scan_out\[\d+\]", port):
                    reached.add(port)
                else:
                    failures.append(f"{name} {origin} reaches the output port {port}")
            for load, master, load_pin in loads:
                if (load, load_pin) in scan_pins:
                    continue
                if master in partitions:
                    failures.append(f"{name} {origin} reaches {load}/{load_pin}, an input of {master} "
                                    "other than scan_in")
                    continue
                if scan_en_reasons(design, load, master, load_pin) == []:
                    continue
                if master in library and register_data(library[master], load_pin):
                    registers.add(load)
                    pending += output_nets(design, load, master)
                    continue
                failures.append(f"{name} {origin} reaches {load}/{load_pin} ({master}), which is neither "
                                "a register data pin nor a scan data pin held off by scan_en")
        if not reached:
            failures.append(f"{name} {origin} reaches no scan_out port")
        stage_registers |= registers
        print(f"scan_false_path: {name} {origin}: {len(registers)} register{'s' * (len(registers) != 1)}, to "
              + (", ".join(sorted(reached, key=bit_order)) or "no port"))
    print(f"scan_false_path: {name}: {len(scan_outputs)} scan outputs through "
          f"{len(stage_registers)} registers to the scan_out ports")

if failures:
    for failure in failures[:40]:
        print(f"scan_false_path: {failure}")
    fail(f"{len(failures)} problems")
print("scan_false_path: PASS")
