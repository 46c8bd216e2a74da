#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_shift.py: trace scan chains and judge the shift simulation
# ---------------------------------------------------------------------
"""Scan shift check of a placed or routed netlist."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# =====================================================================
# Verilog netlists
# =====================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (name, direction, msb, lsb)
        self.widths = {}             # name -> (msb, lsb)
        self.instances = []          # (cell, name, {pin: [bit nets, msb first]})
        self.aliases = []            # (bit, bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{item[1]}'")
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.peek()[0] != "end" and self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.take()
                msb = lsb = None
                if self.peek()[1] == "[":
                    msb, lsb = self.range()
                while True:
                    name = self.take()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if word != "wire":
                        module.ports.append((name, word, msb, lsb))
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths")
                module.aliases.extend(zip(left, right))
                self.take(";")
            elif self.peek()[0] == "name" and self.peek(1)[0] == "name":
                module.instances.append(self.instance(module))
            else:
                self.skip_statement()
        self.take("endmodule")
        return module

    def instance(self, module):
        cell = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            size = value.split("'")[0] if "'" in value else ""
            return [f"'{value}"] * (int(size) if size else 1)
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{value}[{msb}]"]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# =====================================================================
# Cell models
# =====================================================================
FLAVOUR = re.compile(r"^(?P<base>.+_ASAP7_75t_)(?P<flavour>L|R|SL)$")


def read_models(paths):
    """Port directions of every module in the model files."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule",
                                 text, re.DOTALL):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            directions, order = {}, []
            declarations = [header] + re.findall(r"\b(?:input|output|inout)\b[^;]*;", body)
            for declaration in declarations:
                direction = None
                for word in re.findall(r"\[[^\]]*\]|\w+", re.sub(r"//[^\n]*", "", declaration)):
                    if word in ("input", "output", "inout"):
                        direction = word
                    elif word[0] != "[" and word not in ("reg", "wire", "logic", "signed"):
                        if declaration is header:
                            order.append(word)
                        if direction:
                            directions[word] = direction
            models[name] = {"file": path, "directions": directions, "order": order}
    return models


def wrappers(cells, models):
    """Modules of the L and SL flavours that stand on the R model."""
    text = []
    for cell in sorted(cells):
        if cell in models:
            continue
        match = FLAVOUR.match(cell)
        twin = match.group("base") + "R" if match else None
        if twin not in models:
            raise NetlistError(f"no simulation model for {cell}")
        model = models[twin]
        ports = model["order"]
        text.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            text.append(f"  {model['directions'][port]} {port};")
        if ports:
            connections = ", ".join(f".{port}({port})" for port in ports)
            text.append(f"  {twin} model ({connections});")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


def directions_of(cell, models, modules):
    if cell in modules:
        return {name: direction for name, direction, _, _ in modules[cell].ports}
    match = FLAVOUR.match(cell)
    for name in (cell, match.group("base") + "R" if match else None):
        if name in models:
            return models[name]["directions"]
    raise NetlistError(f"no simulation model for {cell}")


# =====================================================================
# Chain trace
# =====================================================================
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^AND2x")


class View:
    """Drivers and loads of one module's bit nets."""

    def __init__(self, module, models, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            directions = directions_of(cell, models, modules)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    key = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if directions.get(pin) == "output":
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        self.port_of = {}
        for name, direction, _, _ in module.ports:
            for bit in module.bits(name):
                self.port_of[self.find(bit)] = (bit, direction)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, instance, pin, index=None):
        bits = self.instances[instance][1].get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - index] if index is not None else bits[0])

    def enable_nets(self, start):
        """Nets that follow scan_en through buffers and inverters."""
        found, todo = set(), [self.find(start)]
        while todo:
            net = todo.pop()
            if net in found:
                continue
            found.add(net)
            for instance, pin, _ in self.loads.get(net, []):
                cell = self.instances[instance][0]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    output = self.net(instance, "Y")
                    if output is not None:
                        todo.append(output)
        return found


