#!/usr/bin/env python3
# ---------------------------------------------------------------------
# clock_tables.py: clock arrival tables of the top from three corners
# ---------------------------------------------------------------------
"""Join the arrival lists of SS, TT and FF into two reStructuredText
tables and a list of figures. Exit 1 on a missing, incomplete or
unreadable list or an empty group."""

import argparse
import math
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
CLOCK_CAP = 640.0

GROUPS = (
    ("stream_in_ports", "u_stream_in.port_*"),
    ("stream_out_ports", "u_stream_out.port_*, skid_*, unload_done"),
    ("stream_reached", "stream registers that the ports reach"),
    ("regs_all", "u_regs.* (all axil_clk registers)"),
    ("regs_reached", "u_regs registers that the ports reach"),
    ("clk_all", "all clk registers of the top"),
    ("taps", "slice clk pins (taps)"),
)
SIDE_GROUPS = ("skid_unreached",)
TRACES = ("s_axis_in", "s_axis_out", "m_axis_in", "m_axis_out", "s_axil_in", "s_axil_out")


class TableError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value) or value <= 0:
        raise TableError(f"{where}: arrival {text} is not a positive time")
    return value


def read_corner(folder, corner):
    path = pathlib.Path(folder) / "arrivals.tsv"
    if not path.is_file():
        raise TableError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise TableError(f"{path}: incomplete, the session stopped early")
    if lines[0] != f"corner\t{corner}":
        raise TableError(f"{path}: not corner {corner}")

    sinks = {}
    traces = {}
    gated = {}
    engine = {}
    for index, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sink" and len(fields) == 6:
            group, clock, pin = fields[1:4]
            early = number(fields[4], where)
            late = number(fields[5], where)
            sinks.setdefault(group, []).append((pin, clock, early, late))
        elif kind == "trace" and len(fields) == 4:
            traces.setdefault(fields[1], {})[fields[2]] = int(fields[3])
        elif kind == "gated" and len(fields) == 4:
            gated[fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "engine" and len(fields) == 6:
            engine[fields[1]] = (number(fields[2], where), fields[3],
                                 number(fields[4], where), fields[5])
        else:
            raise TableError(f"{where}: unreadable line '{line}'")

    for group in [name for name, _ in GROUPS] + list(SIDE_GROUPS):
        if not sinks.get(group):
            raise TableError(f"{path}: group {group} is empty")
    if len(sinks["taps"]) != 8:
        raise TableError(f"{path}: {len(sinks['taps'])} taps, not 8")
    for trace in TRACES:
        if not traces.get(trace):
            raise TableError(f"{path}: trace {trace} is missing")
    for clock in ("clk", "axil_clk"):
        if clock not in engine:
            raise TableError(f"{path}: no whole-engine latency of {clock}")
    return {"sinks": sinks, "traces": traces, "gated": gated, "engine": engine}


def mean(values):
    return sum(values) / len(values)


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def tables(corners):
    first = corners[CORNERS[0]]["sinks"]
    for corner in CORNERS[1:]:
        for group in first:
            names = sorted(pin for pin, *_ in first[group])
            other = sorted(pin for pin, *_ in corners[corner]["sinks"][group])
            if names != other:
                raise TableError(f"group {group} holds other pins at {corner} than at {CORNERS[0]}")

    # Late arrivals by group
    rows = []
    for group, label in GROUPS:
        row = [label, f"{len(first[group]):,}"]
        for corner in CORNERS:
            late = [sink[3] for sink in corners[corner]["sinks"][group]]
            row.append(f"{min(late):.1f} / {mean(late):.1f} / {max(late):.1f}")
        rows.append(row)
    arrivals = simple_table(["Registers", "Count"] + list(CORNERS), rows)

    # Balancing and hold
    figures = [
        (f"clk, mean of early and late over its {len(first['clk_all']):,} registers",
         lambda sinks: mean([(s[2] + s[3]) / 2 for s in sinks["clk_all"]])),
        (f"axil_clk, mean of early and late over its {len(first['regs_all']):,}",
         lambda sinks: mean([(s[2] + s[3]) / 2 for s in sinks["regs_all"]])),
        ("earliest early arrival, stream registers on the ports",
         lambda sinks: min(s[2] for s in sinks["stream_reached"])),
        ("earliest early arrival, u_regs registers on the ports",
         lambda sinks: min(s[2] for s in sinks["regs_reached"])),
    ]
    rows = [[label] + [f"{value(corners[corner]['sinks']):.1f}" for corner in CORNERS]
            for label, value in figures]
    balance = simple_table(["Figure"] + list(CORNERS), rows)
    return arrivals, balance


def notes(corners):
    lines = []
    for corner in CORNERS:
        data = corners[corner]
        sinks = data["sinks"]
        registers = sinks["clk_all"] + sinks["regs_all"]
        pin, clock, _, late = max(registers, key=lambda sink: sink[3])
        clk_late = mean([s[3] for s in sinks["clk_all"]])
        axil_late = mean([s[3] for s in sinks["regs_all"]])
        port_late = mean([s[3] for s in sinks["stream_reached"]])
        skid = [s[3] - port_late for s in sinks["skid_unreached"]]
        spread = [s[3] - s[2] for s in registers]
        lines.append(f"{corner}: latest top register {pin} on {clock}, {late:.1f} ps, "
                     f"{CLOCK_CAP - late:.1f} ps inside the {CLOCK_CAP:.0f} ps cap")
        lines.append(f"{corner}: late means, axil_clk {axil_late:.1f} ps, clk {clk_late:.1f} ps, "
                     f"axil_clk minus clk {axil_late - clk_late:+.1f} ps")
        lines.append(f"{corner}: late minus early at the top's registers, "
                     f"{min(spread):.1f} to {max(spread):.1f} ps")
        lines.append(f"{corner}: {len(skid)} skid registers no port reaches, late arrival "
                     f"{min(skid):+.1f} to {max(skid):+.1f} ps from the mean of the stream "
                     f"registers on the ports")
        for clock, (earliest, first, latest, last) in data["engine"].items():
            lines.append(f"{corner}: whole engine {clock}, earliest early {earliest:.1f} ps "
                         f"({first}), latest late {latest:.1f} ps ({last})")
    data = corners[CORNERS[0]]
    for trace in TRACES:
        units = ", ".join(f"{count} of {unit}" for unit, count in sorted(data["traces"][trace].items()))
        lines.append(f"trace {trace}: {units}")
    for group, (gates, registers) in sorted(data["gated"].items()):
        lines.append(f"clock gates above {group}: {gates} gates, {registers} registers")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs=3, metavar="CORNER_DIR",
                        help="session folders of SS, TT and FF, in that order")
    parser.add_argument("--out", required=True, help="text file to write")
    args = parser.parse_args()

    try:
        corners = {corner: read_corner(folder, corner)
                   for corner, folder in zip(CORNERS, args.folders)}
        arrivals, balance = tables(corners)
        text = "\n\n".join([arrivals, balance, notes(corners)]) + "\n"
    except TableError as error:
        print(f"clock_tables: {error}", file=sys.stderr)
        return 1

    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
