#!/usr/bin/env python3
# ---------------------------------------------------------------------
# rc_correlation.py: flow against sign-off slacks by endpoint
# ---------------------------------------------------------------------
"""Compare two endpoint reports (report_checks -format end) of the same
layout and corner, one on the flow's extraction and one on sign-off's
SPEF, over the worst endpoints of sign-off's report. Exit 0 if the flow
reads none of them better than sign-off by more than the bound, 1 if it
does, 2 on a report that can't be read."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group \S+$|^-+$"
                    r"|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------
def read_ends(path):
    """Worst slack of each endpoint over its path groups, in ps, and the
    names of the endpoints that are output ports."""
    slacks = {}
    outputs = set()
    checks = set()
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        if not line:
            continue
        if HEADER.match(line):
            if "group" in line:
                checks.add(line.split()[0])
            continue
        match = ROW.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        try:
            slack = float(match.group(5))
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack '{match.group(5)}' is no number")
        name = match.group(1)
        slacks[name] = min(slack, slacks.get(name, slack))
        if match.group(2) == "output":
            outputs.add(name)
    if not slacks:
        raise Unreadable(f"{path}: no endpoint")
    if len(checks) != 1:
        raise Unreadable(f"{path}: groups of {len(checks)} kinds of check, not one")
    return checks.pop(), slacks, outputs


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="endpoint report on the flow's extraction")
    parser.add_argument("signoff", help="endpoint report on sign-off's SPEF")
    parser.add_argument("--count", type=int, default=20,
                        help="worst endpoints of sign-off's report to compare")
    parser.add_argument("--bound", type=float, default=1.0,
                        help="largest optimism of the flow allowed, ps")
    parser.add_argument("--skip-outputs", action="store_true",
                        help="leave output ports out of the table")
    args = parser.parse_args()

    try:
        flow_check, flow, _ = read_ends(args.flow)
        signoff_check, signoff, outputs = read_ends(args.signoff)
        if flow_check != signoff_check:
            raise Unreadable(f"{args.flow} holds {flow_check} and {args.signoff} "
                             f"holds {signoff_check}")
        ranked = sorted(signoff, key=lambda name: (signoff[name], name))
        if args.skip_outputs:
            ranked = [name for name in ranked if name not in outputs]
        worst = ranked[:args.count]
        missing = [name for name in worst if name not in flow]
        if missing:
            raise Unreadable(f"{args.flow}: no slack for {', '.join(missing[:5])}")
    except Unreadable as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 2

    # Table
    width = max(len("endpoint"), *(len(name) for name in worst))
    kind = "endpoints other than output ports" if args.skip_outputs else "endpoints"
    print(f"{signoff_check}, {len(worst)} worst {kind} of sign-off, slack in ps")
    print(f"{'endpoint':<{width}}  {'flow':>8}  {'sign-off':>8}  {'flow - so':>9}")
    for name in worst:
        print(f"{name:<{width}}  {flow[name]:8.2f}  {signoff[name]:8.2f}  "
              f"{flow[name] - signoff[name]:+9.2f}")

    # Verdict
    optimism = max(flow[name] - signoff[name] for name in worst)
    common = [name for name in signoff if name in flow]
    overall = max(common, key=lambda name: flow[name] - signoff[name])
    print(f"worst optimism in the table     {optimism:+.2f} ps (bound {args.bound:.2f} ps)")
    print(f"worst optimism, all {len(common)} endpoints  "
          f"{flow[overall] - signoff[overall]:+.2f} ps at {overall} "
          f"(sign-off slack {signoff[overall]:.2f} ps)")
    if optimism > args.bound:
        print(f"FAIL: the flow reads {optimism:.2f} ps better than sign-off")
        return 1
    print("PASS: the flow reads no endpoint of the table better than the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
