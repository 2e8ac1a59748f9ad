#!/usr/bin/env python3
# Scan input isolation in the functional mode, on the linked gate-level netlists

import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PROGRAM = "check_scan_isolation"


class Failure(Exception):
    pass


# Liberty

class LibraryPin:
    def __init__(self):
        self.direction = None
        self.function = None
        self.bus = False


class LibraryCell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.pins = {}
        self.states = []
        self.other_state = False
        self.role = None


LIBERTY_BRACES = re.compile(r"[{}]")
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
LIBERTY_CELL = re.compile(r"cell\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{")


def read_text(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


# Only the cells that the netlists use are read, each from its header to its closing brace
def read_liberty(path, cells, wanted):
    text = LIBERTY_COMMENT.sub(" ", read_text(path))
    found = 0
    for header in LIBERTY_CELL.finditer(text):
        name = header.group(1)
        if header.start() > 0 and (text[header.start() - 1].isalnum() or text[header.start() - 1] == "_"):
            continue
        found += 1
        if name in wanted:
            cells[name] = read_cell(path, name, text, header.start())
    if not found:
        raise Failure(f"{path}: no cells")
    return found


def read_cell(path, name, text, start):
    cell = LibraryCell(name, path)
    stack = [("library", [], None, None)]
    position = start
    for match in LIBERTY_BRACES.finditer(text, start):
        body, brace, position = text[position:match.start()], match.group(), match.end()
        cut = body.rfind(";") + 1
        statements, header = body[:cut], body[cut:]
        if "direction" in statements or "function" in statements or "next_state" in statements:
            apply_attributes(stack, statements)
        if brace == "{":
            group = LIBERTY_HEADER.search(header)
            if group is None:
                raise Failure(f"{path}: group without a header in cell {name} near {header.strip()[-60:]!r}")
            kind = group.group(1)
            names = [word.strip().strip('"') for word in group.group(2).split(",")]
            parent = stack[-1]
            owner = parent[3]
            target = None
            if len(stack) == 1:
                owner = target = cell
            # Pins of a test_cell, the non-scan view of a scan flop, must not replace the cell's own
            elif kind in ("pin", "bus", "bundle") and parent[0] in ("cell", "bus", "bundle"):
                target = []
                for word in names:
                    pin = owner.pins.setdefault(word, LibraryPin())
                    pin.bus = pin.bus or kind != "pin"
                    if parent[0] != "cell":
                        pin.direction = owner.pins[parent[1][0]].direction
                    target.append(pin)
            elif kind == "ff" and parent[0] == "cell":
                target = [names, None]
                owner.states.append(target)
            elif kind in ("latch", "statetable", "ff_bank", "latch_bank") and parent[0] == "cell":
                owner.other_state = True
            stack.append((kind, names, target, owner))
        elif brace == "}":
            stack.pop()
            if len(stack) == 1:
                return cell
    raise Failure(f"{path}: cell {name} has no closing brace")


def apply_attributes(stack, statements):
    kind, _, target, _ = stack[-1]
    if target is None:
        return
    for name, value in LIBERTY_ATTRIBUTE.findall(statements):
        value = value.strip('"').strip()
        if kind in ("pin", "bus", "bundle"):
            for pin in target:
                if name == "direction":
                    pin.direction = value
                elif name == "function":
                    pin.function = value
        elif kind == "ff" and name == "next_state":
            target[1] = value


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise Failure(f"cannot read the Liberty function {text!r}")
        position = match.end()
        name, constant, operator = match.groups()
        tokens.append(("name", name) if name else ("constant", int(constant)) if constant else ("op", operator))
    expression, position = parse_or(tokens, 0)
    if position != len(tokens):
        raise Failure(f"cannot read the Liberty function {text!r}")
    return expression


def parse_or(tokens, position):
    left, position = parse_and(tokens, position)
    while position < len(tokens) and tokens[position] in (("op", "+"), ("op", "|")):
        right, position = parse_and(tokens, position + 1)
        left = ("or", left, right)
    return left, position


def parse_and(tokens, position):
    left, position = parse_xor(tokens, position)
    while position < len(tokens):
        token = tokens[position]
        if token in (("op", "*"), ("op", "&")):
            position += 1
        elif token[0] == "op" and token not in (("op", "("), ("op", "!")):
            break
        right, position = parse_xor(tokens, position)
        left = ("and", left, right)
    return left, position


def parse_xor(tokens, position):
    left, position = parse_unary(tokens, position)
    while position < len(tokens) and tokens[position] == ("op", "^"):
        right, position = parse_unary(tokens, position + 1)
        left = ("xor", left, right)
    return left, position


def parse_unary(tokens, position):
    if position >= len(tokens):
        raise Failure("a Liberty function ends early")
    kind, value = tokens[position]
    if (kind, value) == ("op", "!"):
        operand, position = parse_unary(tokens, position + 1)
        return ("not", operand), position
    if (kind, value) == ("op", "("):
        operand, position = parse_or(tokens, position + 1)
        if position >= len(tokens) or tokens[position] != ("op", ")"):
            raise Failure("a Liberty function has an open parenthesis")
        position += 1
    elif kind == "name":
        operand, position = ("name", value), position + 1
    elif kind == "constant":
        operand, position = ("constant", value), position + 1
    else:
        raise Failure(f"unexpected {value!r} in a Liberty function")
    while position < len(tokens) and tokens[position] == ("op", "'"):
        operand, position = ("not", operand), position + 1
    return operand, position


def evaluate(expression, values):
    kind = expression[0]
    if kind == "name":
        return values[expression[1]]
    if kind == "constant":
        return expression[1]
    if kind == "not":
        return 1 - evaluate(expression[1], values)
    left = evaluate(expression[1], values)
    right = evaluate(expression[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(expression, found):
    if expression[0] == "name":
        found.add(expression[1])
    elif expression[0] != "constant":
        for operand in expression[1:]:
            variables(operand, found)
    return found


# Buffers, inverters and tie cells by their Liberty function, scan flops by name
def cell_role(cell):
    if cell.role is not None:
        return cell.role
    inputs = [name for name, pin in cell.pins.items() if pin.direction == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin.direction == "output"]
    cell.role = ("other", None, None)
    if SCAN_FLOP.match(cell.name):
        cell.role = ("flop", None, None)
    elif len(outputs) == 1 and cell.pins[outputs[0]].function and len(inputs) <= 1:
        function = parse_function(cell.pins[outputs[0]].function)
        try:
            if not inputs:
                cell.role = ("tie", None, outputs[0]) if evaluate(function, {}) in (0, 1) else cell.role
            else:
                table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
                if table == [0, 1]:
                    cell.role = ("buffer", inputs[0], outputs[0])
                elif table == [1, 0]:
                    cell.role = ("inverter", inputs[0], outputs[0])
        except KeyError:
            pass
    return cell.role


# With SE at 0, neither the next state nor any output of the flop may depend on SI
def masks_scan_input(cell):
    for pin in ("D", "SI", "SE"):
        if cell.pins.get(pin) is None or cell.pins[pin].direction != "input":
            return f"has no input pin {pin}"
    if cell.other_state or not cell.states or any(state[1] is None for state in cell.states):
        return "has no ff group with a next_state that can be evaluated"
    functions = [parse_function(state[1]) for state in cell.states]
    functions += [parse_function(pin.function) for pin in cell.pins.values()
                  if pin.direction == "output" and pin.function]
    for function in functions:
        names = sorted(variables(function, set()) - {"SE", "SI"})
        for values in itertools.product((0, 1), repeat=len(names)):
            assignment = dict(zip(names, values), SE=0)
            if evaluate(function, dict(assignment, SI=0)) != evaluate(function, dict(assignment, SI=1)):
                return "passes SI on with SE at 0"
    return None


# Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.S | re.X)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
SYMBOLS = set("()[]{}.,;:=#")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []
        self.resolved = None

    def bits(self, parts):
        found = []
        for part in parts:
            if part[0] == "'":
                found += ["'" + bit for bit in part[1]]
                continue
            name, high, low = part
            if high is None:
                if name in self.ranges:
                    found += [f"{name}[{index}]" for index in span(*self.ranges[name])]
                else:
                    found.append(self.supplies.get(name, name))
            else:
                found += [f"{name}[{index}]" for index in span(high, low)]
        return found

    def port_bits(self, port):
        if port in self.ranges:
            return [f"{port}[{index}]" for index in span(*self.ranges[port])]
        return [port]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_bits(word):
    width, value = word.split("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join("xxxx" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif radix == "o":
        bits = "".join("xxx" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("z", "x").replace("?", "x")
    width = int(width) if width else len(bits)
    return bits.rjust(width, "0")[-width:]


class VerilogParser:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.values = []
        self.starts = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped" and PLAIN_NAME.match(value[1:]):
                value = value[1:]
            self.values.append(value)
            self.starts.append(match.start())
        self.position = 0

    def fail(self, message, offset=None):
        if offset is None:
            index = min(self.position, len(self.starts) - 1)
            offset = self.starts[index] if index >= 0 else 0
        line = self.text.count("\n", 0, offset) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.values[self.position] if self.position < len(self.values) else None

    def take(self, expected=None):
        if self.position >= len(self.values):
            self.fail("the file ends early")
        value = self.values[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.position -= 1
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(), self.path)
        if self.peek() == "#":
            self.fail(f"parameters on module {module.name} are not supported")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in DECLARATIONS:
                    self.fail(f"ANSI port lists are not supported ({module.name})")
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            start = self.position
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                for name, bounds in self.declaration():
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    elif word.startswith("supply"):
                        module.supplies[name] = "'" + word[-1]
                    if bounds is not None:
                        module.ranges[name] = bounds
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, self.starts[start]))
            else:
                self.instance(module, word, self.starts[start])

    def declaration(self):
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        names = []
        while True:
            names.append((self.take(), bounds))
            word = self.take()
            if word == ";":
                return names
            if word != ",":
                self.position -= 1
                self.fail(f"unexpected {word!r} in a declaration")

    def instance(self, module, cell, start):
        if not PLAIN_NAME.match(cell) and not cell.startswith("\\"):
            self.fail(f"unexpected {cell!r}", start)
        if self.peek() == "#":
            self.fail(f"parameters on {cell} are not supported")
        name = self.take()
        if self.peek() != "(":
            self.fail(f"cannot read the instance {name} of {cell}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                self.fail(f"{name} ({cell}) connects by position, which is not supported")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, start))

    # A parsed expression is a list of parts, each (name, high, low) or ("'", bits)
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                if self.peek() == "{" or (self.peek() or "").isdigit():
                    self.fail("replications are not supported")
                parts += self.expression()
                word = self.take()
                if word == "}":
                    return parts
                if word != ",":
                    self.position -= 1
                    self.fail(f"unexpected {word!r} in a concatenation")
        word = self.take()
        if "'" in word:
            return [("'", constant_bits(word))]
        if word in SYMBOLS or word.isdigit():
            self.position -= 1
            self.fail(f"unexpected {word!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [(word, high, low)]
        return [(word, None, None)]


# Linked design

class Design:
    def __init__(self, modules, cells, findings):
        self.modules = modules
        self.cells = cells
        self.findings = findings
        self.parent = []
        self.names = []
        self.instances = []
        self.pins = []
        self.ports = []
        self.linked = defaultdict(int)
        self.missing = defaultdict(list)
        self.bad_pins = set()
        self.constants = {"'0": self.new("1'b0"), "'1": self.new("1'b1")}

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        parent = self.parent
        root = net
        while parent[root] != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second < first:
                first, second = second, first
            self.parent[second] = first

    # Instance pins and assigns with their bits, once for every module
    def resolve(self, module):
        if module.resolved is not None:
            return module.resolved
        assigns = []
        for left, right, start in module.assigns:
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"{module.path}: {module.name} assigns {len(right_bits)} bits to {len(left_bits)}")
            assigns.append(list(zip(left_bits, right_bits)))
        instances = []
        names = set()
        for cell, name, pins, start in module.instances:
            if name in names:
                raise Failure(f"{module.path}: {module.name} has two instances named {name}")
            names.add(name)
            instances.append((cell, name, [(pin, module.bits(parts)) for pin, parts in pins.items()
                                           if parts is not None]))
        module.resolved = (assigns, instances)
        return module.resolved

    def elaborate(self, module, prefix, binding, stack):
        assigns, instances = self.resolve(module)
        nets = dict(binding)

        def net(key):
            if key[0] == "'":
                return self.constants.get(key) or self.new(f"{prefix}unknown constant")
            found = nets.get(key)
            if found is None:
                found = nets[key] = self.new(prefix + key)
            return found

        for pairs in assigns:
            for left, right in pairs:
                self.union(net(left), net(right))
        for cell, name, pins in instances:
            path = prefix + name
            child = self.modules.get(cell)
            if child is not None:
                if cell in stack:
                    raise Failure(f"{module.name} instantiates itself through {path}")
                child_binding = {}
                for pin, bits in pins:
                    if pin not in child.directions:
                        raise Failure(f"{path} ({cell}) connects {pin}, which {cell} has no port for")
                    port_bits = child.port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise Failure(f"{path}/{pin} has {len(port_bits)} bits and {len(bits)} nets")
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit] = net(bit)
                self.linked[cell] += 1
                self.elaborate(child, path + "/", child_binding, stack + [cell])
                continue
            library = self.cells.get(cell)
            if library is None:
                self.missing[cell].append(path)
                continue
            index = len(self.instances)
            self.instances.append((path, library))
            for pin, bits in pins:
                info = library.pins.get(pin)
                if info is None or info.direction is None or (len(bits) > 1 and not info.bus):
                    if (cell, pin) not in self.bad_pins:
                        self.bad_pins.add((cell, pin))
                        problem = "has no pin" if info is None or info.direction is None else "has a scalar pin"
                        self.findings.append(f"{path}: {cell} {problem} {pin} in the Liberty files")
                    continue
                if len(bits) == 1 and not info.bus:
                    self.pins.append((index, pin, info.direction, net(bits[0])))
                else:
                    for offset, bit in enumerate(bits):
                        self.pins.append((index, f"{pin}[{len(bits) - 1 - offset}]", info.direction, net(bit)))

    def link(self, top):
        module = self.modules[top]
        binding = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise Failure(f"{module.path}: port {port} of {top} has no direction")
            for bit in module.port_bits(port):
                binding[bit] = self.new(bit)
                self.ports.append((bit, direction, binding[bit]))
        self.elaborate(module, "", binding, [top])

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for value, net in self.constants.items():
            self.drivers[self.find(net)].append(("constant", value[1]))
        for bit, direction, net in self.ports:
            root = self.find(net)
            if direction in ("input", "inout"):
                self.drivers[root].append(("port", bit))
            if direction in ("output", "inout"):
                self.loads[root].append(("port", bit))
        self.inputs = {}
        self.outputs = {}
        self.enables = {}
        for index, pin, direction, net in self.pins:
            root = self.find(net)
            if direction in ("output", "inout"):
                self.drivers[root].append(("pin", index, pin))
            if direction != "output":
                self.loads[root].append(("pin", index, pin))
            role = cell_role(self.instances[index][1])
            if role[0] in ("buffer", "inverter"):
                if pin == role[1]:
                    self.inputs[index] = root
                elif pin == role[2]:
                    self.outputs[index] = root
            elif role[0] == "flop" and pin == "SE":
                self.enables[index] = root


# Check 1: every scan flop's SE follows scan_en through buffers and an even number of inverters
def check_scan_enable(design, scan_enable, findings):
    memo = {}

    # The reason a net is not scan_en, or None, and whether it is inverted
    def step(root):
        sources = design.drivers.get(root, [])
        if not sources:
            return f"net {design.names[root]} has no driver", None, 0
        if len(sources) > 1:
            return f"net {design.names[root]} has {len(sources)} drivers", None, 0
        driver = sources[0]
        if driver[0] == "constant":
            return f"tied to {driver[1]}", None, 0
        if driver[0] == "port":
            return (None if driver[1] == scan_enable else f"driven by the port {driver[1]}"), None, 0
        _, index, pin = driver
        path, cell = design.instances[index]
        role = cell_role(cell)
        if role[0] == "tie":
            return f"tied by {path} ({cell.name})", None, 0
        if role[0] not in ("buffer", "inverter"):
            return f"driven by {path}/{pin} ({cell.name})", None, 0
        upstream = design.inputs.get(index)
        if upstream is None:
            return f"{path} ({cell.name}) has its input unconnected", None, 0
        return None, upstream, int(role[0] == "inverter")

    def source(start):
        walk = []
        on_walk = set()
        inversions = 0
        root = start
        while True:
            if root in memo:
                reason, polarity = memo[root]
                break
            if root in on_walk:
                reason, polarity = f"loop through {design.names[root]}", 0
                break
            walk.append((root, inversions))
            on_walk.add(root)
            reason, upstream, inverting = step(root)
            if upstream is None:
                polarity = 0
                break
            root = upstream
            inversions += inverting
        for entry, count in walk:
            memo[entry] = (reason, polarity ^ ((inversions - count) & 1))
        return memo[start]

    flops = 0
    grouped = defaultdict(list)
    for index, (path, cell) in enumerate(design.instances):
        if cell_role(cell)[0] != "flop":
            continue
        flops += 1
        enable = design.enables.get(index)
        if enable is None:
            grouped["SE unconnected"].append((path, cell.name))
            continue
        reason, polarity = source(enable)
        if reason is None and polarity:
            reason = f"{scan_enable} through an odd number of inverters, so SE is 1 in the functional mode"
        if reason is not None:
            grouped[reason].append((path, cell.name))
    for reason, failing in grouped.items():
        path, name = failing[0]
        more = f" and {plural(len(failing) - 1, 'more scan flop')}" if len(failing) > 1 else ""
        findings.append(f"SE of {path} ({name}){more}: {reason}")
    return flops


# Check 2: the cone of every scan input ends at SI pins, scan outputs or buffers that carry it on
def check_scan_inputs(design, scan_inputs, scan_output, findings):
    totals = [0, 0]
    for bit, net in scan_inputs:
        start = design.find(net)
        queue = [start]
        seen = {start}
        reached = [0, 0]
        failed = False
        while queue:
            root = queue.pop()
            for load in design.loads.get(root, []):
                if load[0] == "port":
                    if load[1].startswith(scan_output):
                        reached[1] += 1
                    else:
                        findings.append(f"{bit} reaches the output port {load[1]}")
                        failed = True
                    continue
                _, index, pin = load
                path, cell = design.instances[index]
                role = cell_role(cell)
                if role[0] == "flop" and pin == "SI":
                    reached[0] += 1
                elif role[0] in ("buffer", "inverter") and pin == role[1]:
                    following = design.outputs.get(index)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
                else:
                    findings.append(f"{bit} reaches {path}/{pin} ({cell.name})")
                    failed = True
        if not failed and not any(reached):
            findings.append(f"{bit} reaches no SI pin and no scan output")
        totals[0] += reached[0]
        totals[1] += reached[1]
    return totals


def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="extend", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-input", default="scan_in")
    parser.add_argument("--scan-output", default="scan_out")
    arguments = parser.parse_args()

    findings = []
    try:
        modules = {}
        for path in arguments.netlist:
            for module in VerilogParser(path).modules():
                if module.name in modules:
                    raise Failure(f"{path}: module {module.name} is also in {modules[module.name].path}")
                modules[module.name] = module
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in the netlists")
        wanted = {instance[0] for module in modules.values() for instance in module.instances} - set(modules)
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells, wanted)

        design = Design(modules, cells, findings)
        design.link(arguments.top)
        for cell, paths in sorted(design.missing.items()):
            findings.append(f"{paths[0]}: {cell} is neither a module of the netlists nor a Liberty cell "
                            f"({plural(len(paths), 'instance')})")
        linked = ", ".join(f"{count} instances of {name}" for name, count in sorted(design.linked.items()))
        print(f"{PROGRAM}: {arguments.top} with {linked or 'no linked modules'}, "
              f"{len(design.instances):,} cells from {len(arguments.liberty)} Liberty files")

        ports = {bit: (direction, net) for bit, direction, net in design.ports}
        if ports.get(arguments.scan_enable, ("",))[0] != "input":
            findings.append(f"{arguments.top} has no input port {arguments.scan_enable}")
        scan_inputs = [(bit, net) for bit, (direction, net) in ports.items()
                       if bit.startswith(arguments.scan_input) and direction == "input"]
        if not scan_inputs:
            findings.append(f"{arguments.top} has no input port {arguments.scan_input}*")

        used = sorted({cell.name for _, cell in design.instances if cell_role(cell)[0] == "flop"})
        for name in used:
            problem = masks_scan_input(cells[name])
            if problem is not None:
                findings.append(f"{name} {problem} in {cells[name].path}")

        flops = check_scan_enable(design, arguments.scan_enable, findings)
        if flops == 0:
            findings.append("no scan flops in the linked design")
        reached = check_scan_inputs(design, scan_inputs, arguments.scan_output, findings)
    except Failure as failure:
        findings.append(str(failure))

    for finding in findings:
        print(f"{PROGRAM}: {finding}")
    if findings:
        print(f"{PROGRAM}: FAIL, {plural(len(findings), 'finding')}")
        return 1
    print(f"{PROGRAM}: PASS, {len(scan_inputs)} scan inputs reach only SI pins ({reached[0]:,}) and scan outputs "
          f"({reached[1]:,}); {flops:,} SE pins driven by {arguments.scan_enable} through buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
