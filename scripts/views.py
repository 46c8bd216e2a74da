#!/usr/bin/env python3
# ---------------------------------------------------------------------
# views.py: hand-off views, their checks and the manifest
# ---------------------------------------------------------------------
"""Steps of make views that are no timer or router session: the mode
SDCs and their check, the sign-off SPEF copies, the GDS check and
merge, the LEF check, the harness netlist of the Liberty check, the
step records and the manifest. Each command exits 1 on a fault it
names."""

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------
# Step records and manifest
# ---------------------------------------------------------------------
LEVELS = ("msm_slice", "msm_engine")
VIEWS = ("gds", "lef", "netlist", "netlist_physical", "liberty", "spef", "sdc", "check")
CORNERS = ("SS", "TT", "FF", "func", "shift")


def checkout_commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Fault(f"git describe failed: {error}")
    return result.stdout.strip()


def record(args):
    entries = []
    for file, level, view, corner, *sources in args.entry:
        if not (args.dir / file).is_file():
            raise Fault(f"{args.dir / file} was not written")
        entries.append({"file": file, "level": level, "view": view, "corner": corner,
                        "sources": sources, "note": dict(args.note or []).get(file, "")})
    logs = args.dir / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    step = {"step": args.step, "run": args.run, "commit": checkout_commit(), "entries": entries}
    (logs / f"{args.step}.json").write_text(json.dumps(step, indent=1) + "\n")


def manifest(args):
    rows = {}
    for path in sorted((args.dir / "logs").glob("*.json")):
        step = json.loads(path.read_text())
        for entry in step["entries"]:
            if entry["file"] in rows:
                raise Fault(f"{entry['file']} is recorded by {rows[entry['file']]['step']} "
                            f"and {step['step']}")
            rows[entry["file"]] = dict(entry, step=step["step"], run=step["run"],
                                       commit=step["commit"])
    if not rows:
        raise Fault(f"no step records in {args.dir / 'logs'}")

    present = {path.name for path in args.dir.iterdir() if path.is_file()} - {args.name}
    unrecorded = sorted(present - set(rows))
    if unrecorded:
        raise Fault(f"files without a step record: {', '.join(unrecorded)}")
    absent = sorted(set(rows) - present)
    if absent:
        raise Fault(f"recorded files that are gone: {', '.join(absent)}")

    def order(name):
        row = rows[name]
        view = VIEWS.index(row["view"]) if row["view"] in VIEWS else len(VIEWS)
        corner = tuple(CORNERS.index(word) if word in CORNERS else len(CORNERS)
                       for word in row["corner"].split())
        return (LEVELS.index(row["level"]) if row["level"] in LEVELS else len(LEVELS),
                view, corner, name)

    names = sorted(rows, key=order)
    digests = {name: sha256(args.dir / name) for name in names}
    first = {}
    for name in names:
        first.setdefault(digests[name], name)

    with open(args.dir / args.name, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "view", "corner_or_mode", "sha256", "commit", "run",
                         "source", "note"])
        for name in names:
            row = rows[name]
            notes = [row["note"]] if row["note"] else []
            if first[digests[name]] != name:
                notes.append(f"same content as {first[digests[name]]}")
            writer.writerow([name, row["level"], row["view"], row["corner"], digests[name],
                             row["commit"], f"{row['run']} {row['step']}",
                             " ".join(row["sources"]), "; ".join(notes)])
    print(f"wrote {args.dir / args.name}: {len(rows)} files")


# ---------------------------------------------------------------------
# SDC and SPEF
# ---------------------------------------------------------------------
SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def sdc(args):
    lines = [f"# Written by make views from {args.mode_file}; files that it sources",
             "# from its own folder stand inline."]
    dropped = 0
    for line in args.mode_file.read_text().splitlines():
        match = SOURCED.match(line)
        if match:
            included = args.mode_file.parent / match.group(1)
            if not included.is_file():
                raise Fault(f"{args.mode_file} sources {included}, which does not exist")
            lines.append(f"# {included}")
            body = included.read_text().splitlines()
        else:
            body = [line]
        for text in body:
            if args.drop and text.lstrip().startswith(args.drop):
                dropped += 1
                continue
            lines.append(text)
    if args.drop:
        if not dropped:
            raise Fault(f"{args.mode_file} has no {args.drop} line to leave out")
        if any(args.drop in text for text in lines if not text.lstrip().startswith("#")):
            raise Fault(f"{args.drop} still stands in {args.out}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}" + (f", {dropped} {args.drop} lines left out" if args.drop else ""))


