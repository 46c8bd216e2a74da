#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_shares.py: cell shares, slice utilization and channels
# ---------------------------------------------------------------------
"""Hold a level's final DEF to the SLVT and hold-buffer shares, and
the slice's utilization or the engine's channels. Exit 0 if all pass,
1 on a miss that the pending list does not name, 2 on input that
can't be read."""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True

SLVT_SHARE_PCT = 35.0
HOLD_SHARE_PCT = 7.0
SLICES = 8
ROW_HEIGHT_UM = 0.27

SLVT_NAME = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# Buffers that repair_timing -hold inserts
HOLD_NAME = re.compile(r"^hold\d+$")


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check_slice = load("check_slice", ROOT / "flow/msm_slice/check_slice.py")
check_engine = load("check_engine", ROOT / "flow/msm_engine/check_engine.py")
Unreadable = check_slice.Unreadable
UTILIZATION_PCT = check_slice.TARGET_UTILIZATION
UTILIZATION_TOLERANCE_PCT = check_slice.UTILIZATION_TOLERANCE
MAX_CHANNEL_UM = check_engine.MAX_CHANNEL_UM


# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------
def read_classes(paths):
    classes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for macro, kind in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*CLASS\s+([^;]+?)\s*;",
                                      text, re.S | re.M):
            classes.setdefault(macro, kind)
    return classes


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
class Result:
    def __init__(self, rows):
        self.rows = rows
        self.failed = []
        self.opened = 0

    def check(self, passed, key, what, detail, value=None, unit=None, worse="lower"):
        if passed:
            print(f"pass  {what}: {detail}")
            return
        reason = pending.refusal(self.rows, key, value, unit, worse)
        if reason is None:
            print(f"open  {what}: {detail} (listed as {key})")
            self.opened += 1
        else:
            print(f"FAIL  {what}: {detail} ({reason})")
            figure = f"{value:g} {unit}  " if value is not None else ""
            self.failed.append(f"{key:<30}  {figure}{detail}")


def cell_figures(layout, sizes, classes):
    cells = []
    blocks = []
    unknown = set()
    for name, (master, _, x, _, _) in layout["components"].items():
        if master not in sizes or master not in classes:
            unknown.add(master)
            continue
        if classes[master].startswith("BLOCK"):
            blocks.append((name, master))
        elif classes[master] not in PHYSICAL_CLASSES:
            cells.append((name, master, sizes[master][0] * sizes[master][1]))
    if unknown:
        raise Unreadable(f"no LEF gives {', '.join(sorted(unknown)[:5])}")
    if not cells:
        raise Unreadable("no standard cell in the DEF")
    return cells, blocks


def check_shares(result, level, cells):
    slvt = sum(1 for _, master, _ in cells if SLVT_NAME.search(master))
    share = 100 * slvt / len(cells)
    result.check(share <= SLVT_SHARE_PCT, f"{level}_slvt_share",
                 f"SLVT at most {SLVT_SHARE_PCT:.0f} % of cells",
                 f"{share:.1f} % ({slvt} of {len(cells)})", share, "%", "higher")

    area = sum(cell_area for _, _, cell_area in cells)
    hold = [cell_area for name, _, cell_area in cells if HOLD_NAME.match(name)]
    share = 100 * sum(hold) / area
    result.check(share < HOLD_SHARE_PCT, f"{level}_hold_share",
                 f"hold buffers under {HOLD_SHARE_PCT:.0f} % of cell area",
                 f"{share:.2f} % ({len(hold)} cells, {sum(hold):.1f} of {area:.1f} um2)",
                 share, "%", "higher")


def check_utilization(result, layout, sizes, cells, blocks):
    if not layout["rows"]:
        raise Unreadable("no ROW in the DEF")

    # The core is the rows' bounding box, as the database takes it.
    x0 = min(row[0] for row in layout["rows"])
    y0 = min(row[1] for row in layout["rows"])
    x1 = max(row[2] for row in layout["rows"])
    y1 = max(row[1] + ROW_HEIGHT_UM for row in layout["rows"])
    core = (x1 - x0) * (y1 - y0)

    cell_area = sum(area for _, _, area in cells)
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master in blocks)
    utilization = 100 * (cell_area + macro_area) / core
    within = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    result.check(within, "slice_utilization",
                 f"utilization {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} %",
                 f"{utilization:.1f} % ({cell_area:.1f} um2 of cells and {macro_area:.1f} "
                 f"of {len(blocks)} SRAMs over {core:.1f} um2 of core)",
                 utilization, "%", "higher" if utilization > UTILIZATION_PCT else "lower")

    rows_area = sum((row[2] - row[0]) * ROW_HEIGHT_UM * row[3] for row in layout["rows"])
    print(f"note  cells over the rows' area: {100 * cell_area / rows_area:.1f} % "
          f"of {rows_area:.1f} um2")


def check_channels(result, def_path, slice_lef):
    try:
        _, slices, _ = check_engine.read_def(Path(def_path).read_text())
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", Path(slice_lef).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(str(error))
    if size is None:
        raise Unreadable(f"{slice_lef}: no SIZE")
    if len(slices) != SLICES:
        raise Unreadable(f"{def_path}: {len(slices)} slices placed, {SLICES} expected")
    width = float(size.group(1))

    rows = {}
    for x, y, _ in slices.values():
        rows.setdefault(y, []).append(x)
    gaps = []
    for xs in rows.values():
        xs.sort()
        gaps += [round(right - left - width, 3) for left, right in zip(xs, xs[1:])]
    if len(gaps) != SLICES - len(rows):
        raise Unreadable("slices do not form rows")
    # Overlapping slices have no figure that a row could waive.
    widest = max(gaps) if min(gaps) > 0 else None
    result.check(all(0 < gap <= MAX_CHANNEL_UM for gap in gaps), "engine_channels",
                 f"channels between slices at most {MAX_CHANNEL_UM:.0f} um",
                 f"{min(gaps):.3f} to {max(gaps):.3f} um in {len(rows)} rows",
                 widest, "um", "higher")


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "engine"), required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--slice-lef", type=Path,
                        help="the slice's abstract, for the engine's channels")
    parser.add_argument("--pending", type=Path)
    args = parser.parse_args()
    if args.level == "engine" and args.slice_lef is None:
        parser.error("--slice-lef is needed for the engine")

    try:
        pending_rows = pending.read(args.pending)
        lefs = args.lef + ([args.slice_lef] if args.slice_lef else [])
        sizes = check_slice.read_sizes(lefs)
        classes = read_classes(lefs)
        layout = check_slice.read_def(args.def_path)
        cells, blocks = cell_figures(layout, sizes, classes)

        result = Result(pending_rows)
        check_shares(result, args.level, cells)
        if args.level == "slice":
            check_utilization(result, layout, sizes, cells, blocks)
        else:
            check_channels(result, args.def_path, args.slice_lef)
    except (Unreadable, pending.Unreadable) as error:
        print(f"check_shares.py: cannot check: {error}", file=sys.stderr)
        return 2

    if result.failed:
        print(f"{len(result.failed)} checks failed; candidate lines for signoff/pending:")
        for line in result.failed:
            print(f"  {line}")
        return 1
    print("no check failed" + (f", {result.opened} open" if result.opened else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
