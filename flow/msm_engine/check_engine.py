#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_engine.py: hold the placed top to its floorplan
# ---------------------------------------------------------------------
"""Check the placed engine top against its floorplan targets: slice
rows and orientation, channel widths, the spine, pin edges, the stream
port registers beside their pins and the routing layer, and, given the
routed DEF, the H-tree's layers. Exit 1 on a failed check and 2 on input
it can't read."""

import argparse
import re
import sys
from pathlib import Path

MAX_CHANNEL_UM = 12.0
SPINE_UM = (40.0, 60.0)
CLOCK_CENTRE_UM = 2.0
HTREE_NETS = (["htree_trunk", "htree_arm_west", "htree_arm_east"]
              + [f"htree_branch_{index}" for index in range(4)]
              + [f"htree_leaf_{index}" for index in range(4)])
HTREE_LAYER_SHARE = 0.9

# Stream port registers: a data port's register within 20 um of its pin,
# the registers behind m_axis_tready beside the 192 output pins, which
# span about 35 um
STREAM_PORT = re.compile(r"^(s_axis_|m_axis_)")
STREAM_REGISTER_UM = 20.0
STREAM_READY_UM = 50.0
STREAM_MAX_DEPTH = 16
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE_MASTER = re.compile(r"^ICG")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
EDGE_PINS = [
    (re.compile(r"^(s_axis_|m_axis_|rst_n$)"), "west"),
    (re.compile(r"^(s_axil_|axil_rst_n$|irq$)"), "north"),
    (re.compile(r"^(clk|axil_clk)$"), "south"),
    (re.compile(r"^scan_"), "east"),
]


