#!/usr/bin/env python3
# ---------------------------------------------------------------------
# flow_gate.py: pass or fail a placed level for CI
# ---------------------------------------------------------------------
"""Read a stage summary and fail on what CI must not let pass.

After placement: negative setup slack beyond what signoff/pending
lists, check_setup findings, illegal placement and unconnected supply
pins. After routing: negative setup or hold slack, router DRC
violations and unrouted nets beyond what signoff/pending lists."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending

FIGURES = {
    "setup_slow": re.compile(r"^setup WNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "setup_fast": re.compile(r"^setup WNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "setup_tns_slow": re.compile(r"^setup TNS(?: \(slow\))?\s+(-?[\d.]+) ps", re.M),
    "check_setup": re.compile(r"^check_setup lines\s+(\d+)", re.M),
    "placement": re.compile(r"^placement faults\s+(\d+)", re.M),
    "supply": re.compile(r"^unconnected supply pins\s+(\d+)", re.M),
}

ROUTE_FIGURES = {
    "setup_slow": re.compile(r"^setup WNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "setup_fast": re.compile(r"^setup WNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "setup_tns_slow": re.compile(r"^setup TNS(?: \(slow\))?\s+(-?[\d.]+) ps", re.M),
    "hold_slow": re.compile(r"^hold WNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "hold_fast": re.compile(r"^hold WNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "setup_tns_slow": re.compile(r"^setup TNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "hold_tns_fast": re.compile(r"^hold TNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "overflow": re.compile(r"^overflow\s+(\d+) tracks", re.M),
    "drc": re.compile(r"^router DRC violations\s+(\d+)", re.M),
    "unrouted": re.compile(r"^unrouted nets\s+(\d+)", re.M),
}

# Endpoint reports beside the summary, by figure
ENDS_REPORTS = {"setup_slow": "setup_slow_ends.rpt", "hold_fast": "hold_fast_ends.rpt"}
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")
TOTALS = {"setup_slow": "setup_tns_slow", "hold_fast": "hold_tns_fast"}
SUMMARY_END_LINE = re.compile(r"^  (\S+)\s+(-?[\d.]+) ps$")


# ---------------------------------------------------------------------
# Failing endpoints
# ---------------------------------------------------------------------
# A report lists a few endpoints of each path group. The failing ones
# are known only where the slacks of those it lists add up to the
# summary's total negative slack.
def failing(listed, total):
    if listed is None or total is None:
        return None
    names = [name for name, slack in listed if slack < 0]
    found = sum(slack for _, slack in listed if slack < 0)
    if abs(found - total) > 0.05 * len(names) + 0.1:
        return None
    return names


def ends_report(path):
    if not path.exists():
        return None
    listed = []
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            listed.append((match.group(1), float(match.group(2))))
    return listed


def summary_ends(summary_text):
    lines = summary_text.splitlines()
    if "worst endpoints (setup):" not in lines:
        return None
    listed = []
    for line in lines[lines.index("worst endpoints (setup):") + 1:]:
        match = SUMMARY_END_LINE.match(line)
        if match is None:
            break
        listed.append((match.group(1), float(match.group(2))))
    return listed


def read_figures(patterns, summary_text, optional=()):
    failures = []
    values = {}
    for name, pattern in patterns.items():
        match = pattern.search(summary_text)
        if match is None:
            if name not in optional:
                failures.append(f"{name}: no figure in the summary")
            continue
        values[name] = float(match.group(1))
    return values, failures


# ---------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------
def judge_route(level, summary_text, rows, folder):
    values, failures = read_figures(ROUTE_FIGURES, summary_text,
                                    optional=("setup_tns_slow", "hold_tns_fast"))

    for check in ("setup", "hold"):
        key = f"flow_{level}_route_{check}"
        for corner in ("slow", "fast"):
            name = f"{check}_{corner}"
            if name in values and values[name] < 0:
                endpoints = None
                if name in ENDS_REPORTS:
                    endpoints = failing(ends_report(folder / ENDS_REPORTS[name]),
                                        values.get(TOTALS[name]))
                reason = pending.refusal(rows, key, values[name], "ps", "lower", endpoints)
                if reason:
                    failures.append(f"{name}: {values[name]:.1f} ps, {reason}")
    # Overflow is that of the last global route, which detailed routing
    # may clear; it is printed, and the routed layout is judged by its
    # DRC violations and unrouted nets.
    for name, what, unit in (("drc", "router DRC violations", "violations"),
                             ("unrouted", "unrouted nets", "nets")):
        if values.get(name, 0) > 0:
            key = f"flow_{level}_route_{name}"
            reason = pending.refusal(rows, key, values[name], unit, "higher")
            if reason:
                failures.append(f"{what}: {values[name]:.0f}, {reason}")
    return values, failures


def judge(level, summary_text, rows, folder):
    values, failures = read_figures(FIGURES, summary_text,
                                    optional=("setup_fast", "setup_tns_slow"))

    key = f"flow_{level}_place_setup"
    for corner in ("slow", "fast"):
        name = f"setup_{corner}"
        if name in values and values[name] < 0:
            endpoints = None
            if corner == "slow":
                listed = summary_ends(summary_text)
                if listed is None:
                    listed = ends_report(folder / ENDS_REPORTS[name])
                endpoints = failing(listed, values.get("setup_tns_slow"))
            reason = pending.refusal(rows, key, values[name], "ps", "lower", endpoints)
            if reason:
                failures.append(f"{name}: {values[name]:.1f} ps, {reason}")
    for name, what in (("check_setup", "check_setup findings"),
                       ("placement", "placement faults"),
                       ("supply", "unconnected supply pins")):
        if values.get(name, 0) > 0:
            failures.append(f"{what}: {values[name]:.0f}")
    return values, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("summary", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--stage", choices=("place", "route"), default="place")
    args = parser.parse_args()

    if not args.summary.exists():
        print(f"FAIL {args.level}: {args.summary} is missing")
        return 1
    gate = judge_route if args.stage == "route" else judge
    try:
        rows = pending.read(args.pending)
    except pending.Unreadable as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    values, failures = gate(args.level, args.summary.read_text(), rows, args.summary.parent)
    for name, value in values.items():
        print(f"  {name:15s} {value:10.1f}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if not failures:
        print(f"PASS {args.level} {args.stage} gate")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
