#!/usr/bin/env python3
# ---------------------------------------------------------------------
# floorplan.py: slice die, SRAM columns, pins and power grid
# ---------------------------------------------------------------------
"""Size the slice from its synthesized cell area and write the
floorplan as make variables and readable OpenROAD Tcl."""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# ---------------------------------------------------------------------
# ASAP7 grids (um)
# ---------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012

# ---------------------------------------------------------------------
# Targets (um, shares)
# ---------------------------------------------------------------------
UTILIZATION = 0.62        # routed cells and SRAMs over the core
GROWTH = 1.22             # synthesized to routed cell area, as measured
CORE_MARGIN = 1.08        # die edge to core, 20 sites and 4 rows
HALO = 1.08               # rows kept away from the SRAMs
PORT_BAND = 24.0          # rows below the SRAM columns
MIN_ROW_PIECE = 14.0      # shorter rows beside a macro get no tap
OUTER_SHARE = 0.2         # each outer channel's share of the free width
MIN_CENTRE = 20.0
SRAM_MASTER = "fakeram_256x64"
SRAMS_PER_COLUMN = 3
SRAM_GAP = 10 * M4_PITCH  # between stacked SRAMs, clear of the lowest pin
PIN_BAND = 3.0            # soft keep-out beyond the halo at the SRAM pins

# Columns west to east. Pins of the fakeram are on its west edge, so
# the western columns are mirrored to face the slice centre.
COLUMNS = [("chg", "MY"), ("wk1", "MY"), ("wk2", "R0"), ("pot", "R0")]

# Spine pins west to east; clk sits between the two groups.
WEST_PINS = ["chg_valid", "chg_addr", "chg_data", "rst_n", "slice_id",
             "seq_nx", "seq_ny", "seq_nz", "seq_coef_load", "seq_coef",
             "seq_weight", "seq_first", "seq_xy_start", "seq_turn_start",
             "seq_ready", "seq_xy_done", "seq_z_done", "xbar_in"]
EAST_PINS = ["xbar_out", "pot_req", "pot_addr", "pot_valid", "pot_data"]
SCAN_PINS = ["scan_en", "scan_in", "scan_out"]
CLOCK_PIN = "clk"
PIN_SIZE_SOUTH = (0.024, 0.192)
PIN_SIZE_EAST = (0.192, 0.024)
SCAN_PIN_PITCH = 1.008

# Power straps: layer, width, spacing, pitch, offset
# M5 at 5.4 um and M7 at 10.8 um dropped 0.8% at the SRAM clock
# buffers and 0.6% at the SRAMs, over the slice's 0.5%. Halving the M7
# pitch alone left 0.56% at the SRAMs, whose supply bars meet only the
# M5 straps. With both pitches halved the drop was 0.29%.
STRAPS = [("M5", 0.120, 0.072, 2.70, 0.300),
          ("M6", 0.288, 0.096, 5.40, 0.513),
          ("M7", 0.544, 0.160, 5.40, 2.700)]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def on_track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                text, re.S | re.M):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top),
                       text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan.py: no module {top} in {path}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
            body, re.M):
        ports[name] = (direction, 0 if msb == "" else
                       abs(int(msb) - int(lsb)) + 1)
    masters = Counter(re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(", body,
                                 re.M))
    return ports, masters


