#!/usr/bin/env python3
# Bump map of the top level

import argparse
import os
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL = "rohcd"
OUTPUT = ROOT / "signoff" / f"{LEVEL}_bumps.toml"

# Chip bump grid, VDD at the south-west bump of the block
BUMP_FIRST = 27.0
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POWER = "VDD"
GROUND = "VSS"

# Layers of the bump landing: sources on the vertical straps, at their vias to the horizontal ones
SOURCE_LAYER = "M9"
CROSS_LAYER = "M8"
EPSILON = 0.0005

# Session that prints the outline and the supply shapes of a database
DUMP_TCL = """
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \\
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
puts "DUMP design [$block getName]"
puts "DUMP die [um [$block getDieArea]]"
puts "DUMP core [um [$block getCoreArea]]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        puts "DUMP shape [$net getName] [[$wire getTechLayer] getName] [um $wire]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "DUMP shape [$net getName] [[$box getTechLayer] getName] [um $box]"
      }
    }
  }
}
"""


class Failure(Exception):
    pass


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def dump_database(database):
    database = Path(database)
    if not database.is_file():
        raise Failure(f"{relative(database)} does not exist")
    print(f"bump_map: reading {relative(database)}", flush=True)
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        script.write_text(DUMP_TCL)
        environment = os.environ | {"BUMP_DATABASE": str(database.resolve())}
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                 timeout=900, env=environment)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"openroad could not read {relative(database)}: {error}")
    if run.returncode != 0:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-10:])
        raise Failure(f"openroad ended with status {run.returncode}:\n{tail}")
    layout = {"shapes": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "DUMP":
            continue
        if words[1] == "design":
            layout["design"] = words[2]
        elif words[1] in ("die", "core"):
            layout[words[1]] = [float(word) for word in words[2:6]]
        elif words[1] == "shape":
            layout["shapes"].append((words[2], words[3], [float(word) for word in words[4:8]]))
    if "die" not in layout or "core" not in layout:
        raise Failure(f"openroad printed no outline for {relative(database)}")
    return layout


def read_grid_settings():
    """Evaluate the level's settings and grid script, with the pdngen commands recorded instead of run."""
    settings = ROOT / "flow" / f"{LEVEL}.cfg.tcl"
    grid = ROOT / "flow" / f"{LEVEL}.pdn.tcl"
    for path in (settings, grid):
        if not path.is_file():
            raise Failure(f"{relative(path)} is missing")
    try:
        import tkinter
    except ImportError:
        raise Failure("Python's tkinter (Tcl) is not available to read the grid settings")
    tcl = tkinter.Tcl()
    tcl.eval("set pdn_calls {}")
    for command in ("define_pdn_grid", "add_pdn_stripe", "add_pdn_connect", "add_pdn_ring"):
        tcl.eval(f"proc {command} {{args}} {{ lappend ::pdn_calls [list {command} {{*}}$args] }}")
    try:
        tcl.eval(f"source {{{settings}}}")
        tcl.eval(f"source {{{grid}}}")
    except tkinter.TclError as error:
        raise Failure(f"the grid settings do not read as Tcl: {error}")
    calls = [tcl.splitlist(call) for call in tcl.splitlist(tcl.eval("set pdn_calls"))]
    return {"core_margin": float(tcl.eval("set core_margin")), "stripes": core_stripes(calls)}


def core_stripes(calls):
    grids = {}
    stripes = {}
    for call in calls:
        command, words = call[0], list(call[1:])
        if command == "define_pdn_grid":
            options = option_values(words, {"-macro"})
            grids[options.get("-name")] = options
        elif command == "add_pdn_stripe":
            options = option_values(words, {"-followpins", "-extend_to_core_ring", "-extend_to_boundary"})
            if options.get("-grid") != "core" or options.get("-layer") not in (SOURCE_LAYER, CROSS_LAYER):
                continue
            unknown = set(options) - {"-grid", "-layer", "-width", "-spacing", "-pitch", "-offset", "-starts_with"}
            if unknown or "-macro" in grids.get("core", {}):
                raise Failure(f"the {options['-layer']} straps use {', '.join(sorted(unknown)) or 'a macro grid'}, which this map does not model")
            try:
                stripe = {key: float(options[f"-{key}"]) for key in ("width", "spacing", "pitch", "offset")}
            except (KeyError, ValueError):
                raise Failure(f"the {options['-layer']} straps lack a numeric width, spacing, pitch or offset")
            starts_with = options.get("-starts_with") or grids.get("core", {}).get("-starts_with") or "GROUND"
            stripe["nets"] = [POWER, GROUND] if starts_with == "POWER" else [GROUND, POWER]
            stripes[options["-layer"]] = stripe
    for layer in (SOURCE_LAYER, CROSS_LAYER):
        if layer not in stripes:
            raise Failure(f"the core grid has no {layer} straps")
    return stripes


def option_values(words, flags):
    options = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags or index + 1 == len(words):
            options[word] = True
            index += 1
        else:
            options[word] = words[index + 1]
            index += 2
    return options


def strap_centres(stripe, low, high):
    """Centres of each net's straps between low and high, as pdngen draws them: the first net's strap centred at
    the core edge plus the offset, the other one width plus spacing further on, and none whose centre lies past
    the far core edge. A last strap can therefore stand partly outside the core."""
    centres = {net: [] for net in stripe["nets"]}
    step = stripe["width"] + stripe["spacing"]
    group = low + stripe["offset"]
    while True:
        for index, net in enumerate(stripe["nets"]):
            centre = group + index * step
            if centre > high + EPSILON:
                return centres
            centres[net].append(round(centre, 4))
        group += stripe["pitch"]


def bump_centres(low, high):
    centres = []
    centre = BUMP_FIRST
    while centre + PAD_SIZE / 2 <= high + EPSILON:
        if centre - PAD_SIZE / 2 >= low - EPSILON:
            centres.append(centre)
        centre += BUMP_PITCH
    return centres


def build_map(die, core, stripes):
    """Each bump with its net and its source points on the straps of that net whose centre lines pass under its pad.
    The 8 um strap pitch is not a divisor of the 50 um bump pitch, so a strap can stand partly outside a pad's edge."""
    source, cross = stripes[SOURCE_LAYER], stripes[CROSS_LAYER]
    columns = strap_centres(source, core[0], core[2])
    rows = strap_centres(cross, core[1], core[3])
    bumps = []
    for row, y in enumerate(bump_centres(die[1], die[3])):
        for column, x in enumerate(bump_centres(die[0], die[2])):
            net = POWER if (row + column) % 2 == 0 else GROUND
            xs = [centre for centre in columns[net] if abs(centre - x) <= PAD_SIZE / 2 + EPSILON]
            ys = [centre for centre in rows[net] if abs(centre - y) <= PAD_SIZE / 2 + EPSILON]
            if not xs or not ys:
                raise Failure(f"no {SOURCE_LAYER} strap of {net} crosses a {CROSS_LAYER} strap of it under the pad at ({x:g}, {y:g})")
            points = [(strap_x, strap_y) for strap_x in xs for strap_y in ys]
            bumps.append({"net": net, "x": x, "y": y, "points": points})
    if not bumps:
        raise Failure(f"no {PAD_SIZE:g} um pad fits the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    return bumps


def outline_from_arguments(width, height, settings):
    margin = settings["core_margin"]
    return [0.0, 0.0, width, height], [margin, margin, width - margin, height - margin]


def toml_text(bumps, die, origin):
    lines = [f"# Bump map of {LEVEL}, written by scripts/bump_map.py from {origin}; do not edit",
             f"# {len(bumps)} bumps at {BUMP_FIRST:g} + {BUMP_PITCH:g}k um on a {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um die, "
             f"{PAD_SIZE:g} um pads, each fed at the {CROSS_LAYER} vias of its own {SOURCE_LAYER} straps under the pad",
             "[power]"]
    for net in (POWER, GROUND):
        lines.append(f"sources.{net} = [")
        for bump in bumps:
            if bump["net"] != net:
                continue
            lines.append(f"  # bump at ({bump['x']:g}, {bump['y']:g})")
            lines.append("  " + ", ".join(f'["{SOURCE_LAYER}", {x:.3f}, {y:.3f}]' for x, y in bump["points"]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def rst_table(bumps):
    """The bump map as a list-table, north row first, for the grid description."""
    xs = sorted({bump["x"] for bump in bumps})
    ys = sorted({bump["y"] for bump in bumps}, reverse=True)
    net_at = {(bump["x"], bump["y"]): bump["net"] for bump in bumps}
    lines = [".. list-table:: Bump map, by bump centre in um (north row first)",
             "   :header-rows: 1",
             "   :stub-columns: 1",
             "",
             "   * - y, x"]
    lines += [f"     - {x:g}" for x in xs]
    for y in ys:
        lines.append(f"   * - {y:g}")
        lines += [f"     - {net_at.get((x, y), '')}" for x in xs]
    return "\n".join(lines) + "\n"


def read_sources(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{relative(path)} does not exist")
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{relative(path)} is not TOML: {error}")
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or set(sources) != {POWER, GROUND}:
        raise Failure(f"{relative(path)} has no [power] sources for exactly {POWER} and {GROUND}")
    points = []
    for net, entries in sources.items():
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise Failure(f"{relative(path)}: {entry!r} under {net} is not [\"layer\", x, y]")
            points.append((net, entry[0], float(entry[1]), float(entry[2])))
    return points


def inside(x, y, box):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def check(arguments):
    points = read_sources(arguments.bumps)
    print(f"bump_map: {len(points)} source points in {relative(arguments.bumps)}", flush=True)
    layout = dump_database(arguments.odb)
    if layout.get("design") != LEVEL:
        raise Failure(f"{relative(arguments.odb)} holds {layout.get('design')}, not {LEVEL}")
    results = []

    def item(passed, key, detail):
        results.append(passed)
        if arguments.verbose or not passed:
            print(f"  {'PASS' if passed else 'FAIL'} {key}: {detail}", flush=True)

    # Put every point on a strap of its own net and of no other
    print(f"bump_map: checking each point against the supply shapes of {relative(arguments.odb)}", flush=True)
    for net, layer, x, y in points:
        own = [box for name, on, box in layout["shapes"] if name == net and on == layer and inside(x, y, box)]
        other = sorted({name for name, on, box in layout["shapes"] if name != net and on == layer and inside(x, y, box)})
        key = f"source/{net}/{x:.3f},{y:.3f}"
        if not own:
            item(False, key, f"lies on no {layer} wire of {net}" + (f", but on {', '.join(other)}" if other else ""))
        elif other:
            item(False, key, f"lies on {layer} wires of {net} and of {', '.join(other)}")
        else:
            item(True, key, f"on the {layer} strap of {net} at x {own[0][0]:.3f} to {own[0][2]:.3f}")

    # Hold the strap model to the straps in the database
    settings = read_grid_settings()
    core = layout["core"]
    for layer, stripe in settings["stripes"].items():
        vertical = layer == SOURCE_LAYER
        low, high = (core[0], core[2]) if vertical else (core[1], core[3])
        span = core[3] - core[1] if vertical else core[2] - core[0]
        model = {(net, centre) for net, centres in strap_centres(stripe, low, high).items() for centre in centres}
        drawn = set()
        for name, on, box in layout["shapes"]:
            long_side = box[3] - box[1] if vertical else box[2] - box[0]
            if on == layer and name in stripe["nets"] and long_side > span / 2:
                drawn.add((name, round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 4)))
        item(model == drawn, f"straps/{layer}", f"{len(model)} straps in the model, {len(drawn)} in the database"
             + ("" if model == drawn else f", {len(model ^ drawn)} differ, first {sorted(model ^ drawn)[0]}"))

    # Hold the file to the map that the database's outline gives
    expected = build_map(layout["die"], layout["core"], settings["stripes"])
    wanted = sorted((bump["net"], SOURCE_LAYER, round(x, 3), round(y, 3)) for bump in expected for x, y in bump["points"])
    found = sorted((net, layer, round(x, 3), round(y, 3)) for net, layer, x, y in points)
    item(wanted == found, "current", f"{len(expected)} bumps and {len(wanted)} points from the outline of {relative(arguments.odb)}"
         + ("" if wanted == found else f", and the file differs from them in {len(set(wanted) ^ set(found))} points; run make bumps"))

    failed = results.count(False)
    print(f"bump_map: {len(results)} items, {failed} failed")
    print("bump_map: PASS" if not failed else "bump_map: FAIL")
    return 1 if failed else 0


def write(arguments):
    settings = read_grid_settings()
    if arguments.outline:
        die, core = outline_from_arguments(*arguments.outline, settings)
        origin = f"an outline of {arguments.outline[0]:g} x {arguments.outline[1]:g} um"
    else:
        layout = dump_database(arguments.odb)
        if layout.get("design") != LEVEL:
            raise Failure(f"{relative(arguments.odb)} holds {layout.get('design')}, not {LEVEL}")
        die, core = layout["die"], layout["core"]
        origin = relative(arguments.odb)
    print(f"bump_map: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core from ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g})", flush=True)
    bumps = build_map(die, core, settings["stripes"])
    counts = {net: sum(1 for bump in bumps if bump["net"] == net) for net in (POWER, GROUND)}
    points = sum(len(bump["points"]) for bump in bumps)
    print(f"bump_map: {len(bumps)} bumps ({counts[POWER]} {POWER}, {counts[GROUND]} {GROUND}), {points} source points", flush=True)
    if arguments.rst:
        Path(arguments.rst).write_text(rst_table(bumps))
        print(f"bump_map: wrote {relative(arguments.rst)}")
    output = Path(arguments.out)
    temporary = output.with_suffix(".tmp")
    temporary.write_text(toml_text(bumps, die, origin))
    temporary.replace(output)
    print(f"bump_map: wrote {relative(output)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=f"Bump map of {LEVEL} as signoff power sources")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the map from the top's outline")
    source = writer.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database that holds the top's floorplan")
    source.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    writer.add_argument("--out", default=str(OUTPUT))
    writer.add_argument("--rst", help="also write the bump map as a reStructuredText table")
    checker = commands.add_parser("check", help="check each source point against a database with the grid")
    checker.add_argument("--odb", required=True)
    checker.add_argument("--bumps", default=str(OUTPUT))
    checker.add_argument("-v", "--verbose", action="store_true", help="print passed items too")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except Failure as error:
        print(f"bump_map: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
