#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist through every chain

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.S | re.X)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
KIT_SUFFIX = "_ASAP7_75t_R"


class Failure(Exception):
    pass


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise Failure(f"{self.path}: expected {expected!r} at token {self.position}, found {value!r}")
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                found.append(self.module())
            elif word.startswith("`"):
                continue
            else:
                raise Failure(f"{self.path}: expected module, found {word!r}")
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri"):
                declared = self.declaration()
                for name, bounds in declared:
                    if word != "wire" and word != "tri":
                        module.directions[name] = word
                    if bounds is not None:
                        module.ranges[name] = bounds
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        names = []
        while True:
            names.append((self.take(), bounds))
            if self.take() == ";":
                return names

    def instance(self, module, cell):
        if self.peek() == "#":
            raise Failure(f"{self.path}: parameters on {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    # A parsed expression is a list of parts, each (name, high, low) or ("'", value bits)
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts += self.expression()
                if self.take() == "}":
                    return parts
        word = self.take()
        if "'" in word:
            return [("'", constant_bits(word))]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [(word, high, low)]
        return [(word, None, None)]


def constant_bits(word):
    width, value = word.split("'")
    radix = value[0].lower()
    digits = value[1:].replace("_", "")
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, 8 if radix == "o" else 10), "b")
    width = int(width) if width else len(bits)
    return bits.rjust(width, "0")[-width:]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# Bits of a parsed expression, most significant first
def bits_of(module, parts):
    bits = []
    for part in parts:
        if part[0] == "'":
            bits += ["'" + bit for bit in part[1]]
            continue
        name, high, low = part
        if high is None:
            if name in module.ranges:
                bits += [bit_name(name, index) for index in span(*module.ranges[name])]
            else:
                bits.append(name)
        else:
            bits += [bit_name(name, index) for index in span(high, low)]
    return bits


class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def port_bits(self, module, port):
        if port in module.ranges:
            return [bit_name(port, index) for index in span(*module.ranges[port])]
        return [port]

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return self.cell_pins.get(cell, {}).get(pin, (None, None))[0]

    def pin_bits(self, cell, pin):
        if cell in self.modules:
            return self.port_bits(self.modules[cell], pin)
        bounds = self.cell_pins.get(cell, {}).get(pin, (None, None))[1]
        return [pin] if bounds is None else [bit_name(pin, index) for index in span(*bounds)]

    # Net bits of every instance pin bit, and the driver of every net bit
    def index(self, module):
        drivers = {}
        connections = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in self.port_bits(module, port):
                    drivers[bit] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            for pin, parts in pins.items():
                if parts is None:
                    continue
                nets = bits_of(module, parts)
                pin_bits = self.pin_bits(cell, pin)
                if len(nets) != len(pin_bits):
                    raise Failure(f"{module.name}: {name}/{pin} has {len(pin_bits)} bits and {len(nets)} nets")
                for pin_bit, net in zip(pin_bits, nets):
                    connections[(name, pin_bit)] = net
                    if self.pin_direction(cell, pin) == "output" and not net.startswith("'"):
                        drivers[net] = ("pin", name, pin_bit)
        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                drivers[target] = ("assign", source)
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections

    # Follows a chain from an output port bit back to the input port bit that feeds it, through scan flops,
    # buffers, inverters and instances of other modules. Returns the input bit, the flops and the inverters.
    def trace(self, module_name, output_bit, flops, path=""):
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        connections = self.connections[module_name]
        inverters = 0
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"loop through {path}{net}")
            seen.add(net)
            if net.startswith("'"):
                raise Failure(f"tied to {net[1:]} in {module_name}")
            driver = drivers.get(net)
            if driver is None:
                raise Failure(f"net {path}{net} has no driver")
            if driver[0] == "port":
                return net, inverters
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = module.instances[instance][0]
            if cell in self.modules:
                inner, inner_inverters = self.trace(cell, pin, flops, f"{path}{instance}/")
                inverters += inner_inverters
                net = connections.get((instance, inner))
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(path + instance)
                inverters += 1
                net = connections.get((instance, "SI"))
            elif BUFFER.match(cell):
                net = connections.get((instance, "A"))
            elif INVERTER.match(cell):
                inverters += 1
                net = connections.get((instance, "A"))
            else:
                raise Failure(f"{path}{instance}/{pin} ({cell}) drives {net}, and it is no chain link")
            if net is None:
                raise Failure(f"{path}{instance} has its chain input unconnected")

    def scan_flop_count(self, module_name):
        count = 0
        for cell, _ in self.modules[module_name].instances.values():
            if cell in self.modules:
                count += self.scan_flop_count(cell)
            elif SCAN_FLOP.match(cell):
                count += 1
        return count