# ---------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------
def derive(cell_area, sram_size):
    sram_width, sram_height = sram_size
    column_height = (SRAMS_PER_COLUMN * sram_height
                     + (SRAMS_PER_COLUMN - 1) * SRAM_GAP)

    core_height = snap_up(PORT_BAND + column_height, ROW_HEIGHT)

    # Rows lost to the columns and their halos; the outer columns and
    # the tops of all four are butted to the core edge.
    outer = (sram_width + HALO) * (column_height + HALO)
    inner = (sram_width + 2 * HALO) * (column_height + HALO)
    blocked = 2 * outer + 2 * inner

    routed_area = cell_area * GROWTH
    sram_area = len(COLUMNS) * SRAMS_PER_COLUMN * sram_width * sram_height
    core_width = (routed_area + sram_area) / (UTILIZATION * core_height)
    min_channel = snap_up(MIN_ROW_PIECE + 2 * HALO, SITE_WIDTH)
    min_width = 4 * sram_width + 2 * min_channel + MIN_CENTRE
    core_width = snap_up(max(core_width, min_width), SITE_WIDTH)

    free = core_width - 4 * sram_width
    channel = max(min_channel, snap_down(OUTER_SHARE * free, SITE_WIDTH))
    centre = free - 2 * channel

    core_x0 = core_y0 = CORE_MARGIN
    core_x1 = round(core_x0 + core_width, 3)
    core_y1 = round(core_y0 + core_height, 3)
    die_width = round(core_x1 + CORE_MARGIN, 3)
    die_height = round(core_y1 + CORE_MARGIN, 3)

    # SRAM pins sit on M4 tracks only if the macro origin is a multiple
    # of the M4 pitch, so the columns may stop just short of the top.
    column_y = round(snap_down(core_y1 - column_height, M4_PITCH), 3)
    column_x = [
        core_x0,
        round(core_x0 + snap_up(sram_width + channel, SITE_WIDTH), 3),
        round(core_x1 - snap_up(2 * sram_width + channel, SITE_WIDTH), 3),
        round(core_x1 - sram_width, 3),
    ]

    rows_area = core_width * core_height - blocked
    return {
        "cell_area": round(cell_area, 1),
        "routed_area": round(routed_area, 1),
        "die": [0.0, 0.0, die_width, die_height],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "rows_area": round(rows_area, 1),
        "placed_utilization": round((cell_area + sram_area) / (core_width * core_height), 3),
        "routed_utilization": round((routed_area + sram_area) / (core_width * core_height), 3),
        "channel": round(channel, 3),
        "centre": round(centre, 3),
        "halo": HALO,
        "sram_gap": round(SRAM_GAP, 3),
        "port_band": round(column_y - core_y0, 3),
        "sram_size": [sram_width, sram_height],
        "columns": [
            {"bank": bank, "x": x, "y": column_y, "orientation": orient}
            for (bank, orient), x in zip(COLUMNS, column_x)
        ],
    }


def pin_rows(plan, ports):
    """Start and pitch of each spine pin group, and the scan pins."""
    x0, _, x1, _ = plan["core"]
    die_width = plan["die"][2]
    middle = on_track(die_width / 2, M5_PITCH, M5_OFFSET)

    def bits(names):
        missing = [name for name in names if name not in ports]
        if missing:
            sys.exit("floorplan.py: ports not in the netlist: "
                     + " ".join(missing))
        return sum(max(1, ports[name][1]) for name in names)

    west = bits(WEST_PINS)
    east = bits(EAST_PINS)
    gap = 4 * M5_PITCH
    west_pitch = (middle - gap - (x0 + 1.0)) / west
    east_pitch = (x1 - 1.0 - (middle + gap)) / east
    if min(west_pitch, east_pitch) < 2 * M5_PITCH:
        sys.exit("floorplan.py: the south edge is too short for its pins")

    rows = []
    x = x0 + 1.0
    for name in WEST_PINS:
        rows.append((name, round(x, 4), round(west_pitch, 4)))
        x += west_pitch * max(1, ports[name][1])
    x = middle + gap
    for name in EAST_PINS:
        rows.append((name, round(x, 4), round(east_pitch, 4)))
        x += east_pitch * max(1, ports[name][1])

    bits(SCAN_PINS)
    y = on_track(plan["core"][1] + 2.0, M4_PITCH, M4_OFFSET)
    scan = []
    for name in SCAN_PINS:
        scan.append((name, y))
        y = round(y + SCAN_PIN_PITCH * max(1, ports[name][1]), 3)
    if y > plan["columns"][3]["y"] - HALO:
        sys.exit("floorplan.py: the scan pins do not fit beside the band")
    return middle, rows, scan, die_width


# ---------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------
BANNER = """# ---------------------------------------------------------------------
# {name}: {what}
# ---------------------------------------------------------------------
# Generated by flow/msm_slice/floorplan.py from the synthesized netlist.
"""


def write_make(path, plan):
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    path.write_text(BANNER.format(name=path.name, what="slice die and core")
                    + f"\nexport DIE_AREA          = {die}\n"
                    + f"export CORE_AREA         = {core}\n"
                    + f"export MACRO_ROWS_HALO_X = {HALO}\n"
                    + f"export MACRO_ROWS_HALO_Y = {HALO}\n"
                    + f"export MACRO_PLACE_HALO  = {HALO} {HALO}\n")


