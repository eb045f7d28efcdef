#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a routed layout."""

import argparse
import gzip
import json
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1


class Failure(Exception):
    pass


# liberty

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # some kits leave the semicolon off a simple attribute at the end of a line
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)
    return TOKEN.findall(text)


def liberty_group(tokens, at):
    """Parse statements up to the closing brace; return (items, next index)."""
    items = []
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            return items, at + 1
        if token == ";":
            at += 1
            continue
        name = token
        at += 1
        if at < len(tokens) and tokens[at] == ":":
            value = []
            at += 1
            while tokens[at] not in (";", "}"):
                value.append(tokens[at])
                at += 1
            items.append(("attr", name, " ".join(value).strip('"')))
            continue
        if at < len(tokens) and tokens[at] == "(":
            args = []
            at += 1
            while tokens[at] != ")":
                if tokens[at] != ",":
                    args.append(tokens[at].strip('"'))
                at += 1
            at += 1
            if at < len(tokens) and tokens[at] == "{":
                body, at = liberty_group(tokens, at + 1)
                items.append(("group", name, args, body))
            else:
                items.append(("complex", name, args))
            continue
        items.append(("word", name))
    return items, at


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', " ").strip()) if value]


class Table:
    def __init__(self, items):
        self.index_1 = [0.0]
        self.index_2 = [0.0]
        self.values = []
        for item in items:
            if item[0] == "complex" and item[1] == "index_1":
                self.index_1 = numbers(",".join(item[2]))
            elif item[0] == "complex" and item[1] == "index_2":
                self.index_2 = numbers(",".join(item[2]))
            elif item[0] == "complex" and item[1] == "values":
                rows = [numbers(row) for row in item[2]]
                self.values = rows

    def lookup(self, first, second):
        if not self.values:
            return 0.0
        if len(self.values) == 1 and len(self.index_1) > 1 and len(self.values[0]) == len(self.index_1):
            return interpolate(self.index_1, self.values[0], first)
        rows = [interpolate(self.index_2, row, second) if len(row) > 1 else row[0] for row in self.values]
        return interpolate(self.index_1, rows, first) if len(rows) > 1 else rows[0]

    def least(self):
        return min(min(row) for row in self.values) if self.values else 0.0


def interpolate(index, values, x):
    if len(index) < 2 or len(values) < 2:
        return values[0]
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= x)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.capacitance = 0.0
        self.clock = False
        self.bus = False
        self.arcs = []  # (related pin, timing type, {table name: Table})


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.state = None  # (first variable, second variable, next state)
        self.storage = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


def liberty_cell(name, items):
    cell = Cell(name)
    for item in items:
        if item[0] == "attr" and item[1] == "area":
            cell.area = float(item[2])
        elif item[0] == "group" and item[1] in ("ff", "latch"):
            next_state = None
            for sub in item[3]:
                if sub[0] == "attr" and sub[1] in ("next_state", "data_in"):
                    next_state = sub[2]
            cell.state = (item[2][0], item[2][1] if len(item[2]) > 1 else None, next_state, item[1])
            cell.storage = True
        elif item[0] == "group" and item[1] == "statetable":
            cell.storage = True
        elif item[0] == "group" and item[1] in ("pin", "bus"):
            for pin_name in item[2]:
                pin = Pin(pin_name)
                liberty_pin(pin, item[3])
                if item[1] == "bus":
                    pin.bus = True
                cell.pins[pin_name] = pin
    return cell


def liberty_pin(pin, items):
    for item in items:
        if item[0] == "attr":
            if item[1] == "direction":
                pin.direction = item[2]
            elif item[1] == "function":
                pin.function = item[2]
            elif item[1] == "capacitance":
                pin.capacitance = float(item[2])
            elif item[1] in ("clock", "clock_gate_clock_pin") and item[2] == "true":
                pin.clock = True
        elif item[0] == "group" and item[1] == "timing":
            related = None
            kind = "combinational"
            tables = {}
            for sub in item[3]:
                if sub[0] == "attr" and sub[1] == "related_pin":
                    related = sub[2]
                elif sub[0] == "attr" and sub[1] == "timing_type":
                    kind = sub[2]
                elif sub[0] == "group":
                    tables[sub[1]] = Table(sub[3])
            pin.arcs.append((related, kind, tables))
        elif item[0] == "group" and item[1] == "pin":
            for sub_name in item[2]:
                sub = Pin(sub_name)
                liberty_pin(sub, item[3])


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', re.M)
    for path in paths:
        text = liberty_text(path)
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            tokens = liberty_tokens(text[start:end])
            items, _ = liberty_group(tokens, 0)
            group = next(item for item in items if item[0] == "group" and item[1] == "cell")
            cells[name] = liberty_cell(name, group[3])
    return cells


# boolean functions of liberty, as python expressions on words of WIDTH bits

