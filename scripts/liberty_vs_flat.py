#!/usr/bin/env python3
# ---------------------------------------------------------------------
# liberty_vs_flat.py: engine Liberty port arcs against flat timing
# ---------------------------------------------------------------------
"""Compare the engine's Liberty view with the flat engine at the port
arcs of the streams. port_arcs.tcl writes the arcs of each corner
twice: once from the flat engine (both netlists and sign-off's
parasitics), once from a harness that instantiates the Liberty cell,
under the same constraints. The Liberty file itself must give each
compared port its arcs against clk. Exit 0 if every arc lies within the
limit, 1 if one does not, 2 on input that can't be read."""

import argparse
import re
import sys
from pathlib import Path

ARCS = {
    "input": ("setup rise", "setup fall", "hold rise", "hold fall"),
    "output": ("late rise", "late fall", "early rise", "early fall"),
}
TIMING_TYPES = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_groups(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    tokens = [token for token in TOKEN.findall(text)
              if not token.isspace() and not token.startswith("/*") and token != "\\\n"]
    tokens.append(None)
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        token = tokens[position]
        if token is None:
            raise Unreadable(f"{path}: ends inside a group")
        position += 1
        return token

    def arguments():
        values = []
        while (token := take()) != ")":
            if token != ",":
                values.append(token.strip('"'))
        return values

    def group(kind, args):
        node = Group(kind, args)
        while (name := take()) != "}":
            token = take()
            if token == ":":
                value = []
                while peek() not in (";", "}"):
                    value.append(take().strip('"'))
                if peek() == ";":
                    take()
                node.attributes[name] = " ".join(value)
            elif token == "(":
                values = arguments()
                if peek() == "{":
                    take()
                    node.groups.append(group(name, values))
                else:
                    if peek() == ";":
                        take()
                    node.attributes[name] = values
            else:
                raise Unreadable(f"{path}: unexpected '{token}' after '{name}'")
        return node

    if take() != "library" or take() != "(":
        raise Unreadable(f"{path}: no library group")
    args = arguments()
    if take() != "{":
        raise Unreadable(f"{path}: no library group")
    return group("library", args)


def liberty_pins(path):
    library = liberty_groups(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def collect(node):
        for child in node.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                collect(child)
    collect(cells[0])
    return cells[0].args[0], pins


def arc_faults(pins, ports):
    faults = []
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} has no pin in the Liberty cell")
            continue
        found = {timing.attributes.get("timing_type") for timing in pin.groups
                 if timing.kind == "timing" and timing.attributes.get("related_pin") == "clk"}
        absent = TIMING_TYPES[direction] - found
        if absent:
            faults.append(f"{name} has no {', '.join(sorted(absent))} arc against clk")
    return faults


# ---------------------------------------------------------------------
# Arcs of a session
# ---------------------------------------------------------------------
def read_arcs(path, kind, corner):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or lines[-1].strip() != "complete":
        raise Unreadable(f"{path}: the session did not finish")

    header = {}
    ports = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("kind", "corner", "period"):
            header[words[0]] = words[1]
        elif words[0] in ARCS and len(words) == 6:
            if "none" in words[2:]:
                raise Unreadable(f"{path}: {words[1]} has an arc that the timer did not find")
            try:
                ports[words[1]] = (words[0], [float(word) for word in words[2:]])
            except ValueError:
                raise Unreadable(f"{path}: bad figures in '{line}'")
        else:
            raise Unreadable(f"{path}: unread line '{line}'")
    if (header.get("kind"), header.get("corner")) != (kind, corner):
        raise Unreadable(f"{path} holds {header.get('kind')} {header.get('corner')}, "
                         f"not {kind} {corner}")
    if not ports:
        raise Unreadable(f"{path}: no port arcs")
    if "period" not in header:
        raise Unreadable(f"{path}: no clock period")
    return header["period"], ports


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------
def bus_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def compare(corner, flat, model):
    if set(flat) != set(model):
        raise Unreadable(f"{corner}: the sessions hold different ports, such as "
                         f"{sorted(set(flat) ^ set(model))[:3]}")
    rows = []
    for name in sorted(flat):
        direction, flat_values = flat[name]
        if model[name][0] != direction:
            raise Unreadable(f"{corner}: {name} is an {direction} flat and not in the model")
        for arc, flat_value, model_value in zip(ARCS[direction], flat_values, model[name][1]):
            rows.append((name, corner, direction, arc, flat_value, model_value,
                         model_value - flat_value))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs=4, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "FLAT", "MODEL"))
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    parser.add_argument("--table", type=Path, required=True, help="every arc, one a line")
    args = parser.parse_args()

    rows = []
    try:
        for corner, liberty, flat_path, model_path in args.check:
            flat_period, flat = read_arcs(Path(flat_path), "flat", corner)
            model_period, model = read_arcs(Path(model_path), "model", corner)
            if flat_period != model_period:
                raise Unreadable(f"{corner}: clk period {flat_period} flat, {model_period} "
                                 f"in the model session")
            _, pins = liberty_pins(Path(liberty))
            faults = arc_faults(pins, {name: value[0] for name, value in flat.items()})
            if faults:
                raise Unreadable(f"{liberty}: {len(faults)} ports without their arcs: "
                                 + "; ".join(faults[:3]))
            rows += compare(corner, flat, model)
    except Unreadable as error:
        print(f"liberty_vs_flat.py: cannot compare: {error}", file=sys.stderr)
        return 2

    with open(args.table, "w") as table:
        table.write(f"{'port':<24}{'corner':<8}{'arc':<12}{'flat':>10}{'Liberty':>10}"
                    f"{'diff':>8}\n")
        for name, corner, _, arc, flat_value, model_value, difference in rows:
            table.write(f"{name:<24}{corner:<8}{arc:<12}{flat_value:>10.2f}{model_value:>10.2f}"
                        f"{difference:>+8.2f}\n")

    # Worst difference of each bus, corner and arc
    groups = {}
    for row in rows:
        groups.setdefault((bus_of(row[0]), row[1], row[3]), []).append(row)

    print(f"{'ports':<18}{'corner':<8}{'arc':<12}{'count':>6}  {'worst port':<22}"
          f"{'flat':>9}{'Liberty':>9}{'diff':>8}")
    corners = [check[0] for check in args.check]
    for (bus, corner, arc), members in sorted(groups.items(),
                                               key=lambda item: (corners.index(item[0][1]),
                                                                 item[0][0])):
        name, _, _, _, flat_value, model_value, difference = max(members,
                                                                 key=lambda row: abs(row[6]))
        mark = "" if abs(difference) <= args.limit else "  FAIL"
        print(f"{bus:<18}{corner:<8}{arc:<12}{len(members):>6}  {name:<22}{flat_value:>9.2f}"
              f"{model_value:>9.2f}{difference:>+8.2f}{mark}")
    failed = sum(1 for row in rows if abs(row[6]) > args.limit)
    largest = max(rows, key=lambda row: abs(row[6]))
    print(f"{len(rows)} arcs compared, largest difference {largest[6]:+.2f} ps at {largest[0]} "
          f"{largest[1]} {largest[3]}; table in {args.table}")
    if failed:
        print(f"{failed} arcs differ by more than {args.limit:.1f} ps")
        return 1
    print(f"every arc within {args.limit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
