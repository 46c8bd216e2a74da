#!/usr/bin/env python3
# ---------------------------------------------------------------------
# flat_timing.py: judge the flat engine's timing and clock figures
# ---------------------------------------------------------------------
"""Judge the six flat timing sessions (func, shift and scan_en free at
SS and FF)
written by flat_timing.tcl, and write the table of tap arrivals and
boundary hold slack. Exit 0 if every figure is met, 1 on a miss that
the pending list does not name, 2 on input that can't be read."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending

MODES = ("func", "shift", "free")
CORNERS = ("SS", "FF")
SLICES = [f"u_slice{index}" for index in range(8)]
SRAMS = 96
CROSSINGS = (("clk", "axil_clk"), ("axil_clk", "clk"))

# Clock limits, ps, at SS without derates
INSERTION_PS = 640.0
ENGINE_SKEW_PS = 120.0
SLICE_SKEW_PS = 60.0
TAP_SPREAD_PS = 15.0
TOP_OFFSET_PS = 30.0
AXIL_OFFSET_PS = 30.0


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------
def number(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def read_session(folder):
    path = folder / "figures.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or lines[-1].strip() != "complete":
        raise Unreadable(f"{path}: the session did not finish")

    session = {"boundary": {}, "tap": {}, "crossing": {}}
    for line in lines[:-1]:
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key in ("mode", "corner"):
            session[key] = values[0]
        elif key in ("slices", "memories"):
            session[key] = int(values[0])
        elif key in ("unannotated", "unclocked"):
            session[key] = (int(values[0]), " ".join(values[1:4]))
        elif key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            session[key] = number(values[0], path)
        elif key == "boundary":
            name = values[0]
            figures = [number(value, path) for value in values[3:7]]
            if len(figures) != 4:
                raise Unreadable(f"{path}: short boundary line of {name}")
            session["boundary"][name] = dict(zip(
                ("hold_in", "hold_out", "setup_in", "setup_out"), figures))
        elif key == "tap":
            session["tap"][values[0]] = (int(values[1]), number(values[2], path))
        elif key == "crossing":
            if len(values) != 4:
                raise Unreadable(f"{path}: short crossing line '{line}'")
            session["crossing"][tuple(values[:2])] = (number(values[2], path),
                                                      number(values[3], path))

    needed = ("mode", "corner", "slices", "memories", "unannotated", "unclocked",
              "setup_wns", "setup_tns", "hold_wns", "hold_tns")
    absent = [key for key in needed if key not in session]
    if absent:
        raise Unreadable(f"{path}: no {', '.join(absent)}")
    for key in ("boundary", "tap"):
        absent = [name for name in SLICES if name not in session[key]]
        if absent:
            raise Unreadable(f"{path}: no {key} figures of {', '.join(absent)}")
    for pair in CROSSINGS:
        if pair not in session["crossing"]:
            raise Unreadable(f"{path}: no crossing figures from {pair[0]} to {pair[1]}")
    return session


def read_sinks(folder):
    path = folder / "clock_pins.txt"
    sinks = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 4:
            raise Unreadable(f"{path}: bad line '{line}'")
        clock, pin, late, _ = words
        try:
            arrival = float(late)
        except ValueError:
            arrival = None
        owner = pin.split("/")[0] if pin.split("/")[0] in SLICES else "top"
        sinks.append((clock, pin, owner, arrival))
    if not sinks:
        raise Unreadable(f"{path}: no clock pins")
    return sinks


# ---------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------
class Result:
    def __init__(self, rows):
        self.rows = rows
        self.failed = []
        self.opened = []

    def check(self, passed, key, what, detail, value=None, unit=None, worse="lower"):
        if passed:
            print(f"pass  {what}: {detail}")
            return
        reason = pending.refusal(self.rows, key, value, unit, worse)
        if reason is None:
            print(f"open  {what}: {detail} (listed as {key})")
            self.opened.append(key)
        else:
            print(f"FAIL  {what}: {detail} ({reason})")
            figure = f"{value:g} {unit}  " if value is not None else ""
            self.failed.append(f"{key:<30}  {figure}{detail}")


def mean(values):
    return sum(values) / len(values)


def judge_timing(result, sessions):
    print(f"{'session':<12}{'setup WNS':>12}{'setup TNS':>14}{'hold WNS':>12}{'hold TNS':>14}")
    for (mode, corner), session in sessions.items():
        print(f"{mode + ' ' + corner:<12}{session['setup_wns']:>12.1f}{session['setup_tns']:>14.1f}"
              f"{session['hold_wns']:>12.1f}{session['hold_tns']:>14.1f}")

    for (mode, corner), session in sessions.items():
        tag = f"{corner.lower()}_{mode}"
        label = f"{mode} {corner}"
        result.check(session["slices"] == len(SLICES), f"flat_slices_{tag}",
                     f"slices linked, {label}", f"{session['slices']} of {len(SLICES)}")
        count, names = session["unannotated"]
        result.check(count == 0, f"flat_parasitics_{tag}",
                     f"loaded drivers with parasitics, {label}",
                     f"{count} without" + (f", such as {names}" if count else ""),
                     count, "drivers", "higher")
        # With scan_en free only hold is judged: its setup paths are the
        # functional ones again, at the functional period.
        sides = ("hold",) if mode == "free" else ("setup", "hold")
        for side in sides:
            wns, tns = session[f"{side}_wns"], session[f"{side}_tns"]
            result.check(wns >= 0, f"flat_{side}_{tag}", f"{side}, {label}",
                         f"WNS {wns:.1f} ps, TNS {tns:.1f} ps", wns, "ps")
        for side in sides:
            worst = min((figures[f"{side}_{way}"], name, way)
                        for name, figures in session["boundary"].items()
                        for way in ("in", "out"))
            result.check(worst[0] >= 0, f"flat_boundary_{side}_{tag}",
                         f"{side} across the slice boundaries, {label}",
                         f"{worst[0]:.1f} ps, {worst[2]} of {worst[1]}", worst[0], "ps")
        if mode == "func":
            silent = [name for name, figures in session["boundary"].items()
                      if math.isinf(min(figures.values()))]
            result.check(not silent, f"flat_boundary_paths_{tag}",
                         f"timed paths at every slice boundary, {label}",
                         ", ".join(silent) or f"{len(SLICES)} slices",
                         len(silent), "slices", "higher")


def judge_clocks(result, session, sinks):
    result.check(session["memories"] == SRAMS, "flat_clock_srams", "SRAMs among the clock sinks",
                 f"{session['memories']} of {SRAMS}")
    count, names = session["unclocked"]
    result.check(count == 0, "flat_clock_unclocked", "every flop and SRAM clocked",
                 f"{count} without a clock" + (f", such as {names}" if count else ""),
                 count, "pins", "higher")
    blind = [pin for _, pin, _, arrival in sinks if arrival is None]
    result.check(not blind, "flat_clock_unclocked", "an arrival at every clock pin",
                 f"{len(blind)} without" + (f", such as {blind[0]}" if blind else ""),
                 len(blind), "pins", "higher")
    timed = [sink for sink in sinks if sink[3] is not None]
    if not timed:
        raise Unreadable("no clock pin has an arrival")

    latest = max(timed, key=lambda sink: sink[3])
    result.check(latest[3] <= INSERTION_PS, "flat_clock_insertion",
                 f"insertion at most {INSERTION_PS:.0f} ps",
                 f"{latest[3]:.1f} ps at {latest[1]}", latest[3], "ps", "higher")

    earliest = min(timed, key=lambda sink: sink[3])
    skew = latest[3] - earliest[3]
    result.check(skew <= ENGINE_SKEW_PS, "flat_clock_skew_engine",
                 f"skew across the engine at most {ENGINE_SKEW_PS:.0f} ps",
                 f"{skew:.1f} ps, {earliest[3]:.1f} to {latest[3]:.1f}", skew, "ps", "higher")

    worst = (0.0, "")
    for name in SLICES:
        arrivals = [sink[3] for sink in timed if sink[2] == name]
        if not arrivals:
            raise Unreadable(f"no clock pin of {name}")
        worst = max(worst, (max(arrivals) - min(arrivals), name))
    result.check(worst[0] <= SLICE_SKEW_PS, "flat_clock_skew_slice",
                 f"skew within a slice at most {SLICE_SKEW_PS:.0f} ps",
                 f"worst {worst[0]:.1f} ps in {worst[1]}", worst[0], "ps", "higher")

    taps = {name: session["tap"][name][1] for name in SLICES}
    if any(math.isinf(tap) for tap in taps.values()):
        raise Unreadable("a slice's clock tap has no arrival")
    spread = max(taps.values()) - min(taps.values())
    result.check(spread <= TAP_SPREAD_PS, "flat_clock_tap_spread",
                 f"spread of the taps at most {TAP_SPREAD_PS:.0f} ps",
                 f"{spread:.1f} ps, {min(taps.values()):.1f} to {max(taps.values()):.1f}",
                 spread, "ps", "higher")

    top = [sink[3] for sink in timed if sink[0] == "clk" and sink[2] == "top"]
    inside = [sink[3] for sink in timed if sink[0] == "clk" and sink[2] != "top"]
    axil = [sink[3] for sink in timed if sink[0] == "axil_clk"]
    if not top or not inside or not axil:
        raise Unreadable("no clk registers in the top or the slices, or no axil_clk registers")
    offset = mean(top) - mean(inside)
    result.check(abs(offset) <= TOP_OFFSET_PS, "flat_clock_top_offset",
                 f"top registers within {TOP_OFFSET_PS:.0f} ps of the slices' mean",
                 f"{offset:+.1f} ps ({mean(top):.1f} against {mean(inside):.1f})",
                 abs(offset), "ps", "higher")
    offset = mean(axil) - mean(top)
    result.check(abs(offset) <= AXIL_OFFSET_PS, "flat_clock_axil_offset",
                 f"axil_clk registers within {AXIL_OFFSET_PS:.0f} ps of the top's clk registers",
                 f"{offset:+.1f} ps ({mean(axil):.1f} against {mean(top):.1f})",
                 abs(offset), "ps", "higher")
    print(f"note  {len(timed)} clock pins: {len(top)} clk and {len(axil)} axil_clk in the top, "
          f"{len(inside)} in the slices; mean tap {mean(list(taps.values())):.1f} ps")


# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def ps(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def write_rst(path, sessions):
    lines = [
        ".. " + "-" * 69,
        f".. {path.name}: tap arrivals, boundary hold and crossing slack",
        ".. " + "-" * 69,
        "",
        ".. Generated by scripts/flat_timing.py from the flat timing sessions",
        "   of scripts/flat_timing.tcl. Edits are lost at the next run.",
        "",
        "The clock arrivals at the slices' taps are given below in ps. They",
        "are propagated arrivals without derates, taken at the cells that",
        "each slice's clk port drives, on the flat extracted engine.",
        "",
    ]
    rows = [[name] + [ps(sessions[("func", corner)]["tap"][name][1]) for corner in CORNERS]
            for name in SLICES]
    lines += table(["Slice", "Tap SS", "Tap FF"], rows)
    for mode in MODES:
        lines += [
            "",
            f"The worst hold slack of the paths into and out of each slice in the {mode}",
            "mode is given below in ps, with the mode's derates.",
            "",
        ]
        rows = []
        for name in SLICES:
            row = [name]
            for corner in CORNERS:
                figures = sessions[(mode, corner)]["boundary"][name]
                row += [ps(figures["hold_in"]), ps(figures["hold_out"])]
            rows.append(row)
        lines += table(["Slice", "In SS", "Out SS", "In FF", "Out FF"], rows)

    lines += [
        "",
        "The worst setup and hold slack of the paths into axil_clk from clk",
        "and from axil_clk into clk is given below in ps, with the mode's",
        "derates. The last two columns give the shift of the axil_clk pin",
        "against the clk pin that these paths allow. Early is the lesser of",
        "the hold slack from axil_clk and the setup slack into it, and late",
        "the lesser of the setup slack from axil_clk and the hold slack into",
        "it.",
        "",
    ]
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            crossing = sessions[(mode, corner)]["crossing"]
            into_setup, into_hold = crossing[("clk", "axil_clk")]
            from_setup, from_hold = crossing[("axil_clk", "clk")]
            rows.append([f"{mode} {corner}", ps(into_setup), ps(into_hold),
                         ps(from_setup), ps(from_hold),
                         ps(min(from_hold, into_setup)), ps(min(from_setup, into_hold))])
    lines += table(["Session", "Setup into", "Hold into", "Setup from", "Hold from",
                    "Early", "Late"], rows)
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=Path, required=True,
                        help="folder of the sessions MODE_CORNER/")
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--pending", type=Path)
    args = parser.parse_args()

    try:
        pending_rows = pending.read(args.pending)
        sessions = {}
        for mode in MODES:
            for corner in CORNERS:
                session = read_session(args.runs / f"{mode}_{corner}")
                if (session["mode"], session["corner"]) != (mode, corner):
                    raise Unreadable(f"{args.runs / f'{mode}_{corner}'} holds "
                                     f"{session['mode']} {session['corner']}")
                sessions[(mode, corner)] = session
        sinks = read_sinks(args.runs / "func_SS")

        result = Result(pending_rows)
        judge_timing(result, sessions)
        judge_clocks(result, sessions[("func", "SS")], sinks)
        write_rst(args.rst, sessions)
    except (Unreadable, pending.Unreadable) as error:
        print(f"flat_timing.py: cannot judge: {error}", file=sys.stderr)
        return 2

    print(f"wrote {args.rst}")
    if result.failed:
        print(f"{len(result.failed)} checks failed; candidate lines for signoff/pending:")
        for line in result.failed:
            print(f"  {line}")
        return 1
    print("no check failed" + (f", {len(result.opened)} open" if result.opened else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