# Lines that tie an SDC to sign-off's helper or to Tcl beyond SDC
OUTSIDE = [(re.compile(r"^\s*source\b"), "source"),
           (re.compile(r"(^|[\s;\[{])proc\s"), "proc"),
           (re.compile(r"clock_tree_built"), "clock_tree_built"),
           (re.compile(r"at_mean_arrival|mean_clock_arrival"), "helper procedure"),
           (re.compile(r"/opt/signoff"), "sign-off path")]
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def outside_lines(text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in OUTSIDE:
            if pattern.search(line):
                found.append(f"line {number}: {what}: {line.strip()[:80]}")
    return found


def reference_pins(text):
    pins = {}
    plain = 0
    for line in text.splitlines():
        if PORT_DELAY.match(line):
            match = REFERENCE.search(line)
            if match:
                pins.setdefault(match.group(1), set()).add(match.group(2))
            else:
                plain += 1
    return pins, plain


def standalone(args):
    lines = args.written.read_text().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.startswith("current_design")), None)
    if start is None:
        raise Fault(f"{args.written} has no current_design line")
    body = "\n".join(lines[start:]) + "\n"

    faults = outside_lines(body)
    pins, plain = reference_pins(body)
    if plain:
        faults.append(f"{plain} port delays without a reference pin")
    if not pins:
        faults.append("no port delay with a reference pin")
    if faults:
        raise Fault(f"{args.written}: " + "; ".join(faults))

    banner = [f"# Written by make views (flow/views/read_sdc.tcl) from {args.mode_file}",
              f"# on sign-off's database of the routed layout {args.layout}",
              f"# with the {args.corner} libraries and sign-off's parasitics {args.spef}.",
              "# Each port budget names the register clock pin near its clock's mean",
              f"# arrival that the mode file found there at {args.corner}. The file sources",
              "# nothing and holds for this corner only."]
    args.out.write_text("\n".join(banner) + "\n" + body)
    for clock, names in sorted(pins.items()):
        print(f"{clock}: reference pin {' '.join(sorted(names))}")
    print(f"wrote {args.out}")


def read_slacks(path, corner):
    clocks = {}
    ports = {}
    timed = None
    complete = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["corner"] and len(words) == 2:
            timed = words[1]
        elif words[:1] == ["clock"] and len(words) == 4:
            clocks[(words[2], words[1])] = float(words[3])
        elif words[:1] == ["port"] and len(words) == 4:
            ports[words[1]] = [None if word == "none" else float(word) for word in words[2:]]
        elif words == ["complete"]:
            complete = True
    if not complete:
        raise Fault(f"{path} is incomplete: its session did not finish")
    if not clocks:
        raise Fault(f"{path} holds no clock's slack")
    if timed != corner:
        raise Fault(f"{path} was timed at {timed}, not {corner}")
    return clocks, ports


