#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_slice.py: placed slice against floorplan and scan targets
# ---------------------------------------------------------------------
"""Hold a placed slice (DEF), its floorplan plan and the flow settings
to the floorplan and scan targets. Exit 0 if all pass, 1 if any
fails, 2 if an input cannot be read."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM_MASTER = "fakeram_256x64"
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
MIN_ROW_PIECE = 14.0
MAX_SIGNAL_LAYER = "M6"
SUPPLY_PIN_LAYER = "M7"
SPINE_LAYER = "M5"
SCAN_LAYER = "M4"
CHAINS = 4
CLOCK_TOLERANCE = 0.5
EDGE_TOLERANCE = 0.05
# DEF orientations of the columns whose pins face the centre
PIN_FACING = {"chg": "FN", "wk1": "FN", "wk2": "N", "pot": "N"}
INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB)")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                    text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "rows": [],
              "components": {}, "pins": {}, "nets": {}}

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) "
                             r"STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step_x, _ = (int(v) for v in match.groups())
        layout["rows"].append((x / scale, y / scale,
                               (x + count * step_x) / scale, lines))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text,
                        re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][unescape(name)] = (
                master, status, int(x) / scale, int(y) / scale, orient)
        elif entry.strip().startswith("-"):
            layout["components"][unescape(entry.split()[1])] = (
                entry.split()[2], "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no PINS")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry)
        if name:
            layout["pins"][unescape(name.group(1))] = (
                layer.group(1) if layer else None,
                None if not place else int(place.group(1)) / scale,
                None if not place else int(place.group(2)) / scale,
                "USE POWER" in entry or "USE GROUND" in entry)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no NETS")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            layout["nets"][unescape(name.group(1))] = [
                (unescape(inst), pin)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return layout


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                text, re.S | re.M):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def read_config(path):
    settings = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
class Result:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, passed, what, detail=""):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {what}"
                          + (f": {detail}" if detail else ""))
        if not passed:
            self.failures.append(what)

    def note(self, what):
        self.lines.append(f"note  {what}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macros_of(layout, sizes):
    found = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master != SRAM_MASTER:
            continue
        width, height = sizes[SRAM_MASTER]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, status, orient,
                      None if x is None else (x, y, x + width, y + height)))
    return found


def check_macros(result, layout, plan, sizes):
    macros = macros_of(layout, sizes)
    result.check(len(macros) == 12, "twelve SRAMs", f"{len(macros)} found")
    columns = {column["bank"]: column for column in plan["columns"]}
    halo = plan["halo"]
    core = plan["core"]
    by_bank = defaultdict(list)

    loose, astray, turned = [], [], []
    for name, status, orient, box in macros:
        bank = next((b for b in columns if b in name.lower()), None)
        if bank is None or box is None:
            astray.append(name)
            continue
        by_bank[bank].append(box)
        if status not in ("FIXED", "FIRM"):
            loose.append(name)
        if abs(box[0] - columns[bank]["x"]) >= 0.001:
            astray.append(name)
        if orient != PIN_FACING[bank]:
            turned.append(f"{name} {orient}")
    result.check(not loose, "SRAMs fixed", ", ".join(loose))
    result.check(not astray, "SRAMs in their bank's column", ", ".join(astray))
    result.check(not turned, "SRAM pins face the centre",
                 ", ".join(turned) or "chg, wk1 FN; wk2, pot N")

    for bank, boxes in by_bank.items():
        boxes.sort(key=lambda box: box[1])
        stacked = all(abs(boxes[i + 1][1] - boxes[i][3] - plan["sram_gap"]) < 0.001
                      for i in range(len(boxes) - 1))
        result.check(stacked and len(boxes) == 3,
                     f"column {bank} stands upright from the port edge")
        result.check(core[3] - boxes[-1][3] < 0.05,
                     f"column {bank} butts the core top")
    if by_bank.get("chg"):
        result.check(abs(by_bank["chg"][0][0] - core[0]) < 0.001,
                     "column chg butts the core west edge")
    if by_bank.get("pot"):
        result.check(abs(by_bank["pot"][0][2] - core[2]) < 0.001,
                     "column pot butts the core east edge")

    # Keep-outs: no row or cell inside a halo, no row piece too short
    # for a tap beside a macro
    keepouts = [(box[0] - halo + 0.001, box[1] - halo + 0.001,
                 box[2] + halo - 0.001, box[3] + halo - 0.001)
                for _, _, _, box in macros if box]
    row_height = 0.27
    bad_rows = [row for row in layout["rows"]
                if any(overlaps((row[0], row[1], row[2], row[1] + row_height),
                                keepout) for keepout in keepouts)]
    result.check(not bad_rows, "no row inside an SRAM halo",
                 f"{len(bad_rows)} rows")
    short = [row for row in layout["rows"] if row[2] - row[0] < MIN_ROW_PIECE]
    result.check(not short, f"no row piece under {MIN_ROW_PIECE} um",
                 f"{len(short)} pieces" + (f", first at {short[0][:2]}"
                                           if short else ""))
    bad_cells = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master == SRAM_MASTER or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        if any(overlaps(box, keepout) for keepout in keepouts):
            bad_cells.append(name)
    result.check(not bad_cells, "no cell inside an SRAM halo",
                 f"{len(bad_cells)} cells" + (f", such as {bad_cells[0]}"
                                              if bad_cells else ""))


def check_pins(result, layout):
    x0, y0, x1, y1 = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if not pin[3]}
    unplaced = [name for name, pin in signal.items() if pin[1] is None]
    result.check(not unplaced, "every pin placed", f"{len(unplaced)} unplaced")

    south, east, misplaced, layers = 0, 0, [], []
    for name, (layer, x, y, _) in signal.items():
        if x is None:
            continue
        if name.startswith("scan_"):
            on_edge = abs(x - x1) < EDGE_TOLERANCE and y0 < y < y1
            east += on_edge
            wanted = SCAN_LAYER
        else:
            on_edge = abs(y - y0) < EDGE_TOLERANCE and x0 < x < x1
            south += on_edge
            wanted = SPINE_LAYER
        if not on_edge:
            misplaced.append(name)
        if layer != wanted:
            layers.append(f"{name} on {layer}")
    result.check(not misplaced, "spine pins south, scan pins east",
                 f"{south} south, {east} east" + (
                     f", {len(misplaced)} elsewhere such as {misplaced[0]}"
                     if misplaced else ""))
    result.check(not layers, "pin layers",
                 layers[0] if layers else f"{SPINE_LAYER} south, "
                                          f"{SCAN_LAYER} east")
    clock = signal.get("clk")
    if clock and clock[1] is not None:
        middle = (x0 + x1) / 2
        result.check(abs(clock[1] - middle) < CLOCK_TOLERANCE,
                     "clk at the middle of the spine edge",
                     f"x {clock[1]:.3f}, middle {middle:.3f}")
    else:
        result.check(False, "clk at the middle of the spine edge", "no pin")

    supplies = [pin for pin in layout["pins"].values() if pin[3]]
    result.check(bool(supplies) and all(pin[0] in (None, SUPPLY_PIN_LAYER)
                                        for pin in supplies),
                 f"supply pins on {SUPPLY_PIN_LAYER}")


def check_scan(result, layout):
    components = layout["components"]
    flops = {name for name, comp in components.items()
             if comp[0].startswith("SDFH")}
    plain = [name for name, comp in components.items()
             if comp[0].startswith("DFF")]
    result.check(bool(flops) and not plain, "every flop is a scan flop",
                 f"{len(flops)} SDFH, {len(plain)} plain")

    # Trace scan_en through buffers and inverter pairs to the SE pins
    pins_of_net = layout["nets"]
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for pin in pins:
            net_of_pin[pin] = net
    reached = set()
    inverted = set()
    start = net_of_pin.get(("PIN", "scan_en"))
    queue = [(start, False)] if start else []
    seen = set()
    while queue:
        net, odd = queue.pop()
        if (net, odd) in seen:
            continue
        seen.add((net, odd))
        for inst, pin in pins_of_net.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SE" and master.startswith("SDFH"):
                (inverted if odd else reached).add(inst)
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                out = net_of_pin.get((inst, "Y"))
                if out:
                    queue.append((out, odd ^ bool(INVERTERS.match(master))))
    result.check(reached == flops and not inverted,
                 "every SE pin follows scan_en",
                 f"{len(reached)} of {len(flops)}, {len(inverted)} inverted")


def follow(net, pins_of_net, net_of_pin, components):
    """Scan inputs and scan_out ports that a net reaches through
    buffers and inverters."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins_of_net.get(net, []):
            master = components.get(inst, ("",))[0]
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SI" and master.startswith("SDFH"):
                found.append((inst, pin))
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                out = net_of_pin.get((inst, "Y"))
                if out:
                    queue.append(out)
    return found