def write_macros(path, plan):
    lines = [BANNER.format(name=path.name, what="SRAM columns of the slice"),
             f"set sram_master {SRAM_MASTER}",
             f"set sram_height {plan['sram_size'][1]}",
             f"set sram_gap {plan['sram_gap']}",
             f"set sram_width {plan['sram_size'][0]}",
             f"set halo {HALO}",
             f"set pin_band {PIN_BAND}",
             "",
             "# Columns     bank  x          y          orientation"]
    lines.append("set columns {")
    for column in plan["columns"]:
        lines.append(f"  {{{column['bank']:<5} {column['x']:<10.3f} "
                     f"{column['y']:<10.3f} {column['orientation']}}}")
    lines.append("}")
    lines.append("""
# Find the SRAMs by master, then sort them into banks by name
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set bank ""
  foreach column $columns {
    if {[string match -nocase "*[lindex $column 0]*" $name]} {
      set bank [lindex $column 0]
    }
  }
  if {$bank eq ""} {
    utl::error FLW 911 "SRAM $name belongs to no bank."
  }
  dict lappend banks $bank $name
}

# Stack each bank bottom to top in name order
foreach column $columns {
  lassign $column bank x y orientation
  if {![dict exists $banks $bank]} {
    utl::error FLW 912 "No SRAM of bank $bank found."
  }
  set names [lsort -dictionary [dict get $banks $bank]]
  if {[llength $names] != %d} {
    utl::error FLW 913 "Bank $bank has [llength $names] SRAMs."
  }
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] \\
      -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $sram_gap}]
  }
}

# Routing keep-out in the gaps between stacked SRAMs
# The gap keeps each SRAM's lowest pin clear of the obstruction of the
# SRAM below it, but left open it let the router funnel wires across
# the column there, which overflowed the channel beside it. The layers
# under the SRAMs' own obstruction are closed in the gap, short of each
# edge by a wire and its spacing.
set sram_layers {M1 M2 M3 M4}
set edge_clearance 0.12
foreach column $columns {
  lassign $column bank x y orientation
  for {set index 1} {$index < %d} {incr index} {
    set gap_bottom [expr {$y + $index * $sram_height + ($index - 1) * $sram_gap}]
    set y0 [ord::microns_to_dbu [expr {$gap_bottom + $edge_clearance}]]
    set y1 [ord::microns_to_dbu [expr {$gap_bottom + $sram_gap - $edge_clearance}]]
    foreach layer $sram_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $x] $y0 [ord::microns_to_dbu [expr {$x + $sram_width}]] $y1
    }
  }
}

# Soft keep-out along the pin edge of each column
# Global placement crowded the pin edge of column wk1 until the router
# overflowed and left a short there. The band stays free of the first
# placement, and legalization and repair may still use it.
foreach column $columns {
  lassign $column bank x y orientation
  if {$orientation eq "MY"} {
    set x0 [expr {$x + $sram_width + $halo}]
  } else {
    set x0 [expr {$x - $halo - $pin_band}]
  }
  set x1 [expr {$x0 + $pin_band}]
  set y1 [expr {$y + %d * $sram_height + %d * $sram_gap}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] \
    [ord::microns_to_dbu $y] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
""" % (SRAMS_PER_COLUMN, SRAMS_PER_COLUMN, SRAMS_PER_COLUMN, SRAMS_PER_COLUMN - 1))
    path.write_text("\n".join(lines))


def write_pins(path, pins):
    middle, rows, scan, die_width = pins
    lines = [BANNER.format(name=path.name, what="slice pins by edge"),
             "# Bits of a port, lowest first",
             "proc port_bits {port} {",
             "  set block [ord::get_db_block]",
             "  if {[$block findBTerm $port] ne \"NULL\"} {",
             "    return [list $port]",
             "  }",
             "  set found {}",
             "  foreach bterm [$block getBTerms] {",
             "    if {[scan [$bterm getName] {%[^[][%d]} base bit] == 2 "
             "&& $base eq $port} {",
             "      lappend found [list $bit [$bterm getName]]",
             "    }",
             "  }",
             "  if {![llength $found]} {",
             "    utl::error FLW 921 \"No port $port.\"",
             "  }",
             "  return [lmap item [lsort -integer -index 0 $found] "
             "{lindex $item 1}]",
             "}",
             "",
             "# Spine edge (south), M5",
             f"place_pin -pin_name {CLOCK_PIN} -layer M5 "
             f"-location {{{middle:.3f} 0}} "
             f"-pin_size {{{PIN_SIZE_SOUTH[0]} {PIN_SIZE_SOUTH[1]}}}",
             "",
             "# Port         first x     pitch",
             "set spine {"]
    for name, x, pitch in rows:
        lines.append(f"  {{{name:<14} {x:<11.4f} {pitch:.4f}}}")
    lines += ["}",
              "foreach row $spine {",
              "  lassign $row port x pitch",
              "  foreach bit [port_bits $port] {",
              f"    set track [expr {{{M5_OFFSET} + round(($x - {M5_OFFSET}) "
              f"/ {M5_PITCH}) * {M5_PITCH}}}]",
              "    place_pin -pin_name $bit -layer M5 -location [list $track 0] "
              f"-pin_size {{{PIN_SIZE_SOUTH[0]} {PIN_SIZE_SOUTH[1]}}}",
              "    set x [expr {$x + $pitch}]",
              "  }",
              "}",
              "",
              "# Scan (east), M4, beside the port band",
              "# Port         first y",
              "set scan {"]
    for name, y in scan:
        lines.append(f"  {{{name:<14} {y:.3f}}}")
    lines += ["}",
              "foreach row $scan {",
              "  lassign $row port y",
              "  foreach bit [port_bits $port] {",
              f"    place_pin -pin_name $bit -layer M4 -location "
              f"[list {die_width:.3f} $y] "
              f"-pin_size {{{PIN_SIZE_EAST[0]} {PIN_SIZE_EAST[1]}}}",
              f"    set y [expr {{$y + {SCAN_PIN_PITCH}}}]",
              "  }",
              "}",
              ""]
    path.write_text("\n".join(lines))