def function_expression(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise Failure(f"function {text!r} names {token}, which is no pin")
            value = f"v[{names.index(token)}]"
        else:
            raise Failure(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def product():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    result = alternatives()
    if peek() is not None:
        raise Failure(f"trailing text in function {text!r}")
    return result


def compile_function(text, names):
    return eval(f"lambda v, M=MASK: {function_expression(text, names)}", {"MASK": MASK})


# gate-level verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=~&|^!?#]")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}  # bit name -> direction
        self.port_order = []
        self.buses = {}  # name -> (msb, lsb)
        self.instances = {}  # name -> (cell, {pin: [bits]})
        self.assigns = []  # (lhs bit, rhs bit)


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            break
        else:
            current.append(token)
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            netlist.name = strip_escape(statement[1])
        elif head in ("input", "output", "inout", "wire"):
            declare(netlist, statement)
        elif head == "assign":
            equals = statement.index("=")
            left = bits(netlist, statement[1:equals])
            right = bits(netlist, statement[equals + 1:])
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
        elif head in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "timescale"):
            continue
        else:
            instance(netlist, statement, path)
    if netlist.name is None:
        raise Failure(f"{path}: no module")
    return netlist


def declare(netlist, statement):
    direction = statement[0]
    at = 1
    while at < len(statement) and statement[at] in ("wire", "reg", "logic", "signed"):
        at += 1
    msb = lsb = None
    if at < len(statement) and statement[at] == "[":
        msb, lsb = int(statement[at + 1]), int(statement[at + 3])
        at += 5
    for token in statement[at:]:
        if token == ",":
            continue
        name = strip_escape(token)
        if msb is not None:
            netlist.buses[name] = (msb, lsb)
            names = [f"{name}[{index}]" for index in bus_range(msb, lsb)]
        else:
            names = [name]
        if direction != "wire":
            for bit in names:
                netlist.ports[bit] = direction
                netlist.port_order.append(bit)


def bus_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def bits(netlist, tokens):
    """Bits of an expression, most significant first; constants as '0' and '1'."""
    result = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("{", "}", ","):
            at += 1
            continue
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
            digits = value[1:] if value[0].lower() in "bhdo" else value[2:]
            digits = digits.replace("_", "")
            if any(c in "xXzZ" for c in digits):
                number = 0
            else:
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            result.extend("1" if number >> index & 1 else "0" for index in reversed(range(int(width))))
            at += 1
            continue
        name = strip_escape(token)
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            if tokens[at + 3] == ":":
                msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
                result.extend(f"{name}[{index}]" for index in bus_range(msb, lsb))
                at += 6
            else:
                result.append(f"{name}[{int(tokens[at + 2])}]")
                at += 4
            continue
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            result.extend(f"{name}[{index}]" for index in bus_range(msb, lsb))
        else:
            result.append(name)
        at += 1
    return result


def instance(netlist, statement, path):
    cell = strip_escape(statement[0])
    at = 1
    if statement[at] == "#":
        depth = 0
        while True:
            at += 1
            if statement[at] == "(":
                depth += 1
            elif statement[at] == ")":
                depth -= 1
                if depth == 0:
                    at += 1
                    break
    name = strip_escape(statement[at])
    body = statement[at + 2:-1]
    pins = {}
    at = 0
    while at < len(body):
        if body[at] == ".":
            pin = strip_escape(body[at + 1])
            depth = 0
            end = at + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = bits(netlist, body[at + 3:end])
            at = end + 1
        else:
            at += 1
    if name in netlist.instances:
        raise Failure(f"{path}: instance {name} twice")
    netlist.instances[name] = (cell, pins)


# placement from DEF and cell sizes from LEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_unescape(name):
    return name.replace("\\", "")


def read_def_places(path, sizes):
    """Cell centres and port pin centres in um."""
    places = {}
    masters = {}
    pins = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = def_unescape(statement[1]), statement[2]
                for key in ("PLACED", "FIXED"):
                    if key in statement:
                        at = statement.index(key)
                        x, y = float(statement[at + 2]) / units, float(statement[at + 3]) / units
                        width, height = sizes.get(master, (0.0, 0.0))
                        orient = statement[at + 5]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        places[name] = (x + width / 2, y + height / 2)
                masters[name] = master
            elif section == "PINS" and statement[0] == "-":
                name = def_unescape(statement[1])
                for key in ("PLACED", "FIXED"):
                    if key in statement:
                        at = statement.index(key)
                        pins[name] = (float(statement[at + 2]) / units, float(statement[at + 3]) / units)
            statement = []
    return places, masters, pins


# signature simulation

class Design:
    """A netlist with its drivers and loads, simulated on random words."""

    def __init__(self, netlist, cells, options):
        self.netlist = netlist
        self.cells = cells
        self.options = options
        self.driver = {}  # net -> (instance, pin) or ("<port>", name) or ("<const>", value)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.state = {}  # instance -> kind: register, storage, macro, tie, revision
        self.signature = {}
        self.variables = {}
        self.aliases = {}
        self.renames = {}  # instance -> register name, for spare flops that took a register
        self.supports = {}
        self.build()

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def build(self):
        netlist = self.netlist
        for left, right in netlist.assigns:
            self.aliases[left] = right
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
        for name, (cell_name, pins) in list(netlist.instances.items()):
            cell = self.cells.get(cell_name)
            if cell is None and not pins:
                del netlist.instances[name]
                continue
            if cell is None:
                raise Failure(f"no liberty view of {cell_name} ({name})")
            for pin, nets in pins.items():
                lib_pin = cell.pins.get(pin)
                if lib_pin is None:
                    raise Failure(f"{cell_name} has no pin {pin} ({name})")
                for offset, net in enumerate(nets):
                    if net in ("0", "1"):
                        continue
                    net = self.canonical(net)
                    pin_bit = pin_name(pin, nets, offset)
                    if lib_pin.direction == "output":
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
            self.state[name] = self.classify(name, cell)

    def classify(self, name, cell):
        if re.fullmatch(self.options.revision_ties, name):
            return "revision"
        if cell.state and cell.state[3] == "ff":
            return "register"
        if cell.storage or any(pin.bus for pin in cell.pins.values()):
            return "storage"
        outputs = cell.outputs()
        if not outputs or any(pin.function is None for pin in outputs):
            return "storage"
        if all(pin.function in ("0", "1") for pin in outputs) and not cell.inputs():
            return "tie"
        return "logic"

    def variable(self, name):
        if name not in self.variables:
            generator = random.Random(f"{self.options.seed}:{name}")
            self.variables[name] = generator.getrandbits(WIDTH)
        return self.variables[name]

    def revision_bit(self, name):
        return re.fullmatch(self.options.revision_ties, name).group(1)

    def leaf(self, nets, variable, value):
        """A net whose value comes from one variable (or none, for a constant)."""
        for net in nets:
            if net in ("0", "1"):
                continue
            net = self.canonical(net)
            self.signature[net] = value
            if variable is None:
                self.leaves[net] = (None, 1 if value else 0)
            else:
                word = self.variable(variable)
                self.leaves[net] = (variable, 0 if value == word else 1)
                if value not in (word, word ^ MASK):
                    raise Failure(f"net {net} is neither {variable} nor its complement")

    def simulate(self):
        constants = self.options.constants
        self.leaves = {}
        for net, (source, pin) in list(self.driver.items()):
            if source == "<port>":
                if pin in constants:
                    self.leaf([net], None, MASK if constants[pin] else 0)
                else:
                    self.leaf([net], f"port:{pin}", self.variable(f"port:{pin}"))
        for name, (cell_name, pins) in self.netlist.instances.items():
            kind = self.state[name]
            cell = self.cells[cell_name]
            if kind == "register":
                first, second, _, _ = cell.state
                variable = f"register:{self.renames.get(name, name)}"
                value = self.variable(variable) ^ (MASK if inverted(first) else 0)
                states = {first: value}
                if second:
                    states[second] = value ^ MASK
                for pin in cell.outputs():
                    if pin.name in pins:
                        self.leaf(pins[pin.name], variable, eval_state(pin.function, states))
            elif kind == "revision":
                variable = f"revision:{self.revision_bit(name)}"
                for pin in cell.outputs():
                    if pin.name in pins:
                        self.leaf(pins[pin.name], variable, self.variable(variable))
            elif kind == "tie":
                for pin in cell.outputs():
                    if pin.name in pins:
                        self.leaf(pins[pin.name], None, MASK if pin.function == "1" else 0)
            elif kind == "storage":
                for pin in cell.outputs():
                    for offset, net in enumerate(pins.get(pin.name, [])):
                        variable = f"output:{name}/{pin_name(pin.name, pins[pin.name], offset)}"
                        self.leaf([net], variable, self.variable(variable))
        order = self.logic_order()
        for name in order:
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            for pin in cell.outputs():
                if pin.name not in pins:
                    continue
                names, function = self.compiled(cell, pin)
                values = [self.net_value(pins.get(input_name, ["0"])[0]) for input_name in names]
                self.set_output(pins[pin.name], function(values))
        for net in list(self.aliases):
            self.signature[net] = self.net_value(net)

    def fanin(self, net):
        """Input nets of the logic cell that drives a net, or None at a leaf."""
        source = self.driver.get(net)
        if net in self.leaves or source is None or source[0] == "<port>" or self.state[source[0]] != "logic":
            return None
        cell_name, pins = self.netlist.instances[source[0]]
        return [pins.get(pin.name, ["0"])[0] for pin in self.cells[cell_name].inputs()]

    def support(self, net, limit=None):
        """Variables that a net depends on, or None where they are more than the limit."""
        limit = self.options.exact_limit if limit is None else limit
        supports = self.supports.setdefault(limit, {})
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in supports:
                continue
            inputs = self.fanin(current)
            if inputs is None:
                variable = self.leaves.get(current, (None, 0))[0]
                supports[current] = frozenset([variable]) if variable else frozenset()
                continue
            inputs = [self.canonical(other) for other in inputs if other not in ("0", "1")]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in supports)
                continue
            result = frozenset()
            for other in inputs:
                part = supports[other]
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > limit:
                    result = None
                    break
            supports[current] = result
        return supports[net]

    def exact(self, net, order, fixed=None):
        """The net's value for every assignment of the variables in order (bit j: variable i is bit i of j).

        Variables in fixed hold the value given there.
        """
        fixed = fixed or {}
        width = 1 << len(order)
        mask = (1 << width) - 1
        words = {}
        for index, variable in enumerate(order):
            half = 1 << index
            block = ((1 << half) - 1) << half
            words[variable] = block * (mask // ((1 << (2 * half)) - 1))
        for variable, bit in fixed.items():
            words[variable] = mask if bit else 0
        values = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            inputs = self.fanin(current)
            if inputs is None:
                variable, flip = self.leaves.get(current, (None, 0))
                if variable is None:
                    values[current] = mask if flip else 0
                else:
                    values[current] = words[variable] ^ (mask if flip else 0)
                continue
            inputs = [other if other in ("0", "1") else self.canonical(other) for other in inputs]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in ("0", "1") and other not in values)
                continue
            source = self.driver[current]
            cell_name, pins = self.netlist.instances[source[0]]
            cell = self.cells[cell_name]
            pin = cell.pins[source[1]]
            names, function = self.compiled(cell, pin)
            arguments = [0 if other == "0" else mask if other == "1" else values[other] for other in inputs]
            values[current] = function(arguments, mask)
        return values[net]

    def net_value(self, net):
        if net == "0":
            return 0
        if net == "1":
            return MASK
        return self.signature.get(self.canonical(net), 0)

    def set_output(self, nets, value):
        for net in nets:
            if net not in ("0", "1"):
                self.signature[self.canonical(net)] = value

    compiled_cache = {}

    def compiled(self, cell, pin):
        key = (cell.name, pin.name)
        if key not in Design.compiled_cache:
            names = [input_pin.name for input_pin in cell.inputs()]
            Design.compiled_cache[key] = (names, compile_function(pin.function, names))
        return Design.compiled_cache[key]

    def logic_order(self):
        logic = [name for name, kind in self.state.items() if kind == "logic"]
        waiting = {}
        users = defaultdict(list)
        for name in logic:
            _, pins = self.netlist.instances[name]
            cell = self.cells[self.netlist.instances[name][0]]
            count = 0
            for pin in cell.inputs():
                for net in pins.get(pin.name, []):
                    if net in ("0", "1"):
                        continue
                    source = self.driver.get(self.canonical(net))
                    if source and source[0] in self.state and self.state[source[0]] == "logic":
                        users[source[0]].append(name)
                        count += 1
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            stuck = sorted(name for name in logic if waiting[name] > 0)[:5]
            raise Failure(f"combinational loop through {', '.join(stuck)}")
        return order

    def endpoints(self):
        """Next state of every register, inputs of other storage, output ports."""
        result = {}
        self.endpoint_nets = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            kind = self.state[name]
            cell = self.cells[cell_name]
            if kind == "register":
                if "D" in pins:
                    self.endpoint_nets[f"register:{self.renames.get(name, name)}"] = self.canonical(pins["D"][0])
                first, _, next_state, _ = cell.state
                names = [pin.name for pin in cell.inputs()]
                function = compile_function(next_state, names)
                values = [self.net_value(pins.get(input_name, ["0"])[0]) for input_name in names]
                result[f"register:{self.renames.get(name, name)}"] = function(values) ^ (MASK if inverted(first) else 0)
            elif kind == "storage":
                for pin in cell.inputs():
                    if pin.clock:
                        continue
                    for offset, net in enumerate(pins.get(pin.name, [])):
                        key = f"input:{name}/{pin_name(pin.name, pins[pin.name], offset)}"
                        result[key] = self.net_value(net)
                        if net not in ("0", "1"):
                            self.endpoint_nets[key] = self.canonical(net)
        for bit, direction in self.netlist.ports.items():
            if direction == "output" and not any(re.fullmatch(pattern, bit) for pattern in self.options.ignore_ports):
                result[f"port:{bit}"] = self.net_value(bit)
                self.endpoint_nets[f"port:{bit}"] = self.canonical(bit)
        return result

    def register_input_net(self, name):
        """The net on the data pin of a register."""
        cell_name, pins = self.netlist.instances[name]
        if "D" not in pins:
            raise Failure(f"register {name} ({cell_name}) has no D pin")
        return self.canonical(pins["D"][0])

    def clock_root(self, name):
        """The port or gate output behind the clock pin of a register, through buffers."""
        cell_name, pins = self.netlist.instances[name]
        net = self.canonical(pins["CLK"][0])
        gated = False
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, gated
            if source[0] == "<port>":
                return source[1], gated
            kind = self.state[source[0]]
            cell = self.cells[self.netlist.instances[source[0]][0]]
            if kind == "logic" and len(cell.inputs()) == 1:
                net = self.canonical(self.netlist.instances[source[0]][1][cell.inputs()[0].name][0])
                continue
            if kind == "storage" and any(pin.clock for pin in cell.inputs()):
                gated = True
                clock_pin = next(pin.name for pin in cell.inputs() if pin.clock)
                net = self.canonical(self.netlist.instances[source[0]][1][clock_pin][0])
                continue
            return None, gated
        return None, gated