# Leaf cells under a module, each with whether any instance of it is connected
def used_cells(modules, module_name, found=None):
    found = {} if found is None else found
    for cell, pins in modules[module_name].instances.values():
        if cell in modules:
            used_cells(modules, cell, found)
        else:
            found[cell] = found.get(cell, False) or any(parts for parts in pins.values())
    return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
        with open(path) as stream:
            text = stream.read()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise Failure(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# Kit models: each unit is a module or primitive, under its name
UNIT = re.compile(r"^\s*(module|primitive)\s+([A-Za-z_]\w*)\b.*?^\s*end\1\b", re.M | re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);")


def model_units(paths):
    units = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in UNIT.finditer(text):
            units.setdefault(match.group(2), (match.group(1), match.group(0)))
    return units


def unit_pins(text):
    pins = {}
    for direction, bounds, names in PORT_DECLARATION.findall(text):
        if bounds:
            high, low = bounds.strip("[]").split(":")
            bounds = (int(high), int(low))
        for name in names.split(","):
            name = name.strip()
            if name:
                pins[name] = (direction, bounds or None)
    return pins


# The kit ships models of its RVT cells only; the other thresholds have the same function
def cell_library(cells, kit_folder, project_models, output):
    if not os.path.isdir(kit_folder):
        raise Failure(f"no cell model folder {kit_folder}")
    kit_files = sorted(os.path.join(kit_folder, name) for name in os.listdir(kit_folder)
                       if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not kit_files:
        raise Failure(f"no ASAP7 cell models in {kit_folder}")
    physical = os.path.join(kit_folder, "empty.v")
    if os.path.isfile(physical):
        kit_files.append(physical)
    kit = model_units(kit_files)
    project = model_units(project_models)

    pins = {}
    written = []
    for cell, connected in sorted(cells.items()):
        if cell in project:
            pins[cell] = unit_pins(project[cell][1])
            continue
        source = re.sub(r"_ASAP7_75t_[A-Z]+$", KIT_SUFFIX, cell)
        if source not in kit:
            if connected:
                raise Failure(f"no model of {cell}")
            written.append(f"module {cell};\nendmodule\n")
            pins[cell] = {}
            continue
        text = kit[source][1].replace(source, cell)
        pins[cell] = unit_pins(text)
        written.append(text + "\n")
    primitives = [text + "\n" for kind, text in kit.values() if kind == "primitive"]

    with open(output, "w") as stream:
        stream.write("`timescale 1ns/10ps\n`celldefine\n")
        stream.writelines(primitives + written)
        stream.write("`endcelldefine\n")
    return pins


def parse_chain(text):
    if ":" not in text:
        raise Failure(f"a chain is IN:OUT, not {text}")
    return tuple(text.split(":", 1))


def default_chains(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise Failure(f"{module.name} has no scan_in and scan_out buses; name the chains")
    ins = span(*module.ranges["scan_in"])
    outs = span(*module.ranges["scan_out"])
    if sorted(ins) != sorted(outs):
        raise Failure(f"{module.name}: scan_in and scan_out differ in width")
    return [(f"scan_in[{index}]", f"scan_out[{index}]") for index in sorted(ins)]


def testbench(module, chains, clocks, holds, enable, cycles, path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        signal = f"port_{port}"
        if module.directions.get(port) == "input":
            lines.append(f"  reg {width}{signal} = 0;")
        else:
            lines.append(f"  wire {width}{signal};")
        connections.append(f"    .{port}({signal})")

    lines += [f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer results;", ""]
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "  initial begin"]
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    results = $fopen("scan_out.txt", "w");')
    # Scan enable rises after time zero with the clocks low, so that every clock gate's latch sees it before the
    # first edge whatever order the simulator starts its processes in
    lines.append("    #1;")
    lines.append(f"    port_{enable} = 1'b1;")
    for port, value in holds:
        lines.append(f"    port_{port} = 1'b{value};")
    lines.append("    #9;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, (scan_in, _) in enumerate(chains):
        lines.append(f"      port_{scan_in} = pattern[cycle][{index}];")
    lines.append("      #4;")
    outputs = ", ".join(f"port_{scan_out}" for _, scan_out in reversed(chains))
    lines.append(f'      $fdisplay(results, "%b", {{{outputs}}});')
    lines.append("      #1;")
    lines += [f"      port_{clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      port_{clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $fclose(results);", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def run(command, folder, log, timeout):
    with open(os.path.join(folder, log), "w") as stream:
        try:
            result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {os.path.join(folder, log)}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {os.path.join(folder, log)}")


def simulate(arguments, folder, sources):
    if arguments.simulator == "icarus":
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources, folder,
            "compile.log", arguments.timeout)
        run(["vvp", "-n", "scan_shift.vvp"], folder, "simulate.log", arguments.timeout)
    else:
        if shutil.which("verilator") is None:
            raise Failure("verilator is not on PATH")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--timescale", "1ns/10ps", "--x-initial", "unique", "-j", str(arguments.jobs),
             "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift"] + sources, folder,
            "compile.log", arguments.timeout)
        run([os.path.join("obj", "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
            folder, "simulate.log", arguments.timeout)


# The delay and inversion under which the observed bits repeat the pattern, for the report of a broken chain
def observed_length(pattern, observed, margin):
    for delay in range(len(observed) - margin + 1):
        for parity in (0, 1):
            if all(observed[cycle] == str(pattern[cycle - delay] ^ parity)
                   for cycle in range(delay, len(observed))):
                return delay, parity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", default=[], help="IN:OUT port bits; default scan_in[k]:scan_out[k]")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, such as an inactive reset")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="project models, which win over the kit's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        failures = check(arguments)
    except Failure as failure:
        print(f"scan_shift: FAIL, {failure}")
        return 1
    if failures:
        print(f"scan_shift: FAIL, {failures} faults")
        return 1
    print("scan_shift: PASS")
    return 0


def check(arguments):
    for model in arguments.model:
        if not os.path.isfile(model):
            raise Failure(f"no model {model}")
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise Failure(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)

    # Cell models and the netlist index
    library = os.path.join(folder, "cells.v")
    pins = cell_library(used_cells(modules, arguments.top), arguments.cells, arguments.model, library)
    design = Design(modules, pins)

    # Chains as the netlist connects them
    chains = [parse_chain(chain) for chain in arguments.chain] or default_chains(top)
    holds = []
    for hold in arguments.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"a held port is PORT=0 or PORT=1, not {hold}")
        holds.append((port, value))
    for port in arguments.clock + [arguments.scan_enable] + [port for port, _ in holds]:
        if top.directions.get(port) != "input":
            raise Failure(f"{arguments.top} has no input {port}")
    for scan_in, scan_out in chains:
        for bit, direction in ((scan_in, "input"), (scan_out, "output")):
            port = bit.split("[")[0]
            if top.directions.get(port) != direction or bit not in design.port_bits(top, port):
                raise Failure(f"{arguments.top} has no {direction} {bit}")

    failures = 0
    expected = []
    on_chains = set()
    for scan_in, scan_out in chains:
        flops = []
        try:
            source, inverters = design.trace(arguments.top, scan_out, flops)
            if source != scan_in:
                raise Failure(f"{scan_out} is fed from {source}")
        except Failure as failure:
            print(f"chain {scan_in} -> {scan_out}: broken in the netlist, {failure}")
            failures += 1
            expected.append(None)
            continue
        repeated = on_chains.intersection(flops)
        if repeated:
            print(f"chain {scan_in} -> {scan_out}: shares {len(repeated)} flops with another chain")
            failures += 1
        on_chains.update(flops)
        parity = inverters % 2
        expected.append((len(flops), parity))
        print(f"chain {scan_in} -> {scan_out}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")

    total = design.scan_flop_count(arguments.top)
    print(f"scan flops on chains: {len(on_chains)} of {total}")
    if len(on_chains) != total:
        failures += 1

    # Shift
    longest = max([entry[0] for entry in expected if entry] + [0])
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.mem"), "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(folder, "scan_shift_tb.v")
    testbench(top, chains, arguments.clock, holds, arguments.scan_enable, cycles, bench)
    netlists = [os.path.abspath(path) for path in arguments.netlist]
    models = [os.path.abspath(path) for path in arguments.model]
    results = os.path.join(folder, "scan_out.txt")
    if os.path.exists(results):
        os.remove(results)
    simulate(arguments, folder, [bench, library] + models + netlists)

    with open(results) as stream:
        rows = [line.strip() for line in stream if line.strip()]
    if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
        raise Failure(f"{results} has {len(rows)} rows of {len(chains)} bits, not {cycles}")

    # Each scan_out repeats its scan_in after exactly the chain's length
    for index, (scan_in, scan_out) in enumerate(chains):
        stimulus = [row[index] for row in pattern]
        observed = [row[len(chains) - 1 - index] for row in rows]
        found = observed_length(stimulus, observed, arguments.margin)
        if found is None:
            seen = "no delayed copy of scan_in"
        else:
            seen = f"scan_in after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
        if expected[index] is None:
            unknown = sum(1 for bit in observed if bit not in "01")
            print(f"chain {scan_in} -> {scan_out}: shift shows {unknown} unknown bits of {cycles} and {seen}")
            continue
        length, parity = expected[index]
        window = range(length, cycles)
        unknown = sum(1 for cycle in window if observed[cycle] not in "01")
        wrong = sum(1 for cycle in window if observed[cycle] in "01" and
                    observed[cycle] != str(stimulus[cycle - length] ^ parity))
        if unknown or wrong:
            failures += 1
            print(f"chain {scan_in} -> {scan_out}: FAIL, {unknown} unknown and {wrong} wrong bits of "
                  f"{len(window)} after {length} cycles, and {seen}")
        else:
            print(f"chain {scan_in} -> {scan_out}: PASS, {len(window)} bits after {length} cycles")
    return failures


if __name__ == "__main__":
    sys.exit(main())
