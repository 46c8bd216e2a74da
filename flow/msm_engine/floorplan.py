#!/usr/bin/env python3
# ---------------------------------------------------------------------
# floorplan.py: engine floorplan geometry from the slice abstract
# ---------------------------------------------------------------------
"""Engine die, slice places, channels and spine from the slice abstract."""

import argparse
import math
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------
# ASAP7 grids (um)
# ---------------------------------------------------------------------
SITE_WIDTH           = 0.054
ROW_HEIGHT           = 0.270
M7_TRACK_OFFSET      = 0.016
M7_TRACK_PITCH       = 0.064
M4_TRACK_OFFSET      = 0.012
M45_TRACK_PITCH      = 0.048   # M4 and M5, the slice's pin layers
CORE_GRID            = 0.432   # sites and M5 tracks both

# ---------------------------------------------------------------------
# Planned sizes (um)
# ---------------------------------------------------------------------
CHANNEL_TARGET       = 10.0
CHANNEL_LIMIT        = 12.0
SPINE_TARGET         = 50.0
# The east strip lets the top reach the scan pins on the east edge of
# slices 3 and 7. A west strip of the same width keeps the die centred
# on the middle channels, where the clock pins sit.
EDGE_STRIP           = 5.0
ROW_HALO             = 1.08
CLOCK_KEEPOUT_HEIGHT = 10.8
M7_STRAP_PITCH       = 10.8
AXIL_CLK_OFFSET      = 1.024


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