def sdc_check(args):
    faults = []
    rows = []
    notes = []
    for mode, corner, sdc_file, mode_figures, alone_figures in args.check:
        case = f"{mode} {corner}"
        text = Path(sdc_file).read_text()
        for line in outside_lines(text):
            faults.append(f"{case}: {sdc_file} {line}")
        pins, plain = reference_pins(text)
        if plain:
            faults.append(f"{case}: {plain} port delays without a reference pin")

        mode_clocks, mode_ports = read_slacks(Path(mode_figures), corner)
        alone_clocks, alone_ports = read_slacks(Path(alone_figures), corner)
        checks = sorted(set(mode_clocks) | set(alone_clocks), key=lambda key: (key[0], key[1] != "setup"))
        for key in checks:
            clock, check = key
            if key not in mode_clocks or key not in alone_clocks:
                faults.append(f"{case}: {check} of {clock} is timed in one session only")
                continue
            difference = alone_clocks[key] - mode_clocks[key]
            if abs(difference) > args.limit:
                faults.append(f"{case}: {clock} {check} slack {alone_clocks[key]:.3f} ps "
                              f"against {mode_clocks[key]:.3f} ps")
            rows.append((mode, corner, clock, check, mode_clocks[key], alone_clocks[key],
                         difference, " ".join(sorted(pins.get(clock, []))) or "-"))

        if set(mode_ports) != set(alone_ports):
            faults.append(f"{case}: the sessions time different ports")
        differing = []
        for port in sorted(set(mode_ports) & set(alone_ports)):
            for check, before, after in zip(("setup", "hold"), mode_ports[port], alone_ports[port]):
                if (before is None) != (after is None) or \
                        (before is not None and abs(after - before) > args.limit):
                    differing.append(f"{port} {check}")
        if differing:
            faults.append(f"{case}: {len(differing)} port slacks differ, such as "
                          f"{', '.join(differing[:4])}")
        notes.append(f"{case}: {len(mode_ports)} ports, {len(differing)} differ in setup or "
                     f"hold slack; {len(outside_lines(text))} source, proc or helper lines")

    table = [f"{args.level}: hand-off SDC read alone against its mode file at each corner, "
             f"limit {args.limit} ps", "",
             f"{'mode':<7}{'corner':<8}{'clock':<10}{'check':<7}{'mode file':>11}{'alone':>11}"
             f"{'difference':>12}  reference pin"]
    for mode, corner, clock, check, before, after, difference, pin in rows:
        table.append(f"{mode:<7}{corner:<8}{clock:<10}{check:<7}{before:>11.3f}{after:>11.3f}"
                     f"{difference:>12.3f}  {pin}")
    table += [""] + notes + [""] + (["FAIL " + fault for fault in faults] or ["PASS"])
    args.table.write_text("\n".join(table) + "\n")
    print("\n".join(table))
    if faults:
        raise Fault(f"{len(faults)} faults, see {args.table}")


def spef(args):
    for corner in args.corners:
        source = args.source_dir / f"{corner}.spef"
        if not source.is_file():
            raise Fault(f"no sign-off extraction {source}: run the sign-off command on "
                        f"{args.level}, or point VIEWS_SPEF_* at its parasitics folder")
        design = None
        with open(source) as stream:
            for _, line in zip(range(40), stream):
                match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
                if match:
                    design = match.group(1)
                    break
        if design != args.level:
            raise Fault(f"{source} describes {design}, not {args.level}")
        target = args.out_dir / f"{args.level}_{corner}.spef"
        shutil.copyfile(source, target)
        print(f"copied {source} to {target}")


# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------
def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def gds(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise Fault(f"{args.gds} has the top cells {tops}, not {args.top} alone")

    def empty(cell):
        return own_shapes(layout, cell) == 0 and cell.child_instances() == 0

    merged = False
    for name, path in args.macro or []:
        macro = kdb.Layout()
        macro.read(path)
        if [cell.name for cell in macro.top_cells()] != [name]:
            raise Fault(f"{path} has no single top cell {name}")
        reference = macro.cell(name)
        cell = layout.cell(name)
        if cell is None:
            raise Fault(f"{args.gds} holds no cell {name}")
        placed = len(list(cell.each_parent_inst()))
        if empty(cell):
            # The flow's merge left the macro out: add its own layout.
            # Marked as a ghost cell, the empty copy takes the macro's
            # content, and cells that both files hold keep the copy
            # already present.
            cell.ghost_cell = True
            options = kdb.LoadLayoutOptions()
            options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
            layout.read(path, options)
            cell = layout.cell(name)
            merged = True
            print(f"merged {path} into {name}")
        figures = (own_shapes(layout, cell), cell.bbox(), cell.child_instances())
        wanted = (own_shapes(macro, reference), reference.bbox(), reference.child_instances())
        if figures != wanted or layout.dbu != macro.dbu:
            raise Fault(f"{name} in {args.gds} differs from {path}: {figures[0]} shapes and "
                        f"{figures[2]} instances against {wanted[0]} and {wanted[2]}")
        print(f"{name}: placed {placed} times, {figures[0]} shapes and "
              f"{cell.child_instances()} instances, as in {path}")

    allowed = set(args.empty or [])
    hollow = sorted(cell.name for cell in layout.each_cell() if empty(cell))
    if set(hollow) - allowed:
        raise Fault(f"empty cells in {args.gds}: {', '.join(sorted(set(hollow) - allowed))}")
    for name in hollow:
        print(f"{name}: empty, as allowed (the kit has no layout of it)")

    if merged:
        layout.write(str(args.out))
    else:
        shutil.copyfile(args.gds, args.out)
    used = len(list(layout.top_cell().called_cells())) + 1
    print(f"wrote {args.out}: top {args.top}, {used} cells")


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and section is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and section == "pin" and pin is not None \
                and words[1] in macro["pins"]:
            section = None
            pin = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            rect = tuple(float(word) for word in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
    if "name" not in macro or "size" not in macro:
        raise Fault(f"{path}: no MACRO with a SIZE")
    return macro


def def_signal_pins(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS "):
                inside = True
                continue
            if inside and line.startswith("END PINS"):
                return names
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if use not in ("POWER", "GROUND"):
                    names.add(words[1].replace("\\", ""))
    raise Fault(f"{path}: no PINS section")


def edge_of(rect, size, tolerance=0.2):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if x1 <= tolerance:
        edges.append("west")
    if x2 >= width - tolerance:
        edges.append("east")
    if y1 <= tolerance:
        edges.append("south")
    if y2 >= height - tolerance:
        edges.append("north")
    return edges[0] if len(edges) == 1 else ("inside" if not edges else "corner")


def lef(args):
    macro = read_lef(args.lef)
    faults = []
    signals = {name: pin for name, pin in macro["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items()
                if pin["use"] in ("POWER", "GROUND")}
    print(f"{macro['name']}: {macro['size'][0]} x {macro['size'][1]} um, "
          f"{len(signals)} signal pins, {len(supplies)} supply pins")

    expected = def_signal_pins(args.def_file)
    if set(signals) != expected:
        faults.append(f"signal pins differ from the DEF: {len(set(signals) - expected)} extra, "
                      f"{len(expected - set(signals))} missing, such as "
                      f"{sorted(set(signals) ^ expected)[:4]}")

    placement = {}
    for name, pin in signals.items():
        if not pin["shapes"]:
            faults.append(f"signal pin {name} has no shape")
            continue
        if pin["direction"] is None:
            faults.append(f"signal pin {name} has no direction")
        layer, rect = pin["shapes"][0]
        key = (edge_of(rect, macro["size"]), layer)
        placement.setdefault(key, []).append(name)
    print(f"\n{'edge':<8}{'layer':<8}{'pins':>6}  first")
    for (edge, layer), names in sorted(placement.items()):
        print(f"{edge:<8}{layer:<8}{len(names):>6}  {sorted(names)[0]}")
    inside = [names for (edge, _), names in placement.items() if edge in ("inside", "corner")]
    if inside:
        faults.append(f"{sum(map(len, inside))} signal pins off the edges, such as {inside[0][0]}")

    print(f"\n{'obstruction':<12}{'rects':>6}")
    for layer, rects in sorted(macro["obs"].items()):
        print(f"{layer:<12}{len(rects):>6}")
    if not macro["obs"]:
        faults.append("no obstruction")
    routing = [layer for layer in macro["obs"] if re.fullmatch(r"M\d+", layer)]
    if not routing:
        faults.append("no obstruction on a metal layer")

    print(f"\n{'supply':<8}{'use':<8}{'layers':<12}{'shapes':>7}")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"{name:<8}{pin['use']:<8}{' '.join(layers):<12}{len(pin['shapes']):>7}")
        if not pin["shapes"]:
            faults.append(f"supply pin {name} has no shape")
        if args.power_layers and set(layers) - set(args.power_layers):
            faults.append(f"supply pin {name} on {' '.join(layers)}, outside "
                          f"{' '.join(args.power_layers)}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")

    if faults:
        raise Fault(f"{args.lef}: " + "; ".join(faults))
    print(f"\n{args.lef}: pins, obstructions and supply pins as required")


# ---------------------------------------------------------------------
# Harness of the Liberty check
# ---------------------------------------------------------------------
def wrapper(args):
    lines = iter(args.netlist.read_text().splitlines())
    for line in lines:
        if re.match(rf"module\s+{re.escape(args.module)}\s*\(", line):
            break
    else:
        raise Fault(f"{args.netlist}: no module {args.module}")
    header = line
    while not header.rstrip().endswith(");"):
        header += next(lines)
    ports = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]

    declarations = []
    for line in lines:
        match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;", line)
        if match:
            declarations.append(match.groups())
        elif line.strip():
            break
    declared = {name for _, _, name in declarations}
    if set(ports) != declared:
        raise Fault(f"{args.netlist}: ports and declarations differ: "
                    f"{sorted(set(ports) ^ declared)[:4]}")

    harness = f"{args.module}_harness"
    text = [f"module {harness} ({', '.join(ports)});"]
    text += [f"  {direction} {width + ' ' if width else ''}{name};"
             for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    text += [f"  {args.module} u_level (", f"    {connections});", "endmodule"]
    args.out.write_text("\n".join(text) + "\n")
    print(f"wrote {args.out}: {harness} with {len(ports)} ports")


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("record", help="record the files that a step wrote")
    command.add_argument("--dir", type=Path, required=True)
    command.add_argument("--step", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--entry", nargs="+", action="append", required=True,
                         metavar="FILE LEVEL VIEW CORNER SOURCE")
    command.add_argument("--note", nargs=2, action="append", metavar=("FILE", "TEXT"))
    command.set_defaults(action=record)

    command = commands.add_parser("manifest", help="write the manifest of the recorded files")
    command.add_argument("--dir", type=Path, required=True)
    command.add_argument("--name", default="MANIFEST.csv")
    command.set_defaults(action=manifest)

    command = commands.add_parser("sdc", help="write a mode's SDC as one file")
    command.add_argument("--mode-file", type=Path, required=True)
    command.add_argument("--drop", help="leave out lines that begin with this command")
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(action=sdc)

    command = commands.add_parser("standalone", help="give a written mode SDC its banner")
    command.add_argument("--written", type=Path, required=True)
    command.add_argument("--mode-file", type=Path, required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(action=standalone)

    command = commands.add_parser("sdc-check", help="compare a mode SDC read alone with its mode file")
    command.add_argument("--level", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--table", type=Path, required=True)
    command.add_argument("--check", nargs=5, action="append", required=True,
                         metavar=("MODE", "CORNER", "SDC", "MODE_SLACKS", "ALONE_SLACKS"))
    command.set_defaults(action=sdc_check)

    command = commands.add_parser("spef", help="copy sign-off's extraction of each corner")
    command.add_argument("--level", required=True)
    command.add_argument("--source-dir", type=Path, required=True)
    command.add_argument("--out-dir", type=Path, required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.set_defaults(action=spef)

    command = commands.add_parser("gds", help="check a GDS, merging macros it lacks")
    command.add_argument("--top", required=True)
    command.add_argument("--gds", type=Path, required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--macro", nargs=2, action="append", metavar=("CELL", "GDS"))
    command.add_argument("--empty", nargs="*", help="cells that may be empty")
    command.set_defaults(action=gds)

    command = commands.add_parser("lef", help="check an abstract's pins, obstructions and supplies")
    command.add_argument("--lef", type=Path, required=True)
    command.add_argument("--def", dest="def_file", type=Path, required=True)
    command.add_argument("--power-layers", nargs="*")
    command.set_defaults(action=lef)

    command = commands.add_parser("wrapper", help="write a harness that instantiates a level")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(action=wrapper)

    args = parser.parse_args()
    try:
        args.action(args)
    except (Fault, OSError) as error:
        print(f"views.py {args.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
