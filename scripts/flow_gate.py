#!/usr/bin/env python3
# ---------------------------------------------------------------------
# flow_gate.py: pass or fail a placed level for CI
# ---------------------------------------------------------------------
"""Read a stage summary and fail on what CI must not let pass.

After placement: negative setup slack that signoff/pending does not
list, check_setup findings, illegal placement and unconnected supply
pins. After routing: negative setup or hold slack that signoff/pending
does not list, router DRC violations and unrouted nets."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = {
    "setup_slow": re.compile(r"^setup WNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "setup_fast": re.compile(r"^setup WNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "check_setup": re.compile(r"^check_setup lines\s+(\d+)", re.M),
    "placement": re.compile(r"^placement faults\s+(\d+)", re.M),
    "supply": re.compile(r"^unconnected supply pins\s+(\d+)", re.M),
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


ROUTE_FIGURES = {
    "setup_slow": re.compile(r"^setup WNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "setup_fast": re.compile(r"^setup WNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "hold_slow": re.compile(r"^hold WNS \(slow\)\s+(-?[\d.]+) ps", re.M),
    "hold_fast": re.compile(r"^hold WNS \(fast\)\s+(-?[\d.]+) ps", re.M),
    "overflow": re.compile(r"^overflow\s+(\d+) tracks", re.M),
    "drc": re.compile(r"^router DRC violations\s+(\d+)", re.M),
    "unrouted": re.compile(r"^unrouted nets\s+(\d+)", re.M),
}


def judge_route(level, summary_text, pending):
    failures = []
    values = {}
    for name, pattern in ROUTE_FIGURES.items():
        match = pattern.search(summary_text)
        if match is None:
            failures.append(f"{name}: no figure in the summary")
            continue
        values[name] = float(match.group(1))

    for check in ("setup", "hold"):
        key = f"flow_{level}_route_{check}"
        for corner in ("slow", "fast"):
            name = f"{check}_{corner}"
            if name in values and values[name] < 0 and key not in pending:
                failures.append(f"{name}: {values[name]:.1f} ps, not listed in signoff/pending")
    # Overflow is that of the last global route, which detailed routing
    # may clear; it is printed, and the routed layout is judged by its
    # DRC violations and unrouted nets.
    for name, what in (("drc", "router DRC violations"),
                       ("unrouted", "unrouted nets")):
        key = f"flow_{level}_route_{name}"
        if values.get(name, 0) > 0 and key not in pending:
            failures.append(f"{what}: {values[name]:.0f}, not listed in signoff/pending")
    return values, failures


def judge(level, summary_text, pending):
    failures = []
    values = {}
    for name, pattern in FIGURES.items():
        match = pattern.search(summary_text)
        if match is None and name == "setup_fast":
            continue
        if match is None:
            failures.append(f"{name}: no figure in the summary")
            continue
        values[name] = float(match.group(1))

    for corner in ("slow", "fast"):
        key = f"setup_{corner}"
        if key in values and values[key] < 0:
            listed = f"flow_{level}_place_setup" in pending
            if not listed:
                failures.append(f"{key}: {values[key]:.1f} ps, not listed in signoff/pending")
    for key, what in (("check_setup", "check_setup findings"),
                      ("placement", "placement faults"),
                      ("supply", "unconnected supply pins")):
        if values.get(key, 0) > 0:
            failures.append(f"{what}: {values[key]:.0f}")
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
    values, failures = gate(args.level, args.summary.read_text(), pending_keys(args.pending))
    for name, value in values.items():
        print(f"  {name:12s} {value:10.1f}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if not failures:
        print(f"PASS {args.level} {args.stage} gate")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