def pin_name(pin, nets, offset):
    return f"{pin}[{len(nets) - 1 - offset}]" if len(nets) > 1 else pin


def inverted(variable):
    return variable.upper().endswith("N") and not variable.upper().endswith("NN")


def eval_state(function, states):
    if function in states:
        return states[function]
    names = list(states)
    return compile_function(function, names)([states[name] for name in names])


def compare_exactly(first, first_net, second, second_net, limit=None):
    """1 where two nets are equal, -1 where complementary, 0 where neither, None where too wide to tell."""
    limit = first.options.exact_limit if limit is None else limit
    left = first.support(first_net, limit)
    right = second.support(second_net, limit)
    if left is None or right is None or len(left | right) > limit:
        return None
    order = sorted(left | right)
    mask = (1 << (1 << len(order))) - 1
    one = first.exact(first_net, order)
    other = second.exact(second_net, order)
    if one == other:
        return 1
    if one == other ^ mask:
        return -1
    return 0


def constant_exactly(design, net):
    """0 or 1 for a constant net, 'varies' for one that is not, None where too wide to tell."""
    support = design.support(net)
    if support is None:
        return None
    order = sorted(support)
    value = design.exact(net, order)
    if value == 0:
        return 0
    if value == (1 << (1 << len(order))) - 1:
        return 1
    return "varies"


def balanced(value):
    ones = bin(value).count("1")
    return WIDTH // 8 <= ones <= WIDTH - WIDTH // 8


def parse_constants(words):
    constants = {}
    for word in words:
        name, value = word.split("=")
        constants[name] = int(value)
    return constants


def load_design(path, cells, options, label):
    netlist = read_verilog(path)
    design = Design(netlist, cells, options)
    design.simulate()
    print(f"{label}: {len(netlist.instances)} cells, {len(design.signature)} nets simulated ({path})")
    return design


def cell_kinds(paths):
    """Cells with connections; physical cells such as taps have none."""
    kinds = set()
    for path in paths:
        kinds.update(cell for cell, pins in read_verilog(path).instances.values() if pins)
    return kinds


# cone extraction