class Tracer:
    def __init__(self, top, modules, models):
        self.modules = modules
        self.views = {}
        self.models = models
        self.top = top

    def view(self, name):
        if name not in self.views:
            view = View(self.modules[name], self.models, self.modules)
            view.enables = view.enable_nets("scan_en")
            self.views[name] = view
        return self.views[name]

    def chain(self, index):
        """Flops from scan_in to scan_out[index], and the inversions."""
        stack = [(self.top, "")]
        view = self.view(self.top)
        net = view.find(f"scan_out[{index}]")
        flops, inversions, seen, gated = [], 0, set(), False
        while True:
            module, prefix = stack[-1]
            view = self.view(module)
            port = view.port_of.get(net)
            if port and port[1] == "input":
                bit = port[0]
                if len(stack) == 1:
                    if bit != f"scan_in[{index}]":
                        raise NetlistError(f"scan_out[{index}] traces back to {bit}")
                    break
                match = re.match(r"scan_in\[(\d+)\]$", bit)
                if not match:
                    raise NetlistError(f"scan_out[{index}] traces back to {prefix}{bit}")
                stack.pop()
                outer, outer_prefix = stack[-1]
                net = self.view(outer).net(prefix[len(outer_prefix):-1], "scan_in", int(match.group(1)))
                continue
            if net not in view.driver:
                raise NetlistError(f"scan_out[{index}] traces back to the undriven net {prefix}{net}")
            instance, pin, bit = view.driver[net]
            cell = view.instances[instance][0]
            where = f"{prefix}{instance}"
            if where in seen:
                raise NetlistError(f"scan_out[{index}] loops at {where}")
            seen.add(where)
            if cell in self.modules:
                if pin != "scan_out":
                    raise NetlistError(f"scan_out[{index}] traces back to {where}/{pin}")
                stack.append((cell, where + "/"))
                net = self.view(cell).find(f"scan_out[{bit}]")
                continue
            if SCAN_FLOP.match(cell):
                flops.append(where)
                inversions += 1
                net = view.net(instance, "SI")
            elif BUFFER.match(cell):
                net = view.net(instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = view.net(instance, "A")
            elif GATE.match(cell):
                inputs = [view.net(instance, name) for name in ("A", "B")]
                data = [input for input in inputs if input not in view.enables]
                if len(data) != 1:
                    raise NetlistError(f"scan_out[{index}] meets {where} ({cell}), which is no scan_en gate")
                gated = gated or not flops
                net = data[0]
            else:
                raise NetlistError(f"scan_out[{index}] traces back to {where} ({cell})")
            if net is None:
                raise NetlistError(f"scan_out[{index}] stops at an open input of {where}")
        flops.reverse()
        return flops, inversions % 2 == 1, gated

    def flops(self, module=None, prefix=""):
        """Every flop of the hierarchy, scan or not."""
        module = module or self.top
        found = []
        for cell, name, _ in self.modules[module].instances:
            if cell in self.modules:
                found.extend(self.flops(cell, f"{prefix}{name}/"))
            elif SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                found.append((f"{prefix}{name}", cell))
        return found


# =====================================================================
# Prepare
# =====================================================================
def dut_wrapper(module, chains):
    lines = [
        "// Generated by scripts/scan_shift.py from the netlist's port list",
        "module scan_shift_dut (",
        "  input  logic clock,",
        "  input  logic scan_enable,",
        f"  input  logic [{chains - 1}:0] chain_in,",
        f"  output logic [{chains - 1}:0] chain_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name, direction, msb, lsb in module.ports:
        width = abs(msb - lsb) + 1 if msb is not None else 1
        if name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif name == "scan_en":
            value = "scan_enable"
        elif direction == "input" and (name == "clk" or name.endswith("_clk")):
            value = "clock"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    models = read_models(arguments.models)
    modules = {}
    for path in arguments.netlist:
        found = read_modules([path])
        if path == arguments.netlist[0]:
            if len(found) != 1:
                raise NetlistError(f"{path} holds {len(found)} modules, not one")
            top = next(iter(found))
        modules.update(found)

    tracer = Tracer(top, modules, models)
    module = modules[top]
    if "scan_out" not in module.widths:
        raise NetlistError(f"{top} has no scan_out bus")
    msb, lsb = module.widths["scan_out"]
    count = abs(msb - lsb) + 1

    chains, failures, members = [], [], defaultdict(list)
    for index in range(count):
        try:
            flops, inverted, gated = tracer.chain(index)
            for flop in flops:
                members[flop].append(index)
            chains.append({"index": index, "length": len(flops), "inverted": inverted,
                           "gated": gated,
                           "first": flops[0] if flops else None,
                           "last": flops[-1] if flops else None})
        except NetlistError as error:
            failures.append(str(error))

    every = tracer.flops()
    plain = [name for name, cell in every if PLAIN_FLOP.match(cell)]
    scan = [name for name, cell in every if SCAN_FLOP.match(cell)]
    shared = [flop for flop, indices in members.items() if len(indices) > 1]
    if plain:
        failures.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    if shared:
        failures.append(f"{len(shared)} flops lie on more than one chain, such as "
                        f"{shared[0]} on chains {members[shared[0]]}")
    if not failures:
        missing = [flop for flop in scan if flop not in members]
        if missing:
            failures.append(f"{len(missing)} of {len(scan)} scan flops lie on no chain, "
                            f"such as {missing[0]}")
    if any(chain["length"] == 0 for chain in chains):
        failures.append("a chain holds no flop")
    scan = len(scan)

    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}"
              f"{', gated by scan_en' if chain['gated'] else ''}")
    if failures:
        for failure in failures:
            print(f"scan trace: {failure}", file=sys.stderr)
        return 1

    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump({"top": top, "netlists": arguments.netlist, "flops": scan,
                   "chains": chains}, handle, indent=1)

    # Flat vectors, chain 0 in the low bits, which every simulator takes
    lengths = ", ".join(f"32'd{chain['length']}" for chain in reversed(chains))
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))
    gated = "".join("1" if chain["gated"] else "0" for chain in reversed(chains))
    with open(os.path.join(out, "scan_shift_chains.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the traced chains\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n")
        handle.write(f"localparam bit [CHAINS*32-1:0] CHAIN_LENGTH = {{{lengths}}};\n")
        handle.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTED = {count}'b{inverted};\n")
        handle.write(f"localparam bit [CHAINS-1:0] CHAIN_GATED = {count}'b{gated};\n")

    with open(os.path.join(out, "scan_shift_dut.sv"), "w") as handle:
        handle.write(dut_wrapper(module, count))

    cells = {cell for one in modules.values() for cell, _, _ in one.instances} - set(modules)
    with open(os.path.join(out, "cells.v"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: cell flavours on the R models\n\n")
        handle.write(wrappers(cells, models))

    # The project's own models come first and stand in for the kit's.
    own = [path for path in arguments.models if path in arguments.own_models]
    kit = [path for path in arguments.models if path not in arguments.own_models]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(out)}\n")
        for path in own + [os.path.join(out, "cells.v")] + arguments.netlist:
            handle.write(os.path.abspath(path) + "\n")
        for path in kit:
            handle.write(f"-v {os.path.abspath(path)}\n")
        handle.write(os.path.abspath(os.path.join(out, "scan_shift_dut.sv")) + "\n")
        handle.write(os.path.abspath(arguments.testbench) + "\n")
    print(f"scan trace: {count} chains, {scan} scan flops, files in {out}")
    return 0


# =====================================================================
# Judge
# =====================================================================
def judge(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        chains = json.load(handle)["chains"]
    try:
        with open(arguments.log) as handle:
            log = handle.read()
    except OSError as error:
        print(f"scan shift: no simulation log ({error})", file=sys.stderr)
        return 1

    failures = []
    for chain in chains:
        line = (f"chain {chain['index']}: {chain['length']} flops, "
                f"{'inverting' if chain['inverted'] else 'not inverting'}, pass")
        if line not in log:
            failures.append(f"chain {chain['index']} did not pass")
    summary = re.search(r"scan shift: (\d+) chains, (\d+) passed, \d+ cycles, (\d+) gated outputs open", log)
    if not summary or int(summary.group(1)) != len(chains) or int(summary.group(2)) != len(chains):
        failures.append("the simulation did not report every chain as passed")
    elif int(summary.group(3)) != 0:
        failures.append(f"{summary.group(3)} gated chain outputs stay open with scan_en low")

    for line in log.splitlines():
        if "chain" in line and ("rror" in line or "wrong" in line):
            print(line)
    if failures:
        for failure in failures:
            print(f"scan shift: {failure}", file=sys.stderr)
        return 1
    print(f"scan shift: {len(chains)} chains passed, lengths "
          f"{min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="trace the chains and write the bench files")
    step.add_argument("--netlist", nargs="+", required=True,
                      help="top netlist first, then the netlists of its partitions")
    step.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    step.add_argument("--own-models", nargs="*", default=[],
                      help="those of --models that replace the kit's modules of the same name")
    step.add_argument("--testbench", required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("judge", help="read the simulation log")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