def read_slice_size(lef_path, macro):
    text = Path(lef_path).read_text()
    block = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro),
                      text, re.S | re.M)
    if not block:
        sys.exit(f"floorplan.py: no MACRO {macro} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        sys.exit(f"floorplan.py: MACRO {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def derive(slice_width, slice_height):
    # Columns, west to east, on the M5 tracks, so that the slices'
    # spine pins meet the top's tracks
    pitch = snap_up(slice_width + CHANNEL_TARGET, M45_TRACK_PITCH)
    channel = round(pitch - slice_width, 3)
    if channel > CHANNEL_LIMIT:
        sys.exit(f"floorplan.py: channel {channel:.3f} um over the limit")
    # The core starts on both grids, since the flow snaps it to sites
    edge = round(snap_up(EDGE_STRIP, CORE_GRID), 3)
    column_x = [round(edge + column * pitch, 3) for column in range(4)]
    core_right = round(edge + snap_up(column_x[3] + slice_width - edge, SITE_WIDTH), 3)
    die_width = round(core_right + edge, 3)
    channels = [channel] * 3

    # Bottom row, spine and top row, south to north. An upright slice's
    # M4 pins meet the top's tracks when it stands on the track grid; a
    # mirrored one when its top edge lies a track offset off the grid,
    # so the bottom row is raised by at most one track.
    bottom_y = round((2 * M4_TRACK_OFFSET - slice_height) % M45_TRACK_PITCH, 3)
    spine_bottom = round(bottom_y + slice_height, 3)
    top_y = round(snap_up(spine_bottom + SPINE_TARGET, M45_TRACK_PITCH), 3)
    spine_top = top_y
    die_height = round(snap_up(top_y + slice_height, ROW_HEIGHT), 3)

    # Slices 0 to 3 in the bottom row are mirrored about x, so that their
    # port edge, the south edge of the slice, faces the spine. Slices 4
    # to 7 in the top row stand upright.
    slices = []
    for index in range(8):
        column = index % 4
        if index < 4:
            slices.append((index, column_x[column], bottom_y, "MX"))
        else:
            slices.append((index, column_x[column], top_y, "R0"))

    # Middle channels and the spine centre
    middle_lo = round(column_x[1] + slice_width, 3)
    middle_hi = column_x[2]
    centre_x = round((middle_lo + middle_hi) / 2, 3)
    clk_x = round(snap(centre_x - M7_TRACK_OFFSET, M7_TRACK_PITCH)
                  + M7_TRACK_OFFSET, 3)
    axil_clk_x = round(clk_x + AXIL_CLK_OFFSET, 3)
    spine_centre_y = (spine_bottom + spine_top) / 2
    keepout_bottom = round(snap(spine_centre_y - CLOCK_KEEPOUT_HEIGHT / 2,
                                ROW_HEIGHT), 3)
    keepout_top = round(keepout_bottom + CLOCK_KEEPOUT_HEIGHT, 3)

    # M7 strap offset that puts the clock pin midway between two straps
    relative = clk_x - edge
    m7_offset = round((relative - M7_STRAP_PITCH / 4) % (M7_STRAP_PITCH / 2),
                      3)

    return {
        "slice_width": slice_width,
        "slice_height": slice_height,
        "channel": channel,
        "channels": channels,
        "edge": edge,
        "die_width": die_width,
        "die_height": die_height,
        "core_right": core_right,
        "spine_bottom": spine_bottom,
        "spine_top": spine_top,
        "slices": slices,
        "middle_lo": middle_lo,
        "middle_hi": middle_hi,
        "clk_x": clk_x,
        "axil_clk_x": axil_clk_x,
        "keepout_bottom": keepout_bottom,
        "keepout_top": keepout_top,
        "m7_offset": m7_offset,
    }


def write_tcl(geometry, path):
    g = geometry
    lines = [
        "# ---------------------------------------------------------------------",
        "# geometry.tcl: engine floorplan numbers, written by floorplan.py",
        "# ---------------------------------------------------------------------",
        "",
        f"set slice_width      {g['slice_width']:.3f}",
        f"set slice_height     {g['slice_height']:.3f}",
        f"set die_width        {g['die_width']:.3f}",
        f"set die_height       {g['die_height']:.3f}",
        f"set core_left        {g['edge']:.3f}",
        f"set core_right       {g['core_right']:.3f}",
        f"set spine_bottom     {g['spine_bottom']:.3f}",
        f"set spine_top        {g['spine_top']:.3f}",
        f"set middle_lo        {g['middle_lo']:.3f}",
        f"set middle_hi        {g['middle_hi']:.3f}",
        f"set clk_x            {g['clk_x']:.3f}",
        f"set axil_clk_x       {g['axil_clk_x']:.3f}",
        f"set keepout_bottom   {g['keepout_bottom']:.3f}",
        f"set keepout_top      {g['keepout_top']:.3f}",
        f"set row_halo         {ROW_HALO:.3f}",
        f"set m7_strap_pitch   {M7_STRAP_PITCH:.3f}",
        f"set m7_strap_offset  {g['m7_offset']:.3f}",
        "",
        "# index x y orientation",
        "set slice_places {",
    ]
    for index, x, y, orient in g["slices"]:
        lines.append(f"  {{{index} {x:9.3f} {y:8.3f} {orient}}}")
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def write_mk(geometry, path):
    g = geometry
    lines = [
        "# ---------------------------------------------------------------------",
        "# geometry.mk: engine die and core, written by floorplan.py",
        "# ---------------------------------------------------------------------",
        f"export DIE_AREA  = 0 0 {g['die_width']:.3f} {g['die_height']:.3f}",
        f"export CORE_AREA = {g['edge']:.3f} 0 {g['core_right']:.3f} "
        f"{g['die_height']:.3f}",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="slice abstract LEF")
    parser.add_argument("--macro", default="msm_slice")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    width, height = read_slice_size(args.lef, args.macro)
    geometry = derive(width, height)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(geometry, out / "geometry.tcl")
    write_mk(geometry, out / "geometry.mk")

    g = geometry
    print(f"slice   {width:.3f} x {height:.3f} um")
    print(f"die     {g['die_width']:.3f} x {g['die_height']:.3f} um "
          f"(ratio {g['die_width'] / g['die_height']:.2f})")
    print("channels " + " ".join(f"{c:.3f}" for c in g["channels"]) + " um")
    print(f"spine   {g['spine_bottom']:.3f} to {g['spine_top']:.3f} um "
          f"({g['spine_top'] - g['spine_bottom']:.3f} high)")


if __name__ == "__main__":
    main()