def read_def(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_um = [int(value) / scale for value in die.groups()]

    slices = {}
    for match in re.finditer(r"^\s*- (u_slice\d) msm_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                             text, re.M):
        name, x, y, orient = match.groups()
        slices[name] = (int(x) / scale, int(y) / scale, orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise ValueError("no PINS section")
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        pins[name] = None if place is None else (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return die_um, slices, pins


def read_netlist(text):
    """Cells with master and place, pin directions and each net's pins."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise ValueError("no UNITS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                             section.group(1), re.M):
        name, master, x, y = match.groups()
        cells[name] = (master, int(x) / scale, int(y) / scale)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    directions = {}
    for block in section.group(1).split("\n    - ")[1:]:
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        directions[block.split()[0]] = direction.group(1) if direction else None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise ValueError("no NETS section")
    nets = {}
    for block in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if name is None:
            continue
        head = block.split("+")[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return cells, directions, nets


def stream_registers(port, cells, directions, nets):
    """Registers that a stream port reaches through logic, or an error."""
    by_cell = {}
    for net, terminals in nets.items():
        for cell, pin in terminals:
            by_cell.setdefault(cell, []).append((pin, net))
    port_net = [net for net, terminals in nets.items() if ("PIN", port) in terminals]
    if len(port_net) != 1:
        return None, "no net"
    forward = directions.get(port) == "INPUT"
    registers = set()
    frontier = set(port_net)
    seen = set()
    for _ in range(STREAM_MAX_DEPTH):
        following = set()
        for net in frontier:
            for cell, pin in nets[net]:
                if cell == "PIN" or cell in seen or cell not in cells:
                    continue
                if (pin in OUTPUT_PINS) == forward:
                    continue
                master = cells[cell][0]
                if PHYSICAL_MASTER.search(master):
                    continue
                if GATE_MASTER.search(master):
                    return None, f"reaches the clock gate {cell}"
                seen.add(cell)
                if REGISTER_MASTER.search(master):
                    registers.add(cell)
                    continue
                for other_pin, other_net in by_cell.get(cell, []):
                    if (other_pin in OUTPUT_PINS) == forward:
                        following.add(other_net)
        frontier = following
        if not frontier:
            return registers, None
    return None, f"logic deeper than {STREAM_MAX_DEPTH} cells"


def check_stream(result, cells, directions, nets, pins):
    ports = sorted(name for name in pins if STREAM_PORT.search(name))
    result.check(bool(ports), "stream ports found", f"{len(ports)} ports")
    worst = (0.0, "")
    for port in ports:
        if pins[port] is None:
            continue
        registers, error = stream_registers(port, cells, directions, nets)
        if error:
            result.check(False, f"{port} reaches registers only", error)
            continue
        if not registers:
            result.check(False, f"{port} reaches a register")
            continue
        limit = STREAM_READY_UM if port == "m_axis_tready" else STREAM_REGISTER_UM
        px, py = pins[port]
        for register in registers:
            _, x, y = cells[register]
            distance = abs(x - px) + abs(y - py)
            if distance > limit:
                result.check(False, f"{port} register within {limit} um of its pin",
                             f"{register} at {distance:.1f} um")
            elif distance / limit > worst[0]:
                worst = (distance / limit, f"{register} at {distance:.1f} um from {port}")
    result.check(True, "stream port registers checked", f"closest to its limit: {worst[1] or 'none'}")


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


class Result:
    def __init__(self):
        self.failed = 0

    def check(self, passed, what, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failed += 1


def check(die, slices, pins, slice_size, max_layer):
    result = Result()
    width, height = slice_size

    names = [f"u_slice{index}" for index in range(8)]
    missing = [name for name in names if name not in slices]
    result.check(not missing, "eight slices placed", ", ".join(missing))
    if missing:
        return result

    # Rows and orientation
    bottom = [slices[name] for name in names[:4]]
    top = [slices[name] for name in names[4:]]
    result.check(len({y for _, y, _ in bottom}) == 1 and len({y for _, y, _ in top}) == 1,
                 "each row on one line")
    result.check(all(orient == "FS" for _, _, orient in bottom), "bottom row mirrored (MX)",
                 " ".join(orient for _, _, orient in bottom))
    result.check(all(orient == "N" for _, _, orient in top), "top row upright",
                 " ".join(orient for _, _, orient in top))
    for row, label in ((bottom, "bottom"), (top, "top")):
        xs = [x for x, _, _ in row]
        result.check(xs == sorted(xs), f"{label} row west to east")
        gaps = [round(b - a - width, 3) for a, b in zip(xs, xs[1:])]
        result.check(all(0 < gap <= MAX_CHANNEL_UM for gap in gaps),
                     f"{label} row channels at most {MAX_CHANNEL_UM} um", " ".join(f"{gap}" for gap in gaps))

    # Spine
    spine = top[0][1] - (bottom[0][1] + height)
    result.check(SPINE_UM[0] <= spine <= SPINE_UM[1], "spine height", f"{spine:.2f} um")

    # Pin edges
    for name, point in sorted(pins.items()):
        if point is None:
            result.check(False, f"pin {name} placed")
            continue
        for pattern, edge in EDGE_PINS:
            if pattern.search(name):
                found = edge_of(point, die)
                if found != edge:
                    result.check(False, f"pin {name} on the {edge} edge", found)
                break
    result.check(True, "pin edges checked", f"{len(pins)} signal pins")
    if pins.get("clk") is not None:
        centre = (die[0] + die[2]) / 2
        offset = abs(pins["clk"][0] - centre)
        result.check(offset <= CLOCK_CENTRE_UM, "clk at the centre of the south edge", f"{offset:.3f} um off")
    else:
        result.check(False, "clk pin placed")

    # Routing layer
    result.check(max_layer == "M7", "top routing up to M7", f"MAX_ROUTING_LAYER = {max_layer}")
    return result


def htree_wires(text):
    """Horizontal and vertical wire length of each H-tree net by layer."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise ValueError("no NETS section in the routed DEF")
    wires = {}
    for block in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if name is None or name.group(1) not in HTREE_NETS:
            continue
        lengths = {}
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)(?:\s+TAPER|\s+STYLE\s+\d+)*\s+"
                                        r"((?:\(\s*[-\d*]+\s+[-\d*]+[^)]*\)\s*)+)",
                                        block):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            x0 = y0 = None
            for x, y in coords:
                x = x0 if x == "*" else int(x)
                y = y0 if y == "*" else int(y)
                if x0 is not None:
                    way = "h" if y == y0 else "v"
                    lengths[(layer, way)] = lengths.get((layer, way), 0) + abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
        wires[name.group(1)] = lengths
    return wires


def check_htree(result, wires):
    missing = [name for name in HTREE_NETS if not wires.get(name)]
    result.check(not missing, "H-tree nets routed", ", ".join(missing))
    for name in HTREE_NETS:
        lengths = wires.get(name, {})
        total = sum(lengths.values())
        kept = lengths.get(("M6", "h"), 0) + lengths.get(("M7", "v"), 0)
        share = kept / total if total else 0.0
        result.check(share >= HTREE_LAYER_SHARE,
                     f"{name} horizontal on M6 and vertical on M7",
                     f"{100 * share:.1f} % of its wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--slice-lef", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--routed-def", type=Path)
    args = parser.parse_args()

    try:
        die, slices, pins = read_def(args.def_path.read_text())
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", args.slice_lef.read_text())
        layer = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", args.config.read_text(), re.M)
        if size is None or layer is None:
            raise ValueError("no slice SIZE or MAX_ROUTING_LAYER")
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 2

    result = check(die, slices, pins, (float(size.group(1)), float(size.group(2))), layer.group(1))
    try:
        cells, directions, nets = read_netlist(args.def_path.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 2
    check_stream(result, cells, directions, nets, pins)
    if args.routed_def:
        try:
            wires = htree_wires(args.routed_def.read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL  input: {error}")
            return 2
        check_htree(result, wires)
    print("all checks passed" if not result.failed else f"{result.failed} checks failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