def write_pdn(path):
    straps = "\n".join(
        f"add_pdn_stripe -grid core -layer {layer} -width {width:<5} "
        f"-spacing {spacing:<5} -pitch {pitch:<5} -offset {offset}"
        for layer, width, spacing, pitch, offset in STRAPS)
    path.write_text(BANNER.format(name=path.name, what="slice power grid")
                    + f"""
# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {{^VSS$}} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Core grid: rails, straps and the supply pins on M7
# =====================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
{straps}

# Vias
# pdngen's cuts between M6 and M7 stand closer than the layout rules'
# 45 nm, so that array gets an explicit cut pitch.
add_pdn_connect -grid core -layers {{M1 M2}}
add_pdn_connect -grid core -layers {{M2 M5}}
add_pdn_connect -grid core -layers {{M5 M6}}
add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch 0.078

# =====================================================================
# SRAMs: their M4 supply bars to the M5 straps above
# =====================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {SRAM_MASTER} \\
  -halo {{{HALO} {HALO} {HALO} {HALO}}}
add_pdn_connect -grid sram -layers {{M4 M5}}
""")


def write_report(path, plan, masters):
    lines = ["Slice floorplan", ""]
    lines.append(f"{'synthesized cell area':<28} {plan['cell_area']:>10.1f} um2")
    lines.append(f"{'expected routed area':<28} {plan['routed_area']:>10.1f} um2"
                 f"  (x {GROWTH:.3f})")
    lines.append(f"{'rows area':<28} {plan['rows_area']:>10.1f} um2")
    lines.append(f"{'utilization, synthesized':<28} "
                 f"{100 * plan['placed_utilization']:>10.1f} %")
    lines.append(f"{'utilization, routed':<28} "
                 f"{100 * plan['routed_utilization']:>10.1f} %")
    die = plan["die"]
    lines.append(f"{'die':<28} {die[2]:>10.3f} x {die[3]:.3f} um")
    lines.append(f"{'outer channels':<28} {plan['channel']:>10.3f} um")
    lines.append(f"{'centre':<28} {plan['centre']:>10.3f} um")
    lines.append(f"{'port band':<28} {plan['port_band']:>10.3f} um")
    lines.append(f"{'cells':<28} "
                 f"{sum(n for m, n in masters.items() if m != SRAM_MASTER):>10d}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="msm_slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, args.top)
    if SRAM_MASTER not in sizes:
        sys.exit(f"floorplan.py: no LEF gives {SRAM_MASTER}")
    if masters.get(SRAM_MASTER, 0) != len(COLUMNS) * SRAMS_PER_COLUMN:
        sys.exit(f"floorplan.py: {masters.get(SRAM_MASTER, 0)} SRAMs "
                 f"in the netlist, {len(COLUMNS) * SRAMS_PER_COLUMN} planned")

    unknown = sorted(m for m in masters if m not in sizes)
    if unknown:
        sys.exit("floorplan.py: no LEF size for " + " ".join(unknown[:5]))
    cell_area = sum(n * sizes[m][0] * sizes[m][1]
                    for m, n in masters.items() if m != SRAM_MASTER)

    plan = derive(cell_area, sizes[SRAM_MASTER])
    pins = pin_rows(plan, ports)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", plan)
    write_macros(out / "macros.tcl", plan)
    write_pins(out / "pins.tcl", pins)
    write_pdn(out / "pdn.tcl")
    write_report(out / "floorplan.rpt", plan, masters)
    plan["clock_x"] = pins[0]
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    sys.stdout.write((out / "floorplan.rpt").read_text())


if __name__ == "__main__":
    main()
