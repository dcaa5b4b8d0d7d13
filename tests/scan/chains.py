#!/usr/bin/env python3
"""Scan chain tracer for structural netlists."""

import argparse
import fnmatch
import json
import re
import sys

IGNORED = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|\S")

TYPES = {"wire", "logic", "reg", "bit", "signed", "unsigned", "tri", "supply0", "supply1"}
DIRECTIONS = {"input", "output", "inout"}
SKIPPED = {"primitive": "endprimitive", "table": "endtable", "specify": "endspecify"}

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
NEGATIVE_EDGE = re.compile(r"^SDFL")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokens(text):
    return TOKEN.findall(IGNORED.sub(" ", text))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    """Reads the subset of Verilog that netlist writers and cell models use."""

    def __init__(self, text, source, structural=True):
        self.items = tokens(text)
        self.position = 0
        self.source = source
        self.structural = structural

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return None

    def take(self):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.items[self.position]
        self.position += 1
        return value

    def expect(self, value):
        got = self.take()
        if got != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{got}' (token {self.position})")

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word in SKIPPED:
                self.skip_to(SKIPPED[word])
            elif word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def skip_to(self, word):
        while self.take() != word:
            pass

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.source}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        direction = None
        width = None
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word in DIRECTIONS:
                    direction = word
                    width = None
                elif word == "[":
                    self.position -= 1
                    width = self.range()
                elif word in TYPES or word == ",":
                    continue
                else:
                    module.ports.append(word)
                    if direction:
                        module.direction[word] = direction
                        if width:
                            module.ranges[word] = width
            self.take()
        self.expect(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in SKIPPED:
                self.skip_to(SKIPPED[word])
            elif not self.structural:
                if word in DIRECTIONS:
                    self.declaration(module, word)
            elif word in DIRECTIONS or word in TYPES:
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif word in ("initial", "always", "function", "task", "generate", "parameter", "localparam",
                          "defparam", "specparam"):
                raise NetlistError(f"{self.source}: module {module.name} is not structural ('{word}')")
            else:
                self.instance(module, word)

    def declaration(self, module, first):
        direction = first if first in DIRECTIONS else None
        width = None
        while True:
            word = self.take()
            if word == ";":
                return
            if word in TYPES or word == ",":
                continue
            if word == "[":
                self.position -= 1
                width = self.range()
                continue
            if self.peek() == "=":
                raise NetlistError(f"{self.source}: net assignment in a declaration of {word}")
            if width:
                module.ranges[word] = width
            if direction:
                module.direction[word] = direction

    def skip_group(self):
        self.take()
        self.expect("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def expression(self, module):
        """The bits of an expression, most significant first."""
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"{self.source}: bad concatenation near '{word}'")
        if "'" in word:
            size, value = word.split("'", 1)
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            if value[0] in "bB":
                pattern = digits
            else:
                pattern = bin(int(digits, {"h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            pattern = pattern.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in pattern]
        if word.startswith("\\"):
            name = word
        elif re.match(r"[A-Za-z_]", word):
            name = word
        else:
            raise NetlistError(f"{self.source}: unexpected '{word}' in a connection")
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{self.source}: bad assign near '{word}'")

    def instance(self, module, master):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word != ".":
                raise NetlistError(f"{self.source}: instance {name} of {master} is not connected by name")
            pin = self.take()
            self.expect("(")
            if self.peek() == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.expect(")")
            pins[pin] = bits
        self.take()
        self.expect(";")
        if pins:
            module.instances.append(Instance(master, name, pins))


def read_modules(paths, structural=True):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path, structural).modules().items():
            modules.setdefault(name, module)
    return modules


def display(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    """One module with its pins resolved to bits, its drivers, and the cells it knows."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}
        self.unknown_masters = set()
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction.get(port) == "input":
                    self.driver[bit] = ("port", port, bit)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right, None)
        for instance in module.instances:
            master = library.get(instance.master)
            if master is None:
                self.unknown_masters.add(instance.master)
                continue
            resolved = {}
            for pin, bits in instance.pins.items():
                names = master.bits(pin)
                if len(names) != len(bits):
                    if not bits:
                        continue
                    raise NetlistError(f"{instance.name}: pin {pin} of {instance.master} has {len(names)} bits, "
                                       f"connected to {len(bits)}")
                direction = master.direction.get(pin)
                for pin_bit, net in zip(names, bits):
                    resolved[pin_bit] = net
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {display(net)} has two drivers")
                        self.driver[net] = ("cell", instance, pin_bit)
            instance.pins = resolved

    def back(self, net, through_gates=False):
        """Follows a net back through buffers and inverters to the first other driver."""
        buffers = 0
        inverters = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net, None), buffers, inverters
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net, None), buffers, inverters
            kind, thing, pin = driver
            if kind == "port":
                return driver, buffers, inverters
            if kind == "assign":
                net = thing
                continue
            master = thing.master
            if BUFFER.match(master) and pin == "Y":
                buffers += 1
            elif INVERTER.match(master) and pin == "Y":
                inverters += 1
            elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = thing.pins.get("CLK", "")
                continue
            else:
                return driver, buffers, inverters
            net = thing.pins.get("A", "")
        raise NetlistError(f"combinational loop behind {display(net)}")


def describe(driver):
    kind, thing, pin = driver
    if kind == "cell":
        return f"{thing.master} {display(thing.name)}/{pin}"
    if kind == "port":
        return f"port {pin}"
    return f"{kind} {display(thing)}"


def trace(module_name, modules, library, chains, first_stage, tables=None):
    """Chain table of one module; tables holds those of the hardened blocks it instantiates."""
    tables = tables or {}
    module = modules[module_name]
    design = Design(module, library)
    scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.master)]
    plain_flops = [instance for instance in module.instances if PLAIN_FLOP.match(instance.master)]
    blocks = [instance for instance in module.instances if instance.master in tables]
    problems = []

    # Clock and scan enable of every sequential cell and block
    port_of = {}

    def source(net, through_gates):
        driver, _, inverters = design.back(net, through_gates)
        if driver[0] == "port":
            return driver[1] + ("~" if inverters % 2 else "")
        return "(" + describe(driver) + ")"

    def clock_of(instance, pin="CLK"):
        net = instance.pins.get(pin)
        if net is None:
            return f"(no {pin})"
        if net not in port_of:
            port_of[net] = source(net, True)
        return port_of[net]

    enable_faults = []
    gates = [instance for instance in module.instances if CLOCK_GATE.match(instance.master)]
    for instance in scan_flops + gates:
        net = instance.pins.get("SE")
        enable = source(net, False) if net else "(unconnected)"
        if enable != "scan_en":
            enable_faults.append(f"{display(instance.name)} SE from {enable}")
    for block in blocks:
        net = block.pins.get("scan_en")
        enable = source(net, False) if net else "(unconnected)"
        if enable != "scan_en":
            enable_faults.append(f"{display(block.name)} scan_en from {enable}")
    if enable_faults:
        problems.append(f"scan enable: {len(enable_faults)} cells not on scan_en, such as {enable_faults[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} sequential cells without scan, such as "
                        f"{plain_flops[0].master} {display(plain_flops[0].name)}")

    # Chains, from each scan output back to its scan input
    owner = {}
    results = []
    for chain in range(chains):
        result = {"chain": chain, "length": 0, "inverted": 0, "inverters": 0, "buffers": 0, "flops": [],
                  "clocks": [], "errors": [], "notes": [], "source": None}
        results.append(result)
        net = f"scan_out[{chain}]"
        if net not in module.bits("scan_out") or f"scan_in[{chain}]" not in module.bits("scan_in"):
            result["errors"].append(f"no port scan_in[{chain}] or scan_out[{chain}]")
            continue
        elements = []
        seen = set()
        parity = 0
        while True:
            driver, buffers, inverters = design.back(net)
            parity ^= inverters % 2
            result["inverters"] += inverters
            result["buffers"] += buffers
            kind, thing, pin = driver
            if kind == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not match:
                    result["errors"].append(f"begins at port {pin}")
                else:
                    result["source"] = int(match.group(1))
                    if result["source"] != chain:
                        result["errors"].append(f"begins at scan_in[{result['source']}]")
                break
            if kind == "cell" and SCAN_FLOP.match(thing.master) and pin == "QN":
                if thing.name in seen:
                    result["errors"].append(f"loops at {display(thing.name)}")
                    break
                seen.add(thing.name)
                elements.append(("flop", thing))
                parity ^= 1
                net = thing.pins.get("SI", "")
                continue
            if kind == "cell" and thing.master in tables:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                inner = tables[thing.master]["chains"][int(match.group(1))] if match else None
                if inner is None or inner["errors"] or inner["source"] is None:
                    result["errors"].append(f"passes {describe(driver)}, whose chain is not traced")
                    break
                if (thing.name, pin) in seen:
                    result["errors"].append(f"loops at {display(thing.name)}")
                    break
                seen.add((thing.name, pin))
                elements.append(("block", thing, inner))
                parity ^= inner["inverted"]
                net = thing.pins.get(f"scan_in[{inner['source']}]", "")
                continue
            result["errors"].append(f"reaches {describe(driver)}"
                                    + (f" behind {display(elements[-1][1].name)}" if elements else ""))
            break
        result["inverted"] = parity
        elements.reverse()

        # Flops in shift order, with their clocks
        names = []
        clocks = []
        segments = []
        for element in elements:
            if element[0] == "flop":
                if segments and isinstance(segments[-1], int):
                    segments[-1] += 1
                else:
                    segments.append(1)
                flop = element[1]
                names.append(display(flop.name))
                clock = clock_of(flop)
                if NEGATIVE_EDGE.match(flop.master):
                    clock = clock[:-1] if clock.endswith("~") else clock + "~"
                owner.setdefault(flop.name, []).append(chain)
                if not clocks or clocks[-1] != clock:
                    clocks.append(clock)
            else:
                block, inner = element[1], element[2]
                segments.append(f"{display(block.name)} chain {inner['chain']}")
                result["inverters"] += inner["inverters"]
                result["buffers"] += inner["buffers"]
                prefix = display(block.name) + "/"
                names.extend(prefix + name for name in inner["flops"])
                for inner_clock in inner["clock_order"]:
                    clock = clock_of(block, inner_clock.rstrip("~"))
                    if inner_clock.endswith("~"):
                        clock = clock[:-1] if clock.endswith("~") else clock + "~"
                    if not clocks or clocks[-1] != clock:
                        clocks.append(clock)
                owner.setdefault((block.name, inner["chain"]), []).append(chain)
        result["flops"] = names
        result["length"] = len(names)
        result["clocks"] = sorted(set(clocks))
        result["path"] = ", ".join(f"{part} flops" if isinstance(part, int) else part for part in segments)
        result["clock_order"] = clocks
        if len(set(clocks)) > 1:
            result["errors"].append(f"mixes clocks {' and '.join(sorted(set(clocks)))} "
                                    f"({len(clocks) - 1} changes along the chain)")
        elif clocks and not re.fullmatch(r"\w+~?", clocks[0]):
            result["errors"].append(f"clocked from {clocks[0]}")
        if names:
            result["first_flop"] = names[0]
            result["last_flop"] = names[-1]
            if fnmatch.fnmatchcase(names[-1].rsplit("/", 1)[-1], first_stage):
                result["errors"].append(f"ends on synchronizer first stage {names[-1]}")
        for index, name in enumerate(names):
            if fnmatch.fnmatchcase(name.rsplit("/", 1)[-1], first_stage) and index + 1 < len(names):
                result["notes"].append(f"synchronizer first stage {name} is followed by {names[index + 1]}")

    # Every scan flop and block chain on exactly one chain
    block_chains = [(block.name, inner) for block in blocks for inner in tables[block.master]["chains"]]
    missing = [flop for flop in scan_flops if flop.name not in owner]
    missing_blocks = [(name, inner) for name, inner in block_chains if (name, inner["chain"]) not in owner]
    shared = {name: owners for name, owners in owner.items() if len(owners) > 1}
    inner_flops = sum(tables[block.master]["scan_flops"] for block in blocks)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {display(missing[0].name)}")
    if missing_blocks:
        name, inner = missing_blocks[0]
        problems.append(f"{len(missing_blocks)} block chains on no chain, such as {display(name)} chain {inner['chain']}")
    if shared:
        name, owners = next(iter(shared.items()))
        label = display(name) if isinstance(name, str) else f"{display(name[0])} chain {name[1]}"
        problems.append(f"{len(shared)} scan flops or block chains on more than one chain, such as {label} "
                        f"on chains {' and '.join(map(str, owners))}")
        for chain_result in results:
            for element_name, owners in shared.items():
                if chain_result["chain"] in owners:
                    label = display(element_name) if isinstance(element_name, str) else \
                        f"{display(element_name[0])} chain {element_name[1]}"
                    chain_result["errors"].append(f"shares {label} with chain "
                                                  f"{' and '.join(str(o) for o in owners if o != chain_result['chain'])}")
                    break
    wrong_width = [port for port in ("scan_in", "scan_out") if len(module.bits(port)) != chains]
    if wrong_width:
        problems.append(f"ports {' and '.join(wrong_width)} are not {chains} bits wide")

    return {
        "module": module_name,
        "chains": results,
        "scan_flops": len(scan_flops) + inner_flops,
        "own_scan_flops": len(scan_flops),
        "on_chains": sum(1 for name in owner if isinstance(name, str))
        + sum(tables[block.master]["chains"][index]["length"] for block in blocks
              for index in range(len(tables[block.master]["chains"])) if (block.name, index) in owner),
        "clock_gates": len(gates),
        "blocks": [display(block.name) for block in blocks],
        "unknown_masters": sorted(design.unknown_masters),
        "problems": problems,
        "inputs": [port for port in module.ports if module.direction.get(port) == "input"],
        "outputs": [port for port in module.ports if module.direction.get(port) == "output"],
        "widths": {port: len(module.bits(port)) for port in module.ports},
    }


def chain_count(module):
    return len(module.bits("scan_out")) if "scan_out" in module.ranges else 0


def trace_design(top, netlists, model_files, first_stage):
    """Chain tables of the top and of every block below it that has scan ports."""
    library = read_modules(model_files, structural=False)
    modules = read_modules(netlists)
    if top not in modules:
        raise NetlistError(f"module {top} is in none of {', '.join(netlists)}")
    for name, module in modules.items():
        library.setdefault(name, module)
    tables = {}
    order = []

    def visit(name):
        if name in tables:
            return
        for instance in modules[name].instances:
            if instance.master in modules and instance.master not in tables:
                visit(instance.master)
        order.append(name)
        tables[name] = trace(name, modules, library, chain_count(modules[name]), first_stage, tables)

    visit(top)
    return tables, order


def summary_lines(table):
    lines = []
    for result in table["chains"]:
        clocks = ",".join(result["clocks"]) or "-"
        status = "FAIL" if result["errors"] else "ok"
        lines.append(f"trace {table['module']} chain {result['chain']:2d} length {result['length']:5d} "
                     f"inverted {result['inverted']} clock {clocks} through {result.get('path') or '-'} {status}"
                     + "".join(f"; {error}" for error in result["errors"]))
        lines.extend(f"trace {table['module']} chain {result['chain']:2d} note: {note}" for note in result["notes"])
    lines.append(f"trace {table['module']} scan flops {table['scan_flops']}, on chains {table['on_chains']}, "
                 f"clock gates {table['clock_gates']}")
    lines.extend(f"trace {table['module']} FAIL {problem}" for problem in table["problems"])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--first-stage", default="*first_stage*")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        tables, order = trace_design(arguments.top, arguments.netlist, arguments.models, arguments.first_stage)
    except NetlistError as error:
        print(f"trace FAIL {error}")
        return 1
    failed = False
    for name in order:
        for line in summary_lines(tables[name]):
            print(line)
        failed |= bool(tables[name]["problems"]) or any(chain["errors"] for chain in tables[name]["chains"])
    if arguments.json:
        with open(arguments.json, "w") as file:
            json.dump(tables, file, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