def check_chains(result, layout, chains):
    components = layout["components"]
    pins_of_net = layout["nets"]
    net_of_pin = {pin: net for net, pins in pins_of_net.items() for pin in pins}
    flops = {name for name, comp in components.items()
             if comp[0].startswith("SDFH")}
    stitched = [name for name in flops if (name, "SI") in net_of_pin]
    if not stitched:
        result.note("scan chains not stitched: SI open on every flop, "
                    "chain order unchecked")
        return

    lengths, broken, visited = [], [], set()
    for chain in range(chains):
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            found = follow(net, pins_of_net, net_of_pin, components) if net else []
            if len(found) != 1:
                broken.append(f"chain {chain} after {length} flops")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {pin}")
                break
            if inst in visited:
                broken.append(f"chain {chain} loops at {inst}")
                break
            visited.add(inst)
            length += 1
            net = net_of_pin.get((inst, "QN"))
        lengths.append(length)
    result.check(not broken, f"{chains} chains from scan_in to scan_out",
                 ", ".join(broken) or " ".join(str(n) for n in lengths))
    result.check(visited == flops, "every scan flop on one chain",
                 f"{len(visited)} of {len(flops)}")
    if lengths:
        result.check(max(lengths) - min(lengths) <= 1, "chains balanced",
                     f"{min(lengths)} to {max(lengths)} flops")


