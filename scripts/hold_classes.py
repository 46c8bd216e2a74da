#!/usr/bin/env python3
# ---------------------------------------------------------------------
# hold_classes.py: hold buffers by path class, per corner
# ---------------------------------------------------------------------
"""Summarize the tables of hold_classes.tcl, one per corner, by path
class. Exit 0 if the unclassified buffers stay within the bound, 1 if
they do not, 2 on input that can't be read."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CLASSES = ("axil_clk_to_clk", "clk_to_clk", "scan", "slice_to_top", "spine_to_slice",
           "input_to_register", "register_to_output", "other", "unclassified")
TIMES = ("slack", "own_delay", "hold_delay", "launch", "capture")
COLUMNS = ("buffer", "area", "chain", "class", "path_end") + TIMES


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------
def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    header = {}
    body = []
    for line in lines:
        if line.startswith("#"):
            key, _, value = line[1:].strip().partition(" ")
            header[key] = value
        elif line.strip():
            body.append(line)
    for key in ("corner", "cell_area"):
        if key not in header:
            raise Unreadable(f"{path}: no '# {key}' line")
    if len(body) < 2:
        raise Unreadable(f"{path}: no hold buffer listed")

    reader = csv.DictReader(body, delimiter="\t", quoting=csv.QUOTE_NONE)
    missing = [column for column in COLUMNS if column not in reader.fieldnames]
    if missing:
        raise Unreadable(f"{path}: no column {', '.join(missing)}")
    rows = {}
    for number, row in enumerate(reader, start=2):
        if None in row or None in row.values():
            fields = len(body[number - 1].split("\t"))
            raise Unreadable(f"{path}: line {number} has {fields} fields, "
                             f"{len(reader.fieldnames)} expected")
        if row["class"] not in CLASSES:
            raise Unreadable(f"{path}: line {number}: unknown class {row['class']}")
        try:
            row["area"] = float(row["area"])
            for column in TIMES:
                row[column] = None if row[column] == "-" else float(row[column])
        except ValueError as error:
            raise Unreadable(f"{path}: line {number}: {error}")
        rows[row["buffer"]] = row
    try:
        cell_area = float(header["cell_area"])
    except ValueError:
        raise Unreadable(f"{path}: cell area {header['cell_area']}")
    return header["corner"], cell_area, rows


# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------
def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def print_table(title, head, rows):
    widths = [max(len(str(line[at])) for line in [head] + rows) for at in range(len(head))]
    print(f"\n{title}\n")
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:<{width}}" for text, width in zip(head, widths)))
    print(rule)
    for line in rows:
        print("  ".join(f"{str(text):<{width}}" if at == 0 else f"{str(text):>{width}}"
                        for at, (text, width) in enumerate(zip(line, widths))))
    print(rule)


# A chain's buffers can go while the sum of their own delays stays
# within the least slack over the chain less the margin kept, at every
# corner. The least slack stands for every branch of a chain that forks.
def surplus(corners, keep):
    first = corners[0][2]
    chains = {}
    for name, row in first.items():
        chains.setdefault(row["chain"], []).append(name)

    removable = set()
    for members in chains.values():
        budgets = []
        for _, _, rows in corners:
            slacks = [rows[name]["slack"] for name in members]
            delays = [rows[name]["own_delay"] for name in members]
            if None in slacks or None in delays:
                budgets = None
                break
            budgets.append(min(slacks) - keep)
        if budgets is None or min(budgets) <= 0:
            continue
        order = sorted(members, key=lambda name: -first[name]["area"]
                       / max(corners[0][2][name]["own_delay"], 0.1))
        used = [0.0] * len(corners)
        for name in order:
            delays = [rows[name]["own_delay"] for _, _, rows in corners]
            if all(used[at] + delays[at] <= budgets[at] for at in range(len(corners))):
                used = [used[at] + delays[at] for at in range(len(corners))]
                removable.add(name)
    return removable


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", type=Path, nargs="+",
                        help="hold_buffers.tsv of each corner, the first giving the classes")
    parser.add_argument("--max-unclassified", type=float, default=1.0,
                        help="bound on unclassified buffers, percent of hold buffers")
    parser.add_argument("--keep", type=float, default=20.0,
                        help="hold slack kept at every corner in the surplus estimate, ps")
    args = parser.parse_args()

    try:
        corners = [read_table(path) for path in args.tables]
        names = set(corners[0][2])
        for corner, _, rows in corners[1:]:
            if set(rows) != names:
                raise Unreadable(f"corner {corner} lists other hold buffers than "
                                 f"corner {corners[0][0]}")
    except Unreadable as error:
        print(f"hold_classes.py: cannot summarize: {error}", file=sys.stderr)
        return 2

    first_corner, cell_area, first = corners[0]
    by_class = {}
    for row in first.values():
        by_class.setdefault(row["class"], []).append(row)
    present = [name for name in CLASSES if name in by_class]
    for name in CLASSES:
        by_class.setdefault(name, [])
    hold_area = sum(row["area"] for row in first.values())
    removable = surplus(corners, args.keep)

    # Count and area
    lines = []
    for name in CLASSES:
        rows = by_class[name]
        area = sum(row["area"] for row in rows)
        spare = [row for row in rows if row["buffer"] in removable]
        lines.append([name, len(rows), len({row["chain"] for row in rows}),
                      len({row["path_end"] for row in rows}), f"{area:.1f}",
                      f"{100 * area / cell_area:.2f}", f"{100 * area / hold_area:.1f}",
                      len(spare), f"{sum(row['area'] for row in spare):.1f}"])
    spare_area = sum(first[name]["area"] for name in removable)
    lines.append(["total", len(first), len({row["chain"] for row in first.values()}),
                  len({row["path_end"] for row in first.values()}), f"{hold_area:.1f}",
                  f"{100 * hold_area / cell_area:.2f}", "100.0", len(removable),
                  f"{spare_area:.1f}"])
    print_table(f"Hold buffers by class, classes of corner {first_corner}, surplus keeping "
                f"{args.keep:.0f} ps at {', '.join(corner for corner, _, _ in corners)}",
                ["class", "buffers", "chains", "ends", "um2", "% cells", "% hold",
                 "surplus", "surplus um2"], lines)

    # Timing of the paths through them
    for corner, _, rows in corners:
        lines = []
        for name in present:
            members = [rows[row["buffer"]] for row in by_class[name]]
            skew = [None if row["capture"] is None or row["launch"] is None
                    else row["capture"] - row["launch"] for row in members]
            bare = [None if row["slack"] is None else row["slack"] - row["hold_delay"]
                    for row in members]
            lines.append([name, cell(median(row["slack"] for row in members)),
                          cell(min((row["slack"] for row in members if row["slack"] is not None),
                                   default=None)),
                          cell(median(row["hold_delay"] for row in members)),
                          cell(median(row["launch"] for row in members)),
                          cell(median(row["capture"] for row in members)),
                          cell(median(skew)), cell(median(bare))])
        print_table(f"Worst path through each buffer at {corner}, medians over buffers (ps)",
                    ["class", "slack", "least", "hold cells", "launch", "capture", "skew",
                     "slack bare"], lines)

    disagree = sum(1 for name in names for _, _, rows in corners[1:]
                   if rows[name]["class"] != first[name]["class"])
    if disagree:
        print(f"\nnote  {disagree} buffers fall in another class at another corner, where "
              "their worst path differs")

    unclassified = len(by_class["unclassified"])
    share = 100 * unclassified / len(first)
    if share > args.max_unclassified:
        print(f"FAIL  unclassified hold buffers: {unclassified} of {len(first)} "
              f"({share:.2f} %, bound {args.max_unclassified:.2f} %)")
        return 1
    print(f"pass  unclassified hold buffers: {unclassified} of {len(first)} "
          f"({share:.2f} %, bound {args.max_unclassified:.2f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
