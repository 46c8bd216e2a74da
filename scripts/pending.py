# ---------------------------------------------------------------------
# pending.py: own rows of signoff/pending
# ---------------------------------------------------------------------
"""A row of the project's own reads KEY FIGURE UNIT, then optionally
'endpoint PIN', then its cause. It waives a miss under its key only up
to its figure, and only at its endpoint where it names one. A row
without a figure waives nothing. Rows whose key holds a colon belong to
the sign-off command and are not read here."""

import re
from pathlib import Path

ROW = re.compile(r"(?P<key>\S+)"
                 r"(?:\s+(?P<figure>[-+]?\d+(?:\.\d+)?)\s+(?P<unit>[^\s,;:]+)"
                 r"(?:\s+endpoint\s+(?P<endpoint>\S+))?)?")


class Unreadable(Exception):
    pass


class Row:
    def __init__(self, key, figure, unit, endpoint, text):
        self.key = key
        self.figure = figure
        self.unit = unit
        self.endpoint = endpoint
        self.text = text


def read(path):
    rows = {}
    if path is None:
        return rows
    try:
        lines = Path(path).read_text().splitlines()
    except FileNotFoundError:
        return rows
    except OSError as error:
        raise Unreadable(f"{path}: {error}")

    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ROW.match(text)
        key = match["key"]
        if ":" in key:
            continue
        if key in rows:
            raise Unreadable(f"{path}: {key} is listed twice")
        figure = float(match["figure"]) if match["figure"] else None
        rows[key] = Row(key, figure, match["unit"], match["endpoint"], text)
    return rows


def refusal(rows, key, value, unit, worse, endpoints=None):
    """None where a row waives the miss, else why none does.

    worse is "lower" for a slack and "higher" for a count, a share or a
    skew. endpoints lists every endpoint that misses, or is None where
    the check can't name them all."""
    row = rows.get(key)
    if row is None:
        return "not listed in signoff/pending"
    if row.figure is None:
        return f"{key} is listed without a figure, which waives nothing"
    if value is None:
        return f"{key} is listed, but the check has no figure to hold to it"
    if row.unit != unit:
        return f"{key} is listed in {row.unit}, the check measures {unit}"
    beyond = value < row.figure if worse == "lower" else value > row.figure
    if beyond:
        return f"worse than the {row.figure:g} {row.unit} listed as {key}"
    if row.endpoint is not None:
        if endpoints is None:
            return f"{key} is listed at {row.endpoint}, and not every failing endpoint is known"
        others = sorted(set(endpoints) - {row.endpoint})
        if others:
            more = f" and {len(others) - 1} more" if len(others) > 1 else ""
            return f"misses at {others[0]}{more}, while {key} lists only {row.endpoint}"
    return None
