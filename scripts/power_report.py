#!/usr/bin/env python3
# ---------------------------------------------------------------------
# power_report.py: power by group and unit, clock gates
# ---------------------------------------------------------------------
"""Power by group and unit, and clock gates, of a sign-off run folder."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICGx")
MACRO_CLOCK_PINS = ("clk", "CLK", "clock")
ROLES = ("H-tree", "clock tree builder", "balancing lines", "clock gates", "hold buffers",
         "other buffers and inverters")
TOP_LEVEL = {"clock": "clock network", "sequential": "sequential", "combinational": "combinational"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class ReportError(Exception):
    pass


# =====================================================================
# Inputs
# =====================================================================
def need_file(path):
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    return path


def read_figures(run, level):
    path = need_file(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: cannot parse: {error}")
    if report.get("top") != level:
        raise ReportError(f"{path}: top is {report.get('top')!r}, not {level}")
    if not isinstance(report.get("figures"), dict):
        raise ReportError(f"{path}: no figures section")
    figures = {}
    for name in FIGURES:
        value = report["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ReportError(f"{path}: figure {name} missing or not a number")
        figures[name] = float(value)
    return figures


def read_instances(run):
    path = need_file(run / "power" / "instances.tsv")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ReportError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, *watts = (fields[i] for i in index)
                rows[name] = (cell, *(float(value) * 1e3 for value in watts))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot parse line {line.strip()!r}")
    if not rows:
        raise ReportError(f"{path}: no instance rows")
    return rows


def read_activity(run):
    path = need_file(run / "activity" / "activity.tcl")
    rates = {}
    with path.open() as script:
        for number, line in enumerate(script, start=1):
            line = line.strip()
            if not line.startswith("set \"::so::activity"):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot parse line {line!r}")
            try:
                rates[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse line {line!r}")
    if not rates:
        raise ReportError(f"{path}: no activity lines")
    return rates


def find_netlist(run):
    for path in sorted((run / "netlist").glob("*.v")) + [run / "layout" / "final.v"]:
        if path.is_file():
            return path
    raise ReportError(f"missing file: no Verilog netlist in {run / 'netlist'} or {run / 'layout'}")


# =====================================================================
# Netlist
# =====================================================================
class Netlist:
    def __init__(self):
        self.inputs = set()
        self.cells = {}
        self.pins = defaultdict(dict)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            yield match[1]
        elif match[2] is not None:
            yield match[2]
        else:
            yield match[3] or match[4]


def read_netlist(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", need_file(path).read_text(), flags=re.S)
    stream = tokens(text)
    netlist = Netlist()
    found = False
    lookahead = []

    def take():
        if lookahead:
            return lookahead.pop()
        try:
            return next(stream)
        except StopIteration:
            raise ReportError(f"{path}: unexpected end of file")

    def expect(symbol):
        token = take()
        if token != symbol:
            raise ReportError(f"{path}: expected {symbol!r}, found {token!r}")

    def skip_statement():
        while take() != ";":
            pass

    def signal():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(signal())
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise ReportError(f"{path}: bad concatenation near {token!r}")
        if token in ")},;":
            raise ReportError(f"{path}: missing signal before {token!r}")
        name = token
        token = take()
        if token == "[":
            select = []
            while (token := take()) != "]":
                select.append(token)
            name += "[" + "".join(select) + "]"
        else:
            lookahead.append(token)
        return [name]

    def instance(cell):
        name = take()
        expect("(")
        pins = {}
        token = take()
        while token != ")":
            if token != ".":
                raise ReportError(f"{path}: instance {name}: expected a pin, found {token!r}")
            pin = take()
            expect("(")
            token = take()
            bits = []
            if token != ")":
                lookahead.append(token)
                bits = signal()
                expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            token = take()
            if token == ",":
                token = take()
        expect(";")
        netlist.cells[name] = cell
        netlist.pins[name] = pins

    while True:
        try:
            token = lookahead.pop() if lookahead else next(stream)
        except StopIteration:
            break
        if token == "module":
            module = take()
            skip_statement()
            found = found or module == level
            if module != level:
                while take() != "endmodule":
                    pass
        elif token == "endmodule":
            continue
        elif token in ("input", "output", "inout", "wire"):
            kind = token
            words = []
            while (token := take()) != ";":
                words.append(token)
            if kind == "input":
                netlist.inputs.update(word for word in words
                                      if re.match(r"[A-Za-z_]", word) or len(word) > 1)
        elif token == "assign":
            target = signal()
            expect("=")
            source = signal()
            expect(";")
            if len(target) != 1 or len(source) != 1:
                raise ReportError(f"{path}: assign of more than one bit is not read")
            netlist.alias[target[0]] = source[0]
        else:
            instance(token)
    if not found:
        raise ReportError(f"{path}: no module {level}")
    if not netlist.cells:
        raise ReportError(f"{path}: no instances in module {level}")
    return netlist


# =====================================================================
# Clock tree
# =====================================================================
def is_buffer(pins):
    return set(pins) == {"A", "Y"}


# The clock network is every buffer, inverter (a cell with pins A and Y
# only) and clock gate met on the way back from a clock pin of a
# flip-flop, latch, clock gate or macro to the input port. This is the
# set that sign-off counts as clock_power_mw, and the report compares
# both. A clock pin fed from any other driver stops the report.
def trace_clocks(netlist):
    drivers = {}
    sinks = []
    for name, cell in netlist.cells.items():
        pins = netlist.pins[name]
        if STANDARD_CELL.search(cell):
            if is_buffer(pins):
                drivers[netlist.net(pins["Y"])] = (name, "A")
            elif CLOCK_GATE.match(cell) and "GCLK" in pins:
                drivers[netlist.net(pins["GCLK"])] = (name, "CLK")
            if SEQUENTIAL.match(cell) and "CLK" in pins:
                sinks.append((name, "CLK"))
        else:
            sinks.extend((name, pin) for pin in MACRO_CLOCK_PINS if pin in pins)

    # Nearest gate and root port of each clock net
    found = {}
    network = set()

    def walk(start):
        net = start
        path = []
        while net not in found:
            driver = drivers.get(net)
            if driver is None:
                found[net] = (None, net if net in netlist.inputs else None)
                break
            path.append((net, driver[0]))
            network.add(driver[0])
            net = netlist.net(netlist.pins[driver[0]][driver[1]])
        gate, root = found[net]
        for net, name in reversed(path):
            if CLOCK_GATE.match(netlist.cells[name]):
                gate = name
            found[net] = (gate, root)
        return found[start]

    sink_gate = {}
    for name, pin in sinks:
        sink_gate[name] = walk(netlist.net(netlist.pins[name][pin]))
    return network, sink_gate


# =====================================================================
# Tables
# =====================================================================
def megawatt(value):
    return f"{value:.3f}"


def table(header, rows, align=None):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    align = align or "l" + "r" * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [cell.ljust(width) if side == "l" else cell.rjust(width)
                for cell, width, side in zip(row, widths, align)]
        return "  ".join(text).rstrip()

    body = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:-1]]
    if len(cells) > 2 and cells[-1][0].startswith("total"):
        body += [rule.replace("=", "-"), line(cells[-1])]
    elif len(cells) > 1:
        body.append(line(cells[-1]))
    return "\n".join(body + [rule])


def heading(text, mark="="):
    return f"{text}\n{mark * len(text)}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name, group):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return name if group == "macro" else f"(top level, {TOP_LEVEL[group]})"
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit)


# =====================================================================
# Report
# =====================================================================
def build(run, level):
    figures = read_figures(run, level)
    rows = read_instances(run)
    rates = read_activity(run)
    netlist_path = find_netlist(run)
    netlist = read_netlist(netlist_path, level)

    absent = [name for name in netlist.cells if name not in rows]
    if absent:
        raise ReportError(f"{len(absent)} netlist instances have no row in instances.tsv, "
                          f"for example {absent[0]}")
    network, sink_gate = trace_clocks(netlist)

    # Groups
    # Macros are cells outside the standard-cell library. Their rows hold
    # only what Liberty gives, and the sign-off macro_mw additions show up
    # in macro_power_mw alone, so the difference is the IR allowance.
    groups = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in ("clock", "sequential", "combinational", "macro")}
    macro_cells = defaultdict(int)
    group_of = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if not STANDARD_CELL.search(cell):
            key = "macro"
            macro_cells[cell] += 1
        elif name in network:
            key = "clock"
        elif SEQUENTIAL.match(cell):
            key = "sequential"
        else:
            key = "combinational"
        group_of[name] = key
        for index, value in enumerate((1, internal, switching, leakage, total)):
            groups[key][index] += value

    if abs(figures["pad_power_mw"]) > TOLERANCE_MW:
        raise ReportError(f"pad power {figures['pad_power_mw']:.3f} mW: pad cells are not classified")
    allowance = figures["macro_power_mw"] - groups["macro"][4]
    if allowance < -TOLERANCE_MW:
        raise ReportError(f"macro rows of instances.tsv ({groups['macro'][4]:.3f} mW) exceed "
                          f"macro_power_mw ({figures['macro_power_mw']:.3f} mW)")
    allowance = max(allowance, 0.0)
    if allowance > TOLERANCE_MW and len(macro_cells) != 1:
        raise ReportError(f"IR allowance {allowance:.3f} mW cannot be split over macro cells "
                          f"{', '.join(sorted(macro_cells)) or '(none)'}")
    macro_allowance = allowance / sum(macro_cells.values()) if allowance > TOLERANCE_MW else 0.0

    sums = [sum(group[index] for group in groups.values()) for index in range(5)]
    total = sums[4] + allowance
    checks = (("power_mw", total), ("internal_power_mw", sums[1]),
              ("switching_power_mw", sums[2]), ("leakage_power_mw", sums[3]))
    for name, value in checks:
        if abs(value - figures[name]) > TOLERANCE_MW:
            raise ReportError(f"groups add to {value:.3f} mW, report.json {name} is "
                              f"{figures[name]:.3f} mW")

    out = [heading(f"Power of {level}"), ""]
    out.append(f"The run folder is {run}. The instance rows of instances.tsv add to "
               f"{sums[4]:.3f} mW and report.json gives {figures['power_mw']:.3f} mW. "
               f"The difference of {allowance:.3f} mW is the IR allowance of the macros "
               f"({sum(macro_cells.values())} instances), which appears only in the figures.")
    out += ["", heading("Power by group", "-"), ""]
    out.append("The groups below add to the sign-off total, and the last column gives "
               "the matching report.json figure.")
    out.append("")
    labels = (("clock", "clock network", "clock_power_mw"), ("sequential", "sequential", "sequential_power_mw"),
              ("combinational", "combinational", "combinational_power_mw"))
    body = []
    for key, label, figure in labels:
        count, internal, switching, leakage, power = groups[key]
        body.append((label, count, megawatt(internal), megawatt(switching), megawatt(leakage),
                     megawatt(power), megawatt(figures[figure])))
    count, internal, switching, leakage, power = groups["macro"]
    body.append(("macro, Liberty", count, megawatt(internal), megawatt(switching),
                 megawatt(leakage), megawatt(power), ""))
    body.append(("macro, IR allowance", count, "", "", "", megawatt(allowance),
                 megawatt(figures["macro_power_mw"])))
    body.append(("total", sum(group[0] for group in groups.values()), megawatt(sums[1]),
                 megawatt(sums[2]), megawatt(sums[3]), megawatt(total), megawatt(figures["power_mw"])))
    out.append(table(("group", "instances", "internal mW", "switching mW", "leakage mW",
                      "total mW", "sign-off mW"), body))
    out.append("")
    out.append(" ".join([f"Leakage is {sums[3]:.3f} mW of the total, inside the groups above."]
                        + [f"Each {cell} carries {macro_allowance:.3f} mW of allowance."
                           for cell in macro_cells if macro_allowance]))

    # Buffers and inverters by role
    # The role is read from the names that the flow gives: htree_* for the
    # hand-built H-tree, *_line_* and sram_clkbuf_* for the balancing lines
    # in front of branches and SRAMs, hold* for hold repair.
    roles = {role: [0, 0.0] for role in ROLES}
    for name, (cell, internal, switching, leakage, power) in rows.items():
        if group_of[name] == "macro":
            continue
        pins = netlist.pins.get(name, {})
        if group_of[name] == "clock" and CLOCK_GATE.match(cell):
            role = "clock gates"
        elif not is_buffer(pins):
            continue
        elif group_of[name] == "clock":
            if "_line_" in name or name.startswith("sram_clkbuf_"):
                role = "balancing lines"
            elif name.startswith("htree_"):
                role = "H-tree"
            else:
                role = "clock tree builder"
        elif name.startswith("hold"):
            role = "hold buffers"
        else:
            role = "other buffers and inverters"
        roles[role][0] += 1
        roles[role][1] += power
    out += ["", heading("Buffers, inverters and clock gates by role", "-"), ""]
    out.append("Roles are read from the names that the flow gives its cells: htree_* "
               "for the hand-built H-tree, *_line_* and sram_clkbuf_* for the lines "
               "that balance a branch or an SRAM, hold* for hold repair. The other "
               "buffers and inverters of the clock network are the tree builder's.")
    out.append("")
    body = [(role, count, megawatt(power)) for role, (count, power) in roles.items()]
    body.append(("total", sum(count for count, _ in roles.values()),
                 megawatt(sum(power for _, power in roles.values()))))
    out.append(table(("role", "instances", "total mW"), body))

    # Units
    units = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in rows.items():
        unit = units[unit_of(name, group_of[name])]
        unit[0] += 1
        unit[1] += power
        if group_of[name] == "macro":
            unit[2] += macro_allowance
    out += ["", heading("Power by unit", "-"), ""]
    out.append("A unit is the first level of the instance name, with a generate scope "
               "(g_*) joined to the instance inside it, and a macro placed at the top "
               "is a unit of its own. Cells that synthesis or the layout named at the "
               "top (renamed logic, clock tree, buffers) count as top level by group.")
    out.append("")
    body = []
    for unit, (count, liberty, extra) in sorted(units.items(), key=lambda item: -item[1][1] - item[1][2]):
        body.append((unit, count, megawatt(liberty), megawatt(extra) if extra else "",
                     megawatt(liberty + extra), f"{100 * (liberty + extra) / total:.1f}"))
    body.append(("total", sum(unit[0] for unit in units.values()), megawatt(sums[4]),
                 megawatt(allowance), megawatt(total), "100.0"))
    out.append(table(("unit", "instances", "Liberty mW", "allowance mW", "total mW", "share %"), body))

    # Clock gates
    gates = sorted((name for name, cell in netlist.cells.items()
                    if STANDARD_CELL.search(cell) and CLOCK_GATE.match(cell)), key=natural)
    flops = defaultdict(int)
    macros = defaultdict(int)
    nested = defaultdict(int)
    ungated = [0, 0]
    other_root = []
    for name, (gate, root) in sink_gate.items():
        cell = netlist.cells[name]
        if root is None:
            other_root.append(name)
        if CLOCK_GATE.match(cell):
            if gate:
                nested[gate] += 1
            continue
        macro = not STANDARD_CELL.search(cell)
        if gate:
            (macros if macro else flops)[gate] += 1
        else:
            ungated[macro] += 1
    if other_root:
        raise ReportError(f"{len(other_root)} clock pins are not fed from an input port, "
                          f"for example {other_root[0]}")

    roots = sorted({root for _, root in sink_gate.values()})
    for root in roots:
        if rates.get(root, 0.0) <= 0.0:
            raise ReportError(f"activity.tcl has no rate for clock port {root}")

    # Opening share
    # The GCLK pin's transition rate over its clock port's. Both count two
    # transitions a cycle, so the ratio is GCLK rising edges per clock cycle.
    body = []
    for gate in gates:
        root = sink_gate[gate][1]
        rate = rates.get(f"{gate}.GCLK")
        if rate is None:
            raise ReportError(f"activity.tcl has no rate for {gate}.GCLK")
        body.append((gate, netlist.cells[gate], root, flops[gate], macros[gate], nested[gate],
                     f"{rate / 2e6:.1f}", f"{100 * rate / rates[root]:.1f}"))
    out += ["", heading("Clock gates", "-"), ""]
    out.append("Each gate below is listed with the flip-flops and latches (FF) and the "
               "macros whose clock pin it drives through buffers, and with the gates "
               "nested behind it. The opening share is the GCLK transition rate over "
               "the clock port's, from the workload activity, where "
               + " and ".join(f"{root} runs at {rates[root] / 2e6:.1f} MHz" for root in roots) + ".")
    out.append("")
    out.append(table(("gate", "cell", "clock", "FF", "macros", "gates", "GCLK MHz", "open %"),
                     body, "lllrrrrr"))

    behind = sum(flops.values())
    behind_macros = sum(macros.values())
    registers = behind + ungated[0]
    all_macros = behind_macros + ungated[1]
    out += ["", "The registers and macros behind a gate are summarized below.", ""]
    out.append(table(("item", "gated", "not gated", "all", "gated %"), (
        ("flip-flops and latches", behind, ungated[0], registers,
         f"{100 * behind / registers:.1f}" if registers else "n/a"),
        ("macros", behind_macros, ungated[1], all_macros,
         f"{100 * behind_macros / all_macros:.1f}" if all_macros else "n/a"),
    )))
    out += ["", f"Registers behind a gate: {behind} / {registers}. Clock gates: {len(gates)}. "
            f"Netlist: {netlist_path}.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("level", choices=("msm_slice", "msm_engine"))
    parser.add_argument("--output", type=Path, help="write the report here instead of stdout")
    args = parser.parse_args()
    try:
        text = build(args.run, args.level)
    except (ReportError, OSError) as error:
        print(f"power_report: {error}", file=sys.stderr)
        return 1
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