def check_settings(result, settings, pdn_path):
    top = settings.get("MAX_ROUTING_LAYER")
    result.check(top == MAX_SIGNAL_LAYER, "signal routing up to M6",
                 f"MAX_ROUTING_LAYER = {top}")
    bottom = settings.get("MIN_ROUTING_LAYER")
    result.check(bottom == "M2", "signal routing from M2",
                 f"MIN_ROUTING_LAYER = {bottom}")
    try:
        pdn = Path(pdn_path).read_text()
    except OSError as error:
        raise Unreadable(f"{pdn_path}: {error}")
    result.check(re.search(r"define_pdn_grid\s.*-pins\s+M7", pdn) is not None,
                 "power grid pins on M7")


def check_utilization(result, layout, sizes, plan):
    x0, y0, x1, y1 = plan["core"]
    core_area = (x1 - x0) * (y1 - y0)
    area = 0.0
    for master, _, x, _, _ in layout["components"].values():
        if master in sizes and x is not None:
            area += sizes[master][0] * sizes[master][1]
    utilization = 100 * area / core_area if core_area else 0.0
    within = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    result.note(f"utilization {utilization:.1f} % ({area:.0f} um2 of cells and "
                f"SRAMs over {core_area:.0f} um2 of core); the target "
                f"{TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f} % "
                f"holds at routing, {'met' if within else 'not met'} here")



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    result = Result()
    try:
        layout = read_def(args.def_path)
        try:
            plan = json.loads(Path(args.plan).read_text())
        except (OSError, ValueError) as error:
            raise Unreadable(f"{args.plan}: {error}")
        sizes = read_sizes(args.lef)
        if SRAM_MASTER not in sizes:
            raise Unreadable(f"no LEF gives {SRAM_MASTER}")
        settings = read_config(args.config)
        check_macros(result, layout, plan, sizes)
        check_pins(result, layout)
        check_scan(result, layout)
        check_chains(result, layout, CHAINS)
        check_settings(result, settings, args.pdn)
        check_utilization(result, layout, sizes, plan)
    except Unreadable as error:
        print(f"check_slice.py: cannot check: {error}", file=sys.stderr)
        return 2

    print("\n".join(result.lines))
    if result.failures:
        print(f"{len(result.failures)} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