def cone(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    wanted = cell_kinds([options.synth, options.routed]) | set(options.spare_kinds)
    cells = read_liberty(options.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure(f"no liberty view of {', '.join(missing[:8])}")

    new = load_design(options.synth, cells, options, "resynthesized")
    old = load_design(options.routed, cells, options, "routed")
    sizes = read_lef_sizes(options.lef)
    places, _, pin_places = read_def_places(options.def_file, sizes)

    # changed endpoints
    new_ends = new.endpoints()
    old_ends = old.endpoints()
    changed = []
    proved = 0
    for key, value in sorted(new_ends.items()):
        if key.startswith("register:") and key not in old_ends:
            changed.append((key, "new"))
        elif key not in old_ends:
            raise Failure(f"endpoint {key} of the resynthesized netlist is not in the routed one")
        elif old_ends[key] != value:
            changed.append((key, "changed"))
        elif key in new.endpoint_nets and key in old.endpoint_nets:
            # equal words can hide a change that few inputs reach, such as one
            # address of a decode, so narrow endpoints are compared exactly
            verdict = compare_exactly(new, new.endpoint_nets[key], old, old.endpoint_nets[key],
                                      options.endpoint_limit)
            if verdict == 0:
                changed.append((key, "changed"))
            elif verdict == 1:
                proved += 1
    print(f"endpoints: {len(new_ends)}, {len(changed)} changed, {proved} of the others proved equal exactly")
    removed = sorted(key for key in old_ends if key.startswith("register:") and key not in new_ends
                     and not re.match(r"register:" + options.spare_pattern, key))
    if removed:
        raise Failure(f"registers removed by the change, which spares cannot do: {', '.join(removed[:8])}")
    if not changed:
        raise Failure("the two netlists compute the same functions at every endpoint")

    # cut points in the routed netlist
    clock_nets = set()
    for name, (cell_name, pins) in old.netlist.instances.items():
        cell = cells[cell_name]
        for pin in cell.inputs():
            if pin.clock:
                clock_nets.update(old.canonical(net) for net in pins.get(pin.name, []))
    spare_nets = set()
    for name, (cell_name, pins) in old.netlist.instances.items():
        if re.match(options.spare_pattern, name):
            for nets in pins.values():
                spare_nets.update(old.canonical(net) for net in nets)
    index = defaultdict(list)
    for net, value in old.signature.items():
        net = old.canonical(net)
        if net in clock_nets or net in spare_nets or net not in old.driver:
            continue
        if value in (0, MASK):
            continue
        index[value].append(net)

    def position(design, net):
        source = design.driver.get(net)
        if source is None:
            return None
        if source[0] == "<port>":
            return pin_places.get(source[1])
        return places.get(source[0])

    def endpoint_place(key):
        kind, _, name = key.partition(":")
        if kind == "register" and name in places:
            return places[name]
        if kind == "port":
            return pin_places.get(name)
        return None

    unproven = []

    def choose(current, value, near):
        """The routed net nearest the endpoint that computes the same function, or its complement."""
        candidates = []
        for polarity, key in ((0, value), (1, value ^ MASK)):
            for net in index.get(key, []):
                source = old.driver[net]
                port = source[0] == "<port>"
                place = position(old, net) or near or (0.0, 0.0)
                distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if near else 0.0
                candidates.append((port, distance + 20.0 * polarity, polarity, net))
        for _, _, polarity, net in sorted(candidates):
            verdict = compare_exactly(new, current, old, net)
            if verdict == (-1 if polarity else 1):
                return net, polarity
            if verdict is None and balanced(value):
                unproven.append(current)
                return net, polarity
        return None

    new_cells = {}
    cuts = {}  # new net -> (routed net, polarity)
    constants = {}
    new_registers = {}
    endpoint_nets = {}
    for key, why in changed:
        kind, _, name = key.partition(":")
        if why == "new":
            root, gated = new.clock_root(name)
            if root is None or gated:
                raise Failure(f"new register {name} is not clocked straight from a clock port")
            new_registers[name] = {"clock": root, "cell": new.netlist.instances[name][0]}
    for key, why in changed:
        kind, _, name = key.partition(":")
        near = endpoint_place(key)
        if kind == "register":
            net = new.register_input_net(name)
        elif kind == "port":
            net = new.canonical(name)
        else:
            raise Failure(f"changed endpoint {key} is neither a register nor an output port")
        endpoint_nets[key] = net
        stack = [net]
        while stack:
            current = stack.pop()
            if current in new_cells.values() or current in cuts or current in constants:
                continue
            value = new.signature.get(current, 0)
            if value in (0, MASK):
                constant = constant_exactly(new, current)
                if constant in (0, 1):
                    constants[current] = constant
                    continue
            source = new.driver.get(current)
            if source is None:
                raise Failure(f"net {current} in the cone of {key} has no driver")
            if source[0] != "<port>" and new.state.get(source[0]) == "register" and source[0] in new_registers:
                continue
            found = choose(current, value, near) if value not in (0, MASK) else None
            if found:
                cuts[current] = found
                continue
            if source[0] == "<port>":
                raise Failure(f"port {source[1]} has no net in the routed netlist")
            if new.state[source[0]] == "register" and source[0] not in new_registers:
                raise Failure(f"register output {current} matches no routed net")
            if new.state[source[0]] != "logic":
                raise Failure(f"{source[0]} drives {current}, which matches no routed net")
            new_cells[source[0]] = current
            cell_name, pins = new.netlist.instances[source[0]]
            for pin in cells[cell_name].inputs():
                for input_net in pins.get(pin.name, []):
                    if input_net not in ("0", "1"):
                        stack.append(new.canonical(input_net))
    # a spare flop gives only QN, so the module reads each new register as the
    # complement of its data and inverts where the netlist reads the true value
    for name, register in new_registers.items():
        cell_name, pins = new.netlist.instances[name]
        value = new.variable(f"register:{name}")
        register["outputs"] = {}
        for pin in cells[cell_name].outputs():
            for net in pins.get(pin.name, []):
                net = new.canonical(net)
                if new.loads.get(net):
                    register["outputs"][net] = 1 if new.signature[net] == value else 0

    # the cone as a module
    inputs = {}
    for net, (routed, polarity) in sorted(cuts.items()):
        inputs.setdefault(routed, f"cut_{len(inputs)}")
    for name in sorted(new_registers):
        inputs[f"<register>{name}"] = f"state_{len(inputs)}"
    local = {}
    for net in sorted(set(new_cells.values())):
        local[net] = f"n_{len(local)}"
    outputs = {}
    for key, net in sorted(endpoint_nets.items()):
        outputs[key] = f"end_{len(outputs)}"

    def reference(net):
        if net in ("0", "1"):
            return f"1'b{net}"
        if net in constants:
            return f"1'b{constants[net]}"
        if net in local:
            return local[net]
        if net in cuts:
            routed, polarity = cuts[net]
            return f"(~{inputs[routed]})" if polarity else inputs[routed]
        for name, register in new_registers.items():
            if net in register["outputs"]:
                state_input = inputs[f"<register>{name}"]
                return f"(~{state_input})" if register["outputs"][net] else state_input
        raise Failure(f"net {net} of the cone is neither a cut, a constant nor new logic")

    lines = [f"module {options.module} ("]
    ports = [f"  input {name}" for name in inputs.values()] + [f"  output {name}" for name in outputs.values()]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net, name in local.items():
        lines.append(f"  wire {name};")
    for instance_name, net in sorted(new_cells.items()):
        cell_name, pins = new.netlist.instances[instance_name]
        cell = cells[cell_name]
        output = next(pin for pin in cell.outputs() if pin.name in pins and new.canonical(pins[pin.name][0]) == net)
        names = [pin.name for pin in cell.inputs()]
        references = {}
        for pin in names:
            input_net = pins.get(pin, ["0"])[0]
            references[pin] = reference(input_net if input_net in ("0", "1") else new.canonical(input_net))
        expression = function_verilog(output.function, references)
        lines.append(f"  assign {local[net]} = {expression};")
    for key, name in outputs.items():
        lines.append(f"  assign {name} = {reference(endpoint_nets[key])};")
    lines.append("endmodule")
    (out / "cone.sv").write_text("\n".join(lines) + "\n")

    state = {
        "module": options.module,
        "changed": changed,
        "inputs": inputs,
        "outputs": outputs,
        "endpoint_nets": endpoint_nets,
        "new_registers": new_registers,
        "expected": {name: format(new.signature.get(endpoint_nets[key], 0), "x") for key, name in outputs.items()},
        "input_values": {name: format(input_value(old, new, routed, new_registers), "x") for routed, name in inputs.items()},
        "new_cells": {name: new.netlist.instances[name][0] for name in new_cells},
        "revision_changes": revision_changes(old, new),
        "seed": options.seed,
    }
    (out / "cone.json").write_text(json.dumps(state, indent=1, sort_keys=True) + "\n")

    report = [f"changed endpoints: {len(changed)}"]
    for key, why in changed:
        report.append(f"  {why:8s} {key}")
    report.append(f"cut points: {len(inputs) - len(new_registers)}, {len(set(unproven))} of them matched "
                  f"by simulation alone, being too wide to compare exactly")
    for routed, name in inputs.items():
        if not routed.startswith("<register>"):
            polarity = [cut[1] for cut in cuts.values() if cut[0] == routed]
            report.append(f"  {name} {routed}{' (complement used)' if any(polarity) else ''}")
    report.append(f"new registers: {len(new_registers)}")
    for name, register in sorted(new_registers.items()):
        report.append(f"  {name} ({register['cell']}, {register['clock']})")
    report.append(f"cells above the cut points: {len(new_cells)}")
    for name in sorted(new_cells):
        report.append(f"  {name} ({new.netlist.instances[name][0]})")
    for bit, change in sorted(state["revision_changes"].items()):
        report.append(f"revision bit {bit}: loads move from {change['from']} to {change['to']}")
    (out / "cone.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def input_value(old, new, routed, new_registers):
    if routed.startswith("<register>"):
        return new.variable(f"register:{routed[len('<register>'):]}") ^ MASK
    return old.signature[routed]


def revision_changes(old, new):
    """Bits whose loads move from one tie of the revision wrapper to the other."""
    def loaded(design):
        result = {}
        for name, kind in design.state.items():
            if kind != "revision":
                continue
            cell_name, pins = design.netlist.instances[name]
            for nets in pins.values():
                for net in nets:
                    if design.loads.get(design.canonical(net)):
                        result[design.revision_bit(name)] = name
        return result
    before = loaded(old)
    after = loaded(new)
    changes = {}
    for bit, name in after.items():
        if before.get(bit) != name:
            if bit not in before:
                raise Failure(f"revision bit {bit} has no loaded tie in the routed netlist")
            changes[bit] = {"from": before[bit], "to": name}
    return changes


def read_cone(path):
    """The assignments of a written cone, as python expressions on words."""
    assigns = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*assign (\w+) = (.*);$", line)
        if match:
            expression = match.group(2).replace("1'b1", "M").replace("1'b0", "0").replace("~", "M ^ ")
            assigns[match.group(1)] = expression
    return assigns


def cone_support(assigns, net):
    names = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in assigns:
            stack.extend(word for word in re.findall(r"[A-Za-z_]\w*", assigns[current]) if word != "M")
        else:
            names.add(current)
    return names


def cone_exact(assigns, net, order, fixed=None):
    width = 1 << len(order)
    mask = (1 << width) - 1
    values = {}
    for index, variable in enumerate(order):
        half = 1 << index
        values[variable] = (((1 << half) - 1) << half) * (mask // ((1 << (2 * half)) - 1))
    for variable, bit in (fixed or {}).items():
        values[variable] = mask if bit else 0

    def value(name):
        if name not in values:
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: "M" if match.group(0) == "M" else f"value('{match.group(0)}')",
                                assigns[name])
            values[name] = eval(expression, {"value": value, "M": mask})
        return values[name]

    return value(net)


def function_verilog(function, references):
    names = list(references)
    python = function_expression(function, names)
    python = python.replace("M ^ ", "~")
    for index, name in enumerate(names):
        python = python.replace(f"v[{index}]", references[name])
    return python.replace("(M)", "1'b1").replace(" M", " 1'b1")


# mapped cone: check, spares, hold, edits

class Spare:
    def __init__(self, name, master, place):
        self.name = name
        self.master = master
        self.place = place
        self.clock = None
        self.used = False


class Edits:
    def __init__(self):
        self.lines = []
        self.nets = set()

    def new_net(self, name):
        base = name
        count = 1
        while name in self.nets:
            count += 1
            name = f"{base}_{count}"
        self.nets.add(name)
        self.lines.append(("net", name))
        return name

    def connect(self, instance, pin, net):
        self.lines.append(("connect", instance, pin, net))

    def disconnect(self, instance, pin):
        self.lines.append(("disconnect", instance, pin))

    def revision(self, bit, low, high):
        self.lines.append(("revision", bit, low, high))

    def write(self, path):
        with open(path, "w") as stream:
            for line in self.lines:
                stream.write(" ".join("{" + word + "}" for word in line) + "\n")


def place_cells(options):
    out = Path(options.out)
    state = json.loads((out / "cone.json").read_text())
    wanted = cell_kinds([options.routed, options.mapped]) | set(options.spare_kinds)
    cells = read_liberty(options.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure(f"no liberty view of {', '.join(missing[:8])}")

    # the mapped module computes the cone
    mapped = read_verilog(options.mapped)
    if mapped.name != state["module"]:
        raise Failure(f"{options.mapped} holds module {mapped.name}, not {state['module']}")
    foreign = sorted({cell for cell, _ in mapped.instances.values()} - set(options.spare_kinds))
    if foreign:
        raise Failure(f"the mapped cone uses cells of no spare kind: {', '.join(foreign)}")
    module = Design(mapped, cells, options)
    for name, value in state["input_values"].items():
        module.variables[f"port:{name}"] = int(value, 16)
    module.simulate()
    wrong = sorted(name for name, value in state["expected"].items() if module.net_value(name) != int(value, 16))
    # a decode that few inputs reach can differ unseen by the words, so each
    # narrow output is also compared with the written cone over all its inputs
    # Wider outputs are split into cofactors on their first variables.
    assigns = read_cone(out / "cone.sv")
    exact = 0
    limit = options.exact_limit
    for name in state["expected"]:
        support = cone_support(assigns, name)
        mapped_support = module.support(module.canonical(name), limit + options.cofactor_limit)
        if mapped_support is None:
            continue
        variables = sorted(support | {variable[len("port:"):] for variable in mapped_support})
        if len(variables) > limit + options.cofactor_limit:
            continue
        split = max(0, len(variables) - limit)
        outer, order = variables[:split], variables[split:]
        for number in range(1 << split):
            fixed = {variable: number >> index & 1 for index, variable in enumerate(outer)}
            written = cone_exact(assigns, name, order, fixed)
            found = module.exact(module.canonical(name), [f"port:{variable}" for variable in order],
                                 {f"port:{variable}": bit for variable, bit in fixed.items()})
            if written != found:
                wrong.append(name)
                break
        exact += 1
    if wrong:
        raise Failure(f"the mapped cone differs from the change at {', '.join(sorted(set(wrong)))}")
    print(f"mapped cone: {len(mapped.instances)} cells, equal to the change at all {len(state['expected'])} outputs, "
          f"{exact} of them compared over all their inputs")

    # the routed layout and its free spares
    old = Design(read_verilog(options.routed), cells, options)
    sizes = read_lef_sizes(options.lef)
    places, _, pin_places = read_def_places(options.def_file, sizes)
    spares = free_spares(old, cells, places, options)
    free = defaultdict(int)
    for spare in spares.values():
        free[spare.master] += 1
    print("free spares: " + ", ".join(f"{count} {master}" for master, count in sorted(free.items())))

    inputs = {name: routed for routed, name in state["inputs"].items()}
    outputs = state["outputs"]
    gates = {}
    users = defaultdict(list)
    driver = {}
    for name, (cell_name, pins) in sorted(mapped.instances.items()):
        connections = {}
        for pin, nets in pins.items():
            net = nets[0]
            connections[pin] = net if net in ("0", "1") else module.canonical(net)
            if cells[cell_name].pins[pin].direction == "output":
                driver[connections[pin]] = name
            elif net not in ("0", "1"):
                users[connections[pin]].append(name)
        gates[name] = (cells[cell_name], connections)

    def source_place(routed):
        source = old.driver.get(routed)
        if source is None:
            return None
        if source[0] == "<port>":
            return pin_places.get(source[1])
        return places.get(source[0])

    # fixed points of each module net: the cut net's driver, the endpoint
    fixed = defaultdict(list)
    for name, routed in inputs.items():
        if not routed.startswith("<register>") and source_place(routed):
            fixed[name].append(source_place(routed))
    for key, name in outputs.items():
        kind, _, target = key.partition(":")
        net = module.canonical(name)
        if kind == "port":
            fixed[net].append(pin_places[target])
        elif target not in state["new_registers"]:
            if target not in places:
                raise Failure(f"register {target} is not placed in the layout")
            fixed[net].append(places[target])

    edits = Edits()
    record = []
    layout_net = {}
    assigned = {}

    def take(master, near, role, clock=None):
        spare = nearest(spares, master, near, clock)
        if spare is None:
            raise Failure(f"no free {master}{' on ' + clock if clock else ''} left for {role}")
        spare.used = True
        record.append((spare, role))
        return spare

    def reached(net):
        """Fixed points that a module net reaches through the mapped gates."""
        points = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            points += fixed.get(current, [])
            around = list(users.get(current, []))
            if current in driver:
                around.append(driver[current])
            for gate in around:
                for other in gates[gate][1].values():
                    if other not in seen and other not in ("0", "1"):
                        seen.add(other)
                        stack.append(other)
        return points

    # Spares are taken in this order: the flops of new registers, which must
    # sit on their own clock's tree; the port buffers, whose place the pin
    # sets; then, one at a time, the gate with most pins on placed cells, so
    # that each choice rests on known points and the cone fills in from its
    # fixed ends.
    flops = {}
    for register, info in sorted(state["new_registers"].items()):
        state_net = next(name for name, routed in inputs.items() if routed == f"<register>{register}")
        end_net = module.canonical(outputs[f"register:{register}"])
        flop = take(options.spare_flop, centroid(reached(state_net) + reached(end_net)), f"register {register}",
                    clock=info["clock"])
        flops[register] = flop
        fixed[state_net].append(flop.place)
        fixed[end_net].append(flop.place)
        layout_net[state_net] = edits.new_net(f"eco_{register_label(register)}_qn")
        edits.connect(flop.name, "QN", layout_net[state_net])

    for name, routed in sorted(inputs.items()):
        if routed.startswith("<register>"):
            continue
        source = old.driver.get(routed)
        if source and source[0] == "<port>":
            buffer = take(options.port_buffer, pin_places[source[1]], f"load of port {source[1]}")
            layout_net[name] = edits.new_net(f"eco_{net_label(source[1])}_in")
            edits.connect(buffer.name, "A", routed)
            edits.connect(buffer.name, "Y", layout_net[name])
            fixed[name] = [buffer.place]
        else:
            layout_net[name] = routed

    port_drivers = {}
    for key, name in sorted(outputs.items()):
        kind, _, port = key.partition(":")
        if kind == "port":
            port_drivers[port] = take(options.port_buffer, pin_places[port], f"driver of port {port}")

    pending = set(gates)
    while pending:
        def known(gate):
            points = []
            for net in gates[gate][1].values():
                points += fixed.get(net, [])
                around = users.get(net, []) + ([driver[net]] if net in driver else [])
                points += [assigned[other].place for other in around if other in assigned and other != gate]
            return points
        gate = max(sorted(pending), key=lambda name: len(known(name)))
        points = known(gate)
        assigned[gate] = take(gates[gate][0].name, centroid(points), f"cone gate {gate}")
        pending.discard(gate)
    for number, net in enumerate(sorted(driver)):
        layout_net[net] = edits.new_net(f"eco_n{number}")

    # hold at the fast corner
    padding = hold_padding(state, inputs, outputs, gates, users, assigned, fixed, module, old,
                           Delays(cells, options), options)
    for name, chain in sorted(padding.items()):
        net = layout_net[name]
        points = fixed.get(name, []) + [assigned[gate].place for gate in users.get(name, [])]
        for step, master in enumerate(chain):
            cell = take(master, centroid(points), f"hold delay on {describe(inputs[name])}")
            delayed = edits.new_net(f"eco_{net_label(name)}_delay{step}")
            edits.connect(cell.name, "A", net)
            edits.connect(cell.name, "Y", delayed)
            net = delayed
        layout_net[name] = net

    def layout(net):
        if net in layout_net:
            return layout_net[net]
        raise Failure(f"module net {net} has no net in the layout")

    # pins of the cone gates
    for gate, (cell, connections) in sorted(gates.items()):
        for pin, net in sorted(connections.items()):
            if net == "0":
                continue
            if net == "1":
                raise Failure(f"{gate} needs a constant 1, which no spare tie gives")
            edits.connect(assigned[gate].name, pin, layout(net))

    # endpoints
    for key, name in sorted(outputs.items()):
        kind, _, target = key.partition(":")
        net = layout(module.canonical(name))
        if kind == "register" and target in flops:
            edits.connect(flops[target].name, "D", net)
        elif kind == "register":
            edits.connect(target, "D", net)
        else:
            buffer = port_drivers[target]
            previous = old.driver.get(target)
            if previous and previous[0] != "<port>":
                edits.disconnect(previous[0], previous[1])
            edits.connect(buffer.name, "A", net)
            edits.connect(buffer.name, "Y", target)

    # revision bits move last, so that new loads of a tie net move with the old ones
    for bit, change in sorted(state["revision_changes"].items()):
        edits.revision(bit, change["from"], change["to"])

    edits.write(out / "edits.txt")
    (out / "registers.json").write_text(json.dumps({flop.name: register for register, flop in flops.items()},
                                                   indent=1, sort_keys=True) + "\n")
    write_record(out / "spares.rst", record, edits, state)
    used = defaultdict(int)
    for spare, _ in record:
        used[spare.master] += 1
    print("spares used: " + ", ".join(f"{count} {master}" for master, count in sorted(used.items())))
    print(f"edits: {len(edits.lines)} lines in {out / 'edits.txt'}, record in {out / 'spares.rst'}")


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def nearest(spares, master, near, clock=None):
    best = None
    for spare in spares.values():
        if spare.used or spare.master != master:
            continue
        if clock is not None and spare.clock != clock:
            continue
        distance = abs(spare.place[0] - near[0]) + abs(spare.place[1] - near[1]) if near else 0.0
        key = (distance, spare.name)
        if best is None or key < best[0]:
            best = (key, spare)
    return best[1] if best else None


def free_spares(old, cells, places, options):
    """Spares whose outputs drive nothing, with the clock of each spare flop."""
    spares = {}
    for name, (cell_name, pins) in old.netlist.instances.items():
        if not re.match(options.spare_pattern, name) or name.endswith("_tie"):
            continue
        cell = cells[cell_name]
        loaded = any(old.loads.get(old.canonical(net)) for pin in cell.outputs()
                     for net in pins.get(pin.name, []) if net not in ("0", "1"))
        if loaded:
            continue
        if name not in places:
            raise Failure(f"spare {name} is not placed in the layout")
        spare = Spare(name, cell_name, places[name])
        if cell.state:
            root, gated = old.clock_root(name)
            spare.clock = None if gated else root
        spares[name] = spare
    if not spares:
        raise Failure(f"no free spare matches {options.spare_pattern}")
    return spares


def describe(routed):
    if routed.startswith("<register>"):
        return f"the output of {routed[len('<register>'):]}"
    return routed


def register_label(name):
    return net_label(name.split("$")[0].split(".")[-1])


def net_label(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def write_record(path, record, edits, state):
    connections = defaultdict(list)
    for line in edits.lines:
        if line[0] == "connect":
            connections[line[1]].append(f"{line[2]} {line[3]}")
    spare_names = {spare.name for spare, _ in record}
    lines = ["Spare cells of the change", "=========================", ""]
    lines.append(f"The change takes {len(record)} spare cells. Each place is the cell's centre in um, and each "
                 "connection gives a pin and the net that it joins.")
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    rows = [("spare", "cell", "place", "role", "connections")]
    for spare, role in record:
        rows.append((spare.name, spare.master, f"{spare.place[0]:.2f}, {spare.place[1]:.2f}", role,
                     ", ".join(connections[spare.name])))
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    existing = [line for line in edits.lines if line[0] in ("connect", "disconnect") and line[1] not in spare_names]
    if existing:
        lines += ["", "Existing pins", "-------------", ""]
        for line in existing:
            if line[0] == "connect":
                lines.append(f"* ``{line[1]}/{line[2]}`` moves to ``{line[3]}``.")
            else:
                lines.append(f"* ``{line[1]}/{line[2]}`` is disconnected.")
    if state["revision_changes"]:
        lines += ["", "Revision bits", "-------------", ""]
        for bit, change in sorted(state["revision_changes"].items()):
            lines.append(f"The loads of bit {bit} move from ``{change['from']}`` to ``{change['to']}``.")
    Path(path).write_text("\n".join(lines) + "\n")


# delays at the fast corner

class Delays:
    def __init__(self, cells, options):
        self.cells = cells
        self.slew = options.input_slew
        self.wire = options.wire_capacitance

    def arc(self, cell_name, load):
        """Least delay of any arc of the cell into a load."""
        best = None
        for pin in self.cells[cell_name].outputs():
            for _, kind, tables in pin.arcs:
                if kind not in ("combinational", "rising_edge"):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    if table in tables:
                        value = tables[table].lookup(self.slew, load)
                        best = value if best is None else min(best, value)
        if best is None:
            raise Failure(f"{cell_name} has no delay table")
        return best

    def least(self, cell_name):
        """Least delay that the cell's tables hold, a bound for any use."""
        best = None
        for pin in self.cells[cell_name].outputs():
            for _, kind, tables in pin.arcs:
                if kind not in ("combinational", "rising_edge"):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    if table in tables:
                        best = tables[table].least() if best is None else min(best, tables[table].least())
        return best or 0.0

    def hold(self, cell_name, pin_name):
        worst = None
        for _, kind, tables in self.cells[cell_name].pins[pin_name].arcs:
            if kind.startswith("hold"):
                for table in ("rise_constraint", "fall_constraint"):
                    if table in tables:
                        value = tables[table].lookup(self.slew, self.slew)
                        worst = value if worst is None else max(worst, value)
        if worst is None:
            raise Failure(f"{cell_name}/{pin_name} has no hold table")
        return worst

    def capacitance(self, cell_name, pin_name):
        return self.cells[cell_name].pins[pin_name].capacitance


def hold_padding(state, inputs, outputs, gates, users, assigned, fixed, module, old, delays, options):
    """Delay cells for each cone input whose shortest path reaches a register early at the fast corner."""

    arrival = {}

    def least_arrival(net, depth=0):
        if net in arrival:
            return arrival[net]
        source = old.driver.get(net)
        value = 0.0
        if source and source[0] != "<port>":
            kind = old.state[source[0]]
            cell_name, pins = old.netlist.instances[source[0]]
            if kind == "register":
                value = delays.least(cell_name)
            elif kind == "logic" and depth < 400:
                nets = [old.canonical(pins[pin.name][0]) for pin in old.cells[cell_name].inputs()
                        if pin.name in pins and pins[pin.name][0] not in ("0", "1")]
                value = delays.least(cell_name) + min((least_arrival(other, depth + 1) for other in nets), default=0.0)
        arrival[net] = value
        return value

    start = {}
    for name, routed in inputs.items():
        if routed.startswith("<register>"):
            start[name] = delays.least(options.spare_flop)
            continue
        start[name] = least_arrival(routed)
        source = old.driver.get(routed)
        if source and source[0] == "<port>":
            start[name] += delays.arc(options.port_buffer, delays.capacitance(options.port_buffer, "A"))

    def gate_delay(gate):
        cell, connections = gates[gate]
        output = next(pin.name for pin in cell.outputs() if pin.name in connections)
        net = connections[output]
        load = 0.0
        for user in users.get(net, []):
            user_cell, user_connections = gates[user]
            load += sum(delays.capacitance(user_cell.name, pin) for pin, other in user_connections.items() if other == net)
            other_place = assigned[user].place
            load += delays.wire * (abs(other_place[0] - assigned[gate].place[0]) + abs(other_place[1] - assigned[gate].place[1]))
        for point in fixed.get(net, []):
            load += delays.capacitance(options.spare_flop, "D")
            load += delays.wire * (abs(point[0] - assigned[gate].place[0]) + abs(point[1] - assigned[gate].place[1]))
        return delays.arc(cell.name, load), net

    order = []
    ready = set(inputs)
    waiting = dict(gates)
    while waiting:
        progress = [gate for gate in sorted(waiting) if all(
            net in ready or net in ("0", "1") for pin, net in waiting[gate][1].items()
            if waiting[gate][0].pins[pin].direction != "output")]
        if not progress:
            raise Failure("the mapped cone has a loop")
        for gate in progress:
            order.append(gate)
            ready.update(net for pin, net in gates[gate][1].items() if gates[gate][0].pins[pin].direction == "output")
            del waiting[gate]

    required = delays.hold(options.spare_flop, "D") + options.hold_uncertainty + options.hold_spread
    kinds = sorted(options.delay_cells, key=lambda master: delays.arc(master, delays.capacitance(master, "A")))
    padding = {}
    for name in sorted(inputs):
        least = {name: start[name]}
        for gate in order:
            reached = [least[net] for pin, net in gates[gate][1].items() if net in least
                       and gates[gate][0].pins[pin].direction != "output"]
            if reached:
                delay, net = gate_delay(gate)
                least[net] = min(least.get(net, math.inf), min(reached) + delay)
        deficit = 0.0
        for key, output in outputs.items():
            net = module.canonical(output)
            if key.startswith("register:") and net in least:
                deficit = max(deficit, required - least[net])
        if deficit <= 0:
            continue
        chain = []
        remaining = deficit
        while remaining > 0:
            delay = {master: delays.arc(master, delays.capacitance(master, "A")) for master in kinds}
            master = next((master for master in kinds if delay[master] >= remaining), kinds[-1])
            chain.append(master)
            remaining -= delay[master]
        padding[name] = chain
        print(f"hold: {describe(inputs[name])} reaches a register {deficit:.1f} ps early at the fast corner by estimate, "
              f"padded with {', '.join(chain)}")
    return padding


# the changed layout against the changed RTL's netlist

def check(options):
    wanted = cell_kinds([options.synth, options.routed])
    cells = read_liberty(options.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure(f"no liberty view of {', '.join(missing[:8])}")
    new = load_design(options.synth, cells, options, "resynthesized")
    netlist = read_verilog(options.routed)
    layout = Design(netlist, cells, options)
    layout.renames = json.loads(Path(options.registers).read_text())
    layout.simulate()
    print(f"changed layout: {len(netlist.instances)} cells, {len(layout.renames)} spare flops as registers")
    expected = new.endpoints()
    found = layout.endpoints()
    missing = sorted(set(expected) - set(found))
    differ = sorted(key for key in expected if key in found and found[key] != expected[key])
    exact = 0
    for key in sorted(set(expected) & set(found)):
        if key in differ or key not in new.endpoint_nets or key not in layout.endpoint_nets:
            continue
        verdict = compare_exactly(new, new.endpoint_nets[key], layout, layout.endpoint_nets[key], options.endpoint_limit)
        if verdict == 0:
            differ.append(key)
        elif verdict == 1:
            exact += 1
    print(f"endpoints compared over all their inputs: {exact}")
    for key in missing[:20]:
        print(f"  missing   {key}")
    for key in differ[:20]:
        print(f"  different {key}")
    print(f"endpoints: {len(expected)}, {len(missing)} missing, {len(differ)} different")
    if missing or differ:
        raise Failure("the changed layout does not compute the changed netlist")


# nets whose wiring changed

def def_routes(path):
    routes = {}
    section = None
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                name = (section, def_unescape(stripped.split()[1]))
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                routing = " ".join(text)
                found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", routing)
                # the wire type is no part of the shapes
                shapes = re.sub(r"\b(ROUTED|FIXED|COVER|NOSHIELD)\b", "", routing[found.start():]) if found else ""
                routes[name] = " ".join(shapes.split())
                name = None
    return routes


def compare_routes(options):
    before = def_routes(options.before)
    after = def_routes(options.after)
    touched = {def_unescape(name) for name in Path(options.touched).read_text().split()}
    changed = []
    for key in sorted(set(before) | set(after)):
        if before.get(key) != after.get(key):
            changed.append(key)
    lines = []
    others = [key for key in changed if key[1] not in touched]
    lines.append(f"nets with changed wiring: {len(changed)}, of them {len(others)} not touched by the edits")
    for section, name in changed:
        mark = "edited" if name in touched else "moved by the router"
        lines.append(f"  {section.lower():11s} {name} ({mark})")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(lines[0])
    for line in lines[1:]:
        if "moved by the router" in line:
            print(line)


# command line

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--routed", required=True, help="netlist of the routed layout")
        command.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
        command.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for cell sizes")
        command.add_argument("--liberty", nargs="+", required=True, help="Liberty files, fast corner")
        command.add_argument("--out", required=True, help="folder for the cone, edits and record")
        command.add_argument("--constant", nargs="*", default=["scan_en=0"])
        command.add_argument("--ignore-port", dest="ignore_ports", nargs="*", default=[r"scan_out\[\d+\]"])
        command.add_argument("--revision-ties", default=r"u_csr\.u_revision\.g_bit\[(\d+)\]\.u_(?:low|high)")
        command.add_argument("--spare-pattern", default=r"spare_")
        command.add_argument("--spare-kinds", nargs="+", default=[
            "INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L",
            "OAI21x1_ASAP7_75t_L", "XOR2x2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "HB1xp67_ASAP7_75t_R",
            "HB3xp67_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"])
        command.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_R")
        command.add_argument("--port-buffer", default="BUFx4_ASAP7_75t_L")
        command.add_argument("--module", default="eco_cone")
        command.add_argument("--seed", default="1")
        command.add_argument("--exact-limit", dest="exact_limit", type=int, default=20,
                             help="most variables of a cut point that is compared over all its inputs")
        command.add_argument("--endpoint-limit", dest="endpoint_limit", type=int, default=14,
                             help="the same for endpoints, which are many")

    command = commands.add_parser("cone", help="find the changed logic and write it as a module")
    common(command)
    command.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")

    command = commands.add_parser("place", help="check the mapped cone and assign it to spares")
    common(command)
    command.add_argument("--mapped", required=True, help="the cone mapped onto spare kinds")
    command.add_argument("--cofactor-limit", dest="cofactor_limit", type=int, default=12,
                         help="most variables beyond the exact limit that a mapped output is split on")
    command.add_argument("--delay-cells", dest="delay_cells", nargs="+",
                         default=["HB1xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R"])
    command.add_argument("--hold-uncertainty", type=float, default=10.0, help="ps, the hold uncertainty")
    command.add_argument("--hold-spread", type=float, default=35.0,
                         help="ps, the derate spread between launch and capture clock paths at the fast corner")
    command.add_argument("--input-slew", type=float, default=10.0, help="ps at the fast corner")
    command.add_argument("--wire-capacitance", type=float, default=0.17,
                         help="fF per um, the kit's estimate for signal wires")

    command = commands.add_parser("check", help="compare the changed layout's netlist with the changed RTL's")
    command.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    command.add_argument("--routed", required=True, help="netlist of the changed layout")
    command.add_argument("--registers", required=True, help="spare flops that took new registers, from place")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--constant", nargs="*", default=["scan_en=0"])
    command.add_argument("--ignore-port", dest="ignore_ports", nargs="*", default=[r"scan_out\[\d+\]"])
    command.add_argument("--revision-ties", default=r"u_csr\.u_revision\.g_bit\[(\d+)\]\.u_(?:low|high)")
    command.add_argument("--seed", default="2")
    command.add_argument("--exact-limit", dest="exact_limit", type=int, default=20)
    command.add_argument("--endpoint-limit", dest="endpoint_limit", type=int, default=14)

    command = commands.add_parser("routes", help="list the nets whose wiring differs between two DEF files")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--touched", required=True, help="the nets that the edits touched, one a line")
    command.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        if options.command == "routes":
            compare_routes(options)
            return 0
        options.constants = parse_constants(options.constant)
        if options.command == "cone":
            cone(options)
        elif options.command == "check":
            check(options)
        else:
            place_cells(options)
    except Failure as failure:
        print(f"eco_patch: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
