#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUMPER = ROOT / "scripts" / "layout_dump.py"

# Partition utilization, as the specification defines it: standard cells (scan flops, buffers and
# taps included, fill and decap left out) over the core area less the SRAMs. The lane outline is
# sized for 54% and then fixed, while repair keeps moving the cell area. The band of 2 points either
# way keeps the cells' fill of the area left to them beside the keep-outs (63% at 54%) between 61% and
# 65%. Below the band the outline is larger than the plan's sizing, above it the cells outgrow it.
UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 2.0

# SRAM keep-outs and channels
PIN_SIDE_KEEPOUT = 2.0
OTHER_SIDE_KEEPOUT = 1.0
CHANNEL_MAX = 12.0
CORNER_DISTANCE = 5.0
CHAIN_BALANCE = 0.10
EDGE_TOLERANCE = 0.01

# Placement regions of the top and the cells the flow puts in them
HEADER_REGION_WIDTH = 16.0
HEADER_REGION_HEIGHT = 30.0
HEADER_MUX_CELLS = 296
HEADER_SLOT_FLOPS = 592
HEADER_SLOT_GATES = 2
HEAD_GROUP_REGISTERS = 16
STAGING_REGION_WIDTH = 7.0
STAGING_REGION_TOP = 95.0
STAGING_REGISTERS = 512
REGION_TOLERANCE = 0.1
HEADER_PATTERN = re.compile(r"^u_ingress\.(g_slot\\\[[0-9]\\\]\.(word_n\\\[[0-9]+\\\]_reg|u_slot_gate\..*)"
                            r"|head_group\\\[[0-9]+\\\]_reg)$")
STAGING_PATTERN = re.compile(r"^u_buffer\.(low|high)_data_n\\\[[0-9]+\\\]_reg$")
STAGING_PREFIX = re.compile(r"^u_buffer\.(low|high)_data_n\\\[")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")

# Cells that placement, repair and the clock tree add after the regions are set join no group.
# OpenROAD names its own by a lower-case prefix and a serial number (place123, hold45), which no
# synthesized name has, and the clock gate split appends _split1 and up to the gate's name.
ADDED_CELL = re.compile(r"^[a-z_]+[0-9]+$|_split[0-9]+$")

LEVELS = {
    "rohcd_lane": {
        "aspect_max": 2.0,
        "max_routing_layer": "M6",
        "own_chains": 8,
        "scan_ports": 8,
        "chain_clocks": ["clk"] * 8,
        "async_inputs": [],
        "regions": [],
        "pin_sides": [
            (["comp_*"], "north"),
            (["rebuilt_*", "feedback_*", "reg_*", "scan_*"], "south"),
            (["clk", "rst_n"], "north-east corner"),
        ],
        "macros": [
            ("static SRAM", "fakeram_256x128", "*static*", "MY", "east"),
            ("current SRAM", "fakeram_256x128", "*current*", "R0", "west"),
            ("older SRAM", "fakeram_256x64", "*older*", "R0", "west"),
        ],
    },
    "rohcd": {
        "aspect_max": 1.3,
        "max_routing_layer": "M7",
        "own_chains": 8,
        "scan_ports": 40,
        "chain_clocks": ["clk"] * 7 + ["ring_clk"],
        "async_inputs": ["rst_n", "ring_rst_n"],
        "regions": ["payload_mux", "header_slots", "payload_staging"],
        "pin_sides": [
            (["in_*"], "west"),
            (["out_*"], "east"),
            (["fb_*", "ring_*"], "north"),
            (["scan_*"], "south"),
            (["clk", "rst_n"], "south, at the vertical channel"),
        ],
        "macros": [
            ("lane 0", "rohcd_lane", "u_lane0", "R0", None),
            ("lane 1", "rohcd_lane", "u_lane1", "MX", None),
            ("lane 2", "rohcd_lane", "u_lane2", "MY", None),
            ("lane 3", "rohcd_lane", "u_lane3", "R180", None),
            ("payload SRAM", "fakeram7_256x256", "*", "MY", "east"),
            ("tag FIFO", "fakeregfile_64x64", "*", "MY", "east"),
        ],
    },
}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# Sides after mirroring
ORIENT_SWAP = {
    "R0": {},
    "MY": {"west": "east", "east": "west"},
    "MX": {"north": "south", "south": "north"},
    "R180": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


class Report:
    def __init__(self):
        self.results = []

    def section(self, title):
        print(f"check_floorplan: {title}", flush=True)

    def item(self, passed, key, detail):
        self.results.append((passed, key))
        print(f"  {'PASS' if passed else 'FAIL'} {key}: {detail}", flush=True)

    def note(self, text):
        print(f"  note: {text}", flush=True)

    def failures(self):
        return [key for passed, key in self.results if not passed]


def read_settings(level):
    path = ROOT / "flow" / f"{level}.cfg.tcl"
    if not path.exists():
        return None, f"{path} is missing"
    try:
        import tkinter
    except ImportError:
        return None, "Python's tkinter (Tcl) is not available to read the settings"
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        return None, f"{path} does not read as Tcl: {error}"
    settings = {}
    for name in tcl.eval("info vars").split():
        if tcl.eval(f"array exists {name}") == "1":
            continue
        settings[name] = tcl.eval(f"set {name}")
    settings["_lists"] = {name: list(tcl.splitlist(value)) for name, value in settings.items()
                          if isinstance(value, str)}
    return settings, None


def dump_layout(database, scratch):
    output = Path(scratch) / "layout.json"
    command = ["openroad", "-python", "-exit", str(DUMPER), str(database), str(output)]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"openroad could not dump the database: {error}"
    for line in run.stdout.splitlines():
        if line.startswith("layout_dump:"):
            print(f"  {line}", flush=True)
    if run.returncode != 0 or not output.exists():
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-15:])
        return None, f"openroad ended with status {run.returncode}:\n{tail}"
    with open(output) as source:
        return json.load(source), None


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def intersects(a, b):
    box = overlap(a, b)
    return box[2] - box[0] > 1e-6 and box[3] - box[1] > 1e-6


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)


def cell_kind(master, facts):
    entry = facts["masters"][master]
    if entry["type"] == "BLOCK":
        return "block"
    if entry["type"].startswith("CORE_SPACER") or re.match(r"(DECAP|FILL)", master):
        return "fill"
    cell = base_cell(master)
    if re.match(r"SDF[HL]x", cell):
        return "scan_flop"
    if re.match(r"(DFF|ASYNC_DFF)", cell):
        return "flop"
    if re.match(r"(DHL|DLL)x", cell):
        return "latch"
    if re.match(r"ICGx", cell):
        return "clock_gate"
    inputs, outputs = signal_terms(entry)
    if len(inputs) == 1 and len(outputs) == 1:
        return "pass"
    return "logic"


def signal_terms(entry):
    inputs = [name for name, term in entry["terms"].items()
              if term["dir"] == "INPUT" and term["sig"] not in ("POWER", "GROUND")]
    outputs = [name for name, term in entry["terms"].items()
               if term["dir"] == "OUTPUT" and term["sig"] not in ("POWER", "GROUND")]
    return inputs, outputs


def side_of_box(box, frame):
    distances = {"west": box[0] - frame[0], "east": frame[2] - box[2],
                 "south": box[1] - frame[1], "north": frame[3] - box[3]}
    side = min(distances, key=distances.get)
    return side, distances[side]


def placed_box(inst, master, shape):
    x0, y0, x1, y1 = inst["box"]
    width, height = master["width"], master["height"]
    orient = inst["orient"]
    a = [shape[1], shape[2], shape[3], shape[4]]
    if orient in ("MY", "R180"):
        a = [width - a[2], a[1], width - a[0], a[3]]
    if orient in ("MX", "R180"):
        a = [a[0], height - a[3], a[2], height - a[1]]
    return [x0 + a[0], y0 + a[1], x0 + a[2], y0 + a[3]]


def pin_sides_of(inst, facts, patterns=None):
    master = facts["masters"][inst["master"]]
    sides = {}
    for name, term in master["terms"].items():
        if term["sig"] in ("POWER", "GROUND") or not term.get("boxes"):
            continue
        if patterns is not None and not matches(name, patterns):
            continue
        placed = placed_box(inst, master, term["boxes"][0])
        side, _ = side_of_box(placed, inst["box"])
        sides[side] = sides.get(side, 0) + 1
    return sides


class Netlist:
    def __init__(self, facts):
        self.facts = facts
        self.insts = facts["insts"]
        self.kinds = [cell_kind(inst["master"], facts) for inst in self.insts]
        self.loads = {}
        self.driver = {}
        for index, inst in enumerate(self.insts):
            terms = facts["masters"][inst["master"]]["terms"]
            for term, net in inst["pins"].items():
                direction = terms.get(term, {}).get("dir")
                if terms.get(term, {}).get("sig") in ("POWER", "GROUND"):
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = ("inst", index, term)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append(("inst", index, term))
        self.ports = {bterm["name"]: bterm for bterm in facts["bterms"]}
        for bterm in facts["bterms"]:
            if bterm["net"] is None:
                continue
            if bterm["dir"] == "INPUT":
                self.driver[bterm["net"]] = ("port", bterm["name"], None)
            elif bterm["dir"] == "OUTPUT":
                self.loads.setdefault(bterm["net"], []).append(("port", bterm["name"], None))
        self.root_cache = {}

    def pass_through(self, index):
        inputs, outputs = signal_terms(self.facts["masters"][self.insts[index]["master"]])
        return inputs[0], outputs[0]

    def source(self, net):
        # Follow a net back through buffers and inverters to a port or a cell output
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", None)
            if driver[0] == "port":
                return ("port", driver[1])
            index = driver[1]
            if self.kinds[index] != "pass":
                return ("inst", index)
            net = self.insts[index]["pins"].get(self.pass_through(index)[0])
        return ("undriven", None)

    def clock_root(self, net):
        if net in self.root_cache:
            return self.root_cache[net]
        root = "undriven"
        current = net
        seen = set()
        while current is not None and current not in seen:
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                break
            if driver[0] == "port":
                root = driver[1]
                break
            index = driver[1]
            kind = self.kinds[index]
            if kind == "clock_gate":
                current = self.insts[index]["pins"].get("CLK")
            elif kind == "pass":
                current = self.insts[index]["pins"].get(self.pass_through(index)[0])
            else:
                root = f"output of {self.insts[index]['master']}"
                break
        self.root_cache[net] = root
        return root

    def flop_clock(self, index):
        return self.clock_root(self.insts[index]["pins"].get("CLK"))

    def output_net(self, index):
        pins = self.insts[index]["pins"]
        return pins.get("QN", pins.get("Q"))

    def chain_sinks(self, net):
        # Collect the scan inputs, lockup latches, block scan pins and scan outputs that a net reaches through buffers
        sinks = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out"):
                        sinks.append(load)
                    continue
                index, term = load[1], load[2]
                kind = self.kinds[index]
                if kind == "scan_flop" and term == "SI":
                    sinks.append(load)
                elif kind == "latch" and term == "D":
                    sinks.append(load)
                elif kind == "block" and term.startswith("scan_in"):
                    sinks.append(load)
                elif kind == "pass":
                    pending.append(self.insts[index]["pins"].get(self.pass_through(index)[1]))
        return sinks


def check_utilization(report, level, facts):
    report.section("utilization")
    core = facts["core"]
    core_area = area(core)
    cells = taps = fill = macros = 0.0
    for inst in facts["insts"]:
        master = facts["masters"][inst["master"]]
        size = area(inst["box"])
        if master["type"] == "BLOCK":
            macros += area(overlap(inst["box"], core))
        elif master["type"].startswith("CORE_SPACER") or re.match(r"(DECAP|FILL)", inst["master"]):
            fill += size
        elif master["type"] == "CORE_WELLTAP":
            taps += size
        else:
            cells += size
    free = core_area - macros
    if free <= 0:
        report.item(False, "utilization/partition", f"core {core_area:.1f} um2 holds no area beside its macros")
        return
    partition = 100.0 * (cells + taps) / free
    signoff_figure = 100.0 * (cells + taps + macros) / core_area
    report.note(f"core {core_area:.1f} um2, macros {macros:.1f} um2, cells {cells:.1f} um2, taps {taps:.1f} um2, "
                f"fill and decap {fill:.1f} um2 (left out)")
    report.note(f"signoff's utilisation_pct (cells, taps and macros over the core) would read {signoff_figure:.1f}%")
    if level == "rohcd_lane":
        low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
        report.item(low <= partition <= high, "utilization/partition",
                    f"{partition:.1f}% of the core less the SRAMs, target {UTILIZATION_TARGET:.0f}% "
                    f"(judged {low:.0f}% to {high:.0f}%)")
    else:
        report.note(f"the top's cells take {partition:.1f}% of its core less the SRAMs and lanes; "
                    "its strips are sized by their wires, so no band is judged")


def check_aspect(report, level, facts):
    report.section("outline")
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = max(width, height) / min(width, height)
    limit = LEVELS[level]["aspect_max"]
    report.item(ratio <= limit, "outline/aspect_ratio",
                f"{width:.3f} x {height:.3f} um, aspect ratio {ratio:.3f}, at most {limit}")


def find_macros(facts, master, pattern):
    return [inst for inst in facts["insts"] if inst["master"] == master and fnmatch.fnmatchcase(inst["name"], pattern)]


def check_macros(report, level, facts):
    report.section("macro orientations")
    found = {}
    for label, master, pattern, orient, facing in LEVELS[level]["macros"]:
        insts = find_macros(facts, master, pattern)
        if not insts:
            report.item(False, f"orientation/{label}", f"no {master} matching {pattern}")
            continue
        if label.endswith("SRAM") and pattern != "*" and len(insts) != 1:
            report.item(False, f"orientation/{label}", f"{len(insts)} instances of {master} match {pattern}")
            continue
        for inst in insts:
            found[inst["name"]] = inst
            report.item(inst["orient"] == orient and inst["status"] in ("PLACED", "LOCKED", "FIRM", "COVER"),
                        f"orientation/{inst['name']}",
                        f"{label} {master} {inst['orient']} ({inst['status']}), plan {orient}")
            if facing is not None:
                sides = pin_sides_of(inst, facts)
                report.item(set(sides) == {facing}, f"pin_facing/{inst['name']}",
                            f"signal pins on the {', '.join(f'{side} ({count})' for side, count in sorted(sides.items()))}"
                            f" side, plan {facing}")
    if level == "rohcd":
        check_lane_pins(report, facts)
    return found


def check_lane_pins(report, facts):
    lanes = {inst["name"]: inst for inst in facts["insts"] if inst["name"] in LANES}
    if len(lanes) != 4:
        report.item(False, "lane_pins/lanes", f"found {sorted(lanes)}, expected {LANES}")
        return
    centre_x = (min(lane["box"][0] for lane in lanes.values()) + max(lane["box"][2] for lane in lanes.values())) / 2
    centre_y = (min(lane["box"][1] for lane in lanes.values()) + max(lane["box"][3] for lane in lanes.values())) / 2
    for name, lane in lanes.items():
        lane_x = (lane["box"][0] + lane["box"][2]) / 2
        lane_y = (lane["box"][1] + lane["box"][3]) / 2
        toward_channel = "north" if lane_y < centre_y else "south"
        outward = "south" if lane_y < centre_y else "north"
        for group, patterns, expected in (("header", ["comp_*"], toward_channel),
                                          ("rebuilt", ["rebuilt_*"], outward)):
            sides = pin_sides_of(lane, facts, patterns)
            report.item(set(sides) == {expected}, f"lane_pins/{name}/{group}",
                        f"{group} pins on the {', '.join(sorted(sides)) or 'no'} side, expected {expected}")

        # Check that the clock pin sits in the lane's quarter nearest the block's centre
        master = facts["masters"][lane["master"]]
        term = master["terms"].get("clk")
        if term is None or not term.get("boxes"):
            report.item(False, f"lane_pins/{name}/clk", "the lane has no clk pin shape")
            continue
        pin = placed_box(lane, master, term["boxes"][0])
        pin_x, pin_y = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
        inward = (pin_x - lane_x) * (centre_x - lane_x) > 0 and (pin_y - lane_y) * (centre_y - lane_y) > 0
        report.item(inward, f"lane_pins/{name}/clk", f"clk at ({pin_x:.2f}, {pin_y:.2f}), block centre "
                    f"({centre_x:.2f}, {centre_y:.2f})")


def channel_geometry(facts):
    lanes = {inst["name"]: inst["box"] for inst in facts["insts"] if inst["name"] in LANES}
    if len(lanes) != 4:
        return None
    south = [lanes["u_lane0"], lanes["u_lane2"]]
    north = [lanes["u_lane1"], lanes["u_lane3"]]
    west = [lanes["u_lane0"], lanes["u_lane1"]]
    east = [lanes["u_lane2"], lanes["u_lane3"]]
    return {
        "central": [min(box[0] for box in lanes.values()), max(box[3] for box in south),
                    max(box[2] for box in lanes.values()), min(box[1] for box in north)],
        "vertical": [max(box[2] for box in west), min(box[1] for box in lanes.values()),
                     min(box[0] for box in east), max(box[3] for box in lanes.values())],
        "lanes": lanes,
    }


def keepout_gaps(facts, band, macro_name):
    # Return the row lengths inside a band that no blockage, halo or other macro takes out
    exposed = 0.0
    covers = [blockage["box"] for blockage in facts["blockages"] if not blockage["soft"]]
    for inst in facts["insts"]:
        if inst["name"] == macro_name:
            if inst["halo"] is not None:
                left, bottom, right, top = inst["halo"]
                box = inst["box"]
                covers.append([box[0] - left, box[1] - bottom, box[2] + right, box[3] + top])
        elif facts["masters"][inst["master"]]["type"] == "BLOCK":
            covers.append(inst["box"])
    for row in facts["rows"]:
        part = overlap(row, band)
        if part[2] - part[0] <= 1e-6 or part[3] - part[1] <= 1e-6:
            continue
        intervals = [[part[0], part[2]]]
        for cover in covers:
            if cover[1] > part[1] + 1e-6 or cover[3] < part[3] - 1e-6:
                continue
            remaining = []
            for low, high in intervals:
                if cover[2] <= low or cover[0] >= high:
                    remaining.append([low, high])
                    continue
                if cover[0] > low:
                    remaining.append([low, cover[0]])
                if cover[2] < high:
                    remaining.append([cover[2], high])
            intervals = remaining
        exposed += sum(high - low for low, high in intervals)
    return exposed


def cells_in(facts, box):
    return [inst["name"] for inst in facts["insts"]
            if facts["masters"][inst["master"]]["type"] != "BLOCK" and intersects(inst["box"], box)]


def describe_cells(facts, names):
    if not names:
        return ""
    types = {inst["name"]: facts["masters"][inst["master"]]["type"] for inst in facts["insts"]}
    taps = sum(1 for name in names if types.get(name) == "CORE_WELLTAP")
    return f", {len(names)} cells inside ({taps} of them taps or end caps), first {names[0]}"


def check_keepouts(report, level, facts):
    report.section("keep-outs")
    core = facts["core"]
    srams = [inst for inst in facts["insts"] if re.match(r"fake(ram|regfile)", inst["master"])]
    if not srams:
        report.item(False, "keepout/srams", "no SRAM found")
    for sram in srams:
        sides = pin_sides_of(sram, facts)
        pin_side = max(sides, key=sides.get) if sides else None
        box = sram["box"]
        for side in ("west", "east", "south", "north"):
            width = PIN_SIDE_KEEPOUT if side == pin_side else OTHER_SIDE_KEEPOUT
            band = {"west": [box[0] - width, box[1], box[0], box[3]],
                    "east": [box[2], box[1], box[2] + width, box[3]],
                    "south": [box[0], box[1] - width, box[2], box[1]],
                    "north": [box[0], box[3], box[2], box[3] + width]}[side]
            band = overlap(band, core)
            if band[2] - band[0] <= 1e-6 or band[3] - band[1] <= 1e-6:
                continue
            intruders = cells_in(facts, band)
            exposed = keepout_gaps(facts, band, sram["name"])
            label = "pin side" if side == pin_side else "side"
            detail = f"{width:.1f} um on the {side} ({label})"
            detail += describe_cells(facts, intruders)
            if exposed > 1e-3:
                detail += f", {exposed:.2f} um of rows not blocked"
            report.item(not intruders and exposed <= 1e-3, f"keepout/{sram['name']}/{side}", detail)

    if level != "rohcd":
        return

    # Check the central channel and the widths of the top's channels
    geometry = channel_geometry(facts)
    if geometry is None:
        report.item(False, "channel/lanes", "the four lanes are not all found")
        return
    central = geometry["central"]
    intruders = cells_in(facts, central)
    exposed = keepout_gaps(facts, central, None)
    report.item(not intruders and exposed <= 1e-3, "keepout/central_channel",
                f"{exposed:.2f} um of rows not blocked{describe_cells(facts, intruders) or ', no cells inside'}")

    # Check that no row crosses the central channel, which carries no rails so that M2 stays free for the bus
    rows = [row for row in facts["rows"] if intersects(row, central)]
    report.item(not rows, "keepout/central_channel_rows", f"{len(rows)} rows cross the channel")
    widths = {"central": central[3] - central[1], "vertical": geometry["vertical"][2] - geometry["vertical"][0]}
    lanes = geometry["lanes"]
    east_column = max(lanes["u_lane2"][2], lanes["u_lane3"][2])
    payload = [inst["box"] for inst in facts["insts"] if inst["master"] == "fakeram7_256x256"]
    if payload:
        widths["east"] = min(box[0] for box in payload) - east_column
    else:
        report.item(False, "channel/east", "no payload SRAM found")
    for name, width in widths.items():
        report.item(0.0 <= width <= CHANNEL_MAX, f"channel/{name}", f"{width:.3f} um wide, at most {CHANNEL_MAX:.0f}")


def check_pin_sides(report, level, facts):
    report.section("pin sides")
    die = facts["die"]
    rules = LEVELS[level]["pin_sides"]
    geometry = channel_geometry(facts) if level == "rohcd" else None
    wrong = {}
    counted = {}
    supply = 0
    for bterm in facts["bterms"]:
        name = bterm["name"]
        if bterm["sig"] in ("POWER", "GROUND"):
            supply += 1
            continue
        rule = next(((patterns, side) for patterns, side in rules if matches(name, patterns)), None)
        if rule is None:
            report.item(False, f"pin_side/{name}", "no side is planned for this port")
            continue
        patterns, expected = rule
        key = "/".join(patterns)
        counted[key] = counted.get(key, 0) + 1
        if not bterm["boxes"]:
            wrong.setdefault(key, []).append(f"{name} unplaced")
            continue
        shape = bterm["boxes"][0]
        side, distance = side_of_box(shape[1:], die)
        centre_x = (shape[1] + shape[3]) / 2
        problem = None
        if distance > EDGE_TOLERANCE:
            problem = f"{name} {distance:.3f} um inside the edge"
        elif expected == "north-east corner":
            if side != "north" or die[2] - centre_x > CORNER_DISTANCE:
                problem = f"{name} on the {side} edge, {die[2] - centre_x:.2f} um from the east end"
        elif expected.startswith("south, at the vertical channel"):
            channel = geometry["vertical"] if geometry else None
            if side != "south":
                problem = f"{name} on the {side} edge"
            elif channel is None or not channel[0] <= centre_x <= channel[2]:
                span = f"{channel[0]:.2f} to {channel[2]:.2f}" if channel else "unknown"
                problem = f"{name} at x = {centre_x:.2f}, vertical channel {span}"
        elif side != expected:
            problem = f"{name} on the {side} edge"
        if problem:
            wrong.setdefault(key, []).append(problem)
    for patterns, expected in rules:
        key = "/".join(patterns)
        if key not in counted:
            report.item(False, f"pin_side/{key}", f"no port matches {key}")
            continue
        problems = wrong.get(key, [])
        detail = f"{counted[key]} ports, planned {expected}"
        if problems:
            detail += f"; {len(problems)} misplaced, first {problems[0]}"
        report.item(not problems, f"pin_side/{key}", detail)
    report.note(f"{supply} supply ports not judged")


def region_selections(facts, netlist):
    insts = netlist.insts
    masters = facts["masters"]

    def sequential(index):
        master = insts[index]["master"]
        return masters[master]["type"] == "BLOCK" or SEQUENTIAL_MASTER.match(master) is not None

    # Trace the payload mux back from the staging registers to the registers before it
    mux = set()
    mux_added = set()
    visited = set()
    pending = [inst["pins"].get("D") for inst in insts if STAGING_PREFIX.match(inst["name"])]
    while pending:
        driver = netlist.driver.get(pending.pop())
        if driver is None or driver[0] != "inst" or driver[1] in visited or sequential(driver[1]):
            continue
        index = driver[1]
        visited.add(index)
        if ADDED_CELL.search(insts[index]["name"]):
            mux_added.add(insts[index]["name"])
        else:
            mux.add(insts[index]["name"])
        inputs, _ = signal_terms(masters[insts[index]["master"]])
        pending.extend(insts[index]["pins"].get(term) for term in inputs)

    # Find the AND-OR cells that drive the header bus at u_lane0's pins, behind any repair buffers
    bus_mux = set()
    bus_added = set()
    lane = next((index for index, inst in enumerate(insts) if inst["name"] == "u_lane0"), None)
    if lane is not None:
        terms = masters[insts[lane]["master"]]["terms"]
        for term, net in insts[lane]["pins"].items():
            if not term.startswith("comp_") or terms.get(term, {}).get("dir") != "INPUT":
                continue
            driver = netlist.driver.get(net)
            while (driver is not None and driver[0] == "inst" and netlist.kinds[driver[1]] == "pass"
                   and ADDED_CELL.search(insts[driver[1]]["name"])):
                bus_added.add(insts[driver[1]]["name"])
                driver = netlist.driver.get(insts[driver[1]]["pins"].get(netlist.pass_through(driver[1])[0]))
            if driver is not None and driver[0] == "inst" and insts[driver[1]]["master"].startswith("AO22"):
                bus_mux.add(insts[driver[1]]["name"])

    header = {inst["name"] for inst in insts if HEADER_PATTERN.match(inst["name"])}
    header_added = {name for name in header if ADDED_CELL.search(name)} | bus_added
    header -= header_added
    slot_flops = {name for name in header if name.endswith("_reg") and ".g_slot" in name}
    slot_gates = {name for name in header if ".u_slot_gate." in name}
    head_group = header - slot_flops - slot_gates
    staging = {inst["name"] for inst in insts if STAGING_PATTERN.match(inst["name"])}
    return {
        "payload_mux": (mux, [("mux cells", len(mux), None)], mux_added),
        "header_slots": (header | bus_mux, [("bus mux cells", len(bus_mux), HEADER_MUX_CELLS),
                                            ("slot flops", len(slot_flops), HEADER_SLOT_FLOPS),
                                            ("slot gates", len(slot_gates), HEADER_SLOT_GATES),
                                            ("head group registers", len(head_group), HEAD_GROUP_REGISTERS)],
                         header_added),
        "payload_staging": (staging, [("staging registers", len(staging), STAGING_REGISTERS)], set()),
    }


def planned_region_boxes(facts, settings):
    # Return each region's box as the flow draws it, or the reason it cannot be drawn
    core = facts["core"]
    lanes = {inst["name"]: inst["box"] for inst in facts["insts"] if inst["name"] in ("u_lane0", "u_lane1")}
    payload = sorted((inst["box"] for inst in facts["insts"] if inst["master"] == "fakeram7_256x256"),
                     key=lambda box: box[1])
    boxes = {}
    if len(lanes) == 2:
        middle = (lanes["u_lane0"][3] + lanes["u_lane1"][1]) / 2
        boxes["header_slots"] = [core[0], middle - HEADER_REGION_HEIGHT / 2,
                                 core[0] + HEADER_REGION_WIDTH, middle + HEADER_REGION_HEIGHT / 2]
    else:
        boxes["header_slots"] = "u_lane0 or u_lane1 is missing"
    try:
        halo = float(settings.get("macro_halo"))
    except (TypeError, ValueError):
        halo = None
    if not payload:
        boxes["payload_staging"] = "no payload SRAM found"
    elif halo is None:
        boxes["payload_staging"] = f"macro_halo {settings.get('macro_halo')} is not a number"
    else:
        lower = payload[0]
        boxes["payload_staging"] = [lower[2] + halo, lower[1], lower[2] + halo + STAGING_REGION_WIDTH,
                                    STAGING_REGION_TOP]
    try:
        top = float(settings.get("mux_region_top"))
    except (TypeError, ValueError):
        top = None
    if "u_lane0" not in lanes:
        boxes["payload_mux"] = "u_lane0 is missing"
    elif top is None:
        boxes["payload_mux"] = f"mux_region_top {settings.get('mux_region_top')} is not a number"
    else:
        boxes["payload_mux"] = [core[0], core[1], lanes["u_lane0"][0], top]
    return boxes


def format_box(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6
            and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6)


def check_regions(report, level, facts, settings):
    report.section("placement regions")
    planned = LEVELS[level]["regions"]
    regions = {region["name"]: region for region in facts["regions"]}
    groups = {}
    for group in facts["groups"]:
        groups.setdefault(group["name"], []).append(group)
    unplanned = sorted((set(regions) | set(groups)) - set(planned))
    if not planned:
        if unplanned:
            report.item(False, "region/unplanned", f"{level} plans no region, and the database holds "
                        f"{', '.join(unplanned)}")
        else:
            report.note(f"{level} plans no placement region, and the database holds none")
        return
    report.item(not unplanned, "region/unplanned",
                f"{len(regions)} regions and {len(facts['groups'])} groups, "
                f"{'beyond the plan: ' + ', '.join(unplanned) if unplanned else 'none beyond the plan'}")

    netlist = Netlist(facts)
    by_name = {inst["name"]: inst for inst in facts["insts"]}
    selections = region_selections(facts, netlist)
    planned_boxes = planned_region_boxes(facts, settings)
    for name in planned:
        region = regions.get(name)
        named_groups = groups.get(name, [])
        group = named_groups[0] if len(named_groups) == 1 else None

        # Check that the region has one box and its own group
        problems = []
        if region is not None and len(region["boxes"]) != 1:
            problems.append("planned with one box")
        if not named_groups:
            problems.append("no group")
        elif group is None:
            problems.append(f"{len(named_groups)} groups")
        elif group["region"] != name:
            problems.append(f"the group belongs to region {group['region']}")
        boxes = region["boxes"] if region else []
        detail = (f"{region['type'].lower()} region, {len(boxes)} box{'es' if len(boxes) != 1 else ''}"
                  if region else "no region")
        if group is not None:
            detail += f", group {name} of {len(group['members'])} cells"
        if problems:
            detail += "; " + ", ".join(problems)
        report.item(region is not None and not problems, f"region/{name}/group", detail)

        # Compare the members with the cells that the flow's rules select
        expected, counts, added = selections[name]
        members = set(group["members"]) if group else set()
        region_cells = set(region["insts"]) if region else set()
        missing = sorted(expected - members)
        stray = sorted((members | region_cells) - expected)
        wrong_counts = [f"{label} {found}, plan {plan}" for label, found, plan in counts
                        if plan is not None and found != plan]
        detail = f"{len(members)} members, the flow selects " + ", ".join(
            f"{found} {label}" for label, found, plan in counts)
        if group is None:
            detail += "; no single group to judge"
        if missing:
            detail += f"; {len(missing)} missing from the group, first {missing[0]}"
        if stray:
            detail += f"; {len(stray)} not selected by the flow, first {stray[0]}"
        if wrong_counts:
            detail += "; " + ", ".join(wrong_counts)
        report.item(group is not None and not missing and not stray and not wrong_counts,
                    f"region/{name}/members", detail)

        # Check that every member is placed inside the region
        outside = []
        member_area = 0.0
        for member in sorted(members | region_cells):
            inst = by_name.get(member)
            if inst is None:
                outside.append(f"{member} is not in the block")
                continue
            member_area += area(inst["box"])
            if inst["status"] not in ("PLACED", "LOCKED", "FIRM", "COVER"):
                outside.append(f"{member} is {inst['status']}")
            elif not any(inside(inst["box"], box) for box in boxes):
                outside.append(f"{member} at ({inst['box'][0]:.3f}, {inst['box'][1]:.3f})")
        detail = f"{len(members | region_cells)} members, {len(outside)} outside the region"
        if outside:
            detail += f", first {outside[0]}"
        if group is None:
            detail = "no single group to judge"
        elif not boxes:
            detail = "the region has no box"
        report.item(group is not None and bool(boxes) and not outside, f"region/{name}/placement", detail)

        # Check that the box lies where the flow draws it
        plan = planned_boxes[name]
        if isinstance(plan, str):
            report.item(False, f"region/{name}/position", f"the planned box cannot be drawn: {plan}")
        elif not boxes:
            report.item(False, f"region/{name}/position", f"no box, plan {format_box(plan)}")
        else:
            offsets = [max(abs(edge - planned_edge) for edge, planned_edge in zip(box, plan)) for box in boxes]
            nearest = offsets.index(min(offsets))
            report.item(offsets[nearest] <= REGION_TOLERANCE, f"region/{name}/position",
                        f"{format_box(boxes[nearest])}, plan {format_box(plan)}, edges off by up to "
                        f"{offsets[nearest]:.3f} um, allowed {REGION_TOLERANCE} um")

        # Report the cells added on the region's paths, and the fill
        if added:
            outside = [cell for cell in sorted(added) if not any(inside(by_name[cell]["box"], box) for box in boxes)]
            first = f", first {outside[0]}" if outside else ""
            report.note(f"{name}: {len(added)} cells that placement or the clock tree added on the region's paths "
                        f"join no group, {len(outside)} of them outside the box{first}")
        box_area = sum(area(box) for box in boxes)
        if box_area > 0:
            others = [inst for inst in facts["insts"] if inst["name"] not in members
                      and facts["masters"][inst["master"]]["type"] != "BLOCK"
                      and any(intersects(inst["box"], box) for box in boxes)]
            other_area = sum(area(inst["box"]) for inst in others)
            taps = sum(1 for inst in others
                       if re.match(r"(CORE_WELLTAP|ENDCAP)", facts["masters"][inst["master"]]["type"]))
            report.note(f"{name}: {member_area:.1f} um2 of member cells in {box_area:.1f} um2, "
                        f"{100 * member_area / box_area:.1f}% full, beside {len(others)} other cells "
                        f"({taps} of them taps or end caps, {other_area:.1f} um2 in all)")


def check_scan(report, level, facts, before_scan):
    report.section("scan chains")
    spec = LEVELS[level]
    netlist = Netlist(facts)
    insts = netlist.insts
    kinds = netlist.kinds
    scan_flops = [index for index, kind in enumerate(kinds) if kind == "scan_flop"]
    plain_flops = [index for index, kind in enumerate(kinds) if kind == "flop"]
    if not scan_flops:
        if before_scan:
            report.note("no scan flop in the database, so the chains are not judged (--before-scan)")
            return
        report.item(False, "scan/stitched", "no scan flop in the database; the chains are not stitched")
        return

    # Find the synchronizers: a first stage samples an asynchronous port or a flop of another clock
    async_inputs = set(spec["async_inputs"])
    flops = scan_flops + plain_flops
    stages = {}
    port_fed = {}
    for index in flops:
        source = netlist.source(insts[index]["pins"].get("D"))
        if source[0] == "port" and source[1] in async_inputs:
            stages[index] = 1
            port_fed[index] = True
        elif source[0] == "inst" and kinds[source[1]] in ("scan_flop", "flop"):
            if netlist.flop_clock(source[1]) != netlist.flop_clock(index):
                stages[index] = 1
                port_fed[index] = False
    first_stages = set(stages)

    # Follow each first stage through up to two more flops on its clock. The third counts as a
    # synchronizer stage behind a reset pin only, but a plain flop there is taken as one in any case.
    for depth in (2, 3):
        for index in flops:
            if index in stages:
                continue
            source = netlist.source(insts[index]["pins"].get("D"))
            if source[0] != "inst" or stages.get(source[1]) != depth - 1:
                continue
            if netlist.flop_clock(source[1]) != netlist.flop_clock(index):
                continue
            stages[index] = depth
            port_fed[index] = port_fed[source[1]]
    synchronizer = {index for index, depth in stages.items() if depth <= 2 or port_fed[index]}
    report.note(f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops, "
                f"{len(first_stages)} synchronizer first stages, {len(synchronizer)} synchronizer flops in all")

    # Trace every chain from its scan input
    scan_in = sorted((name for name in netlist.ports if name.startswith("scan_in[")),
                     key=lambda name: int(name[8:-1]))
    report.item(len(scan_in) == spec["scan_ports"], "scan/ports",
                f"{len(scan_in)} scan inputs, plan {spec['scan_ports']}")
    on_chain = set()
    lengths = {}
    for chain in range(spec["scan_ports"]):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports or netlist.ports[port]["net"] is None:
            report.item(False, f"scan/chain{chain}", f"{port} is missing or unconnected")
            continue
        net = netlist.ports[port]["net"]
        members = []
        lanes = []
        end = None
        problem = None
        visited = set()
        while True:
            sinks = netlist.chain_sinks(net)
            if len(sinks) != 1:
                last = insts[members[-1]]["name"] if members else port
                problem = (f"breaks after {last}" if not sinks else
                           f"forks after {last} into {len(sinks)} scan inputs")
                break
            sink = sinks[0]
            if sink[0] == "port":
                end = sink[1]
                break
            index, term = sink[1], sink[2]
            if index in visited:
                problem = f"loops at {insts[index]['name']}"
                break
            visited.add(index)
            if kinds[index] == "block":
                lanes.append(f"{insts[index]['name']}/{term}")
                net = insts[index]["pins"].get(term.replace("scan_in", "scan_out"))
            else:
                members.append(index)
                net = netlist.output_net(index)
        if problem:
            report.item(False, f"scan/chain{chain}", problem)
            continue
        expected_end = f"scan_out[{chain}]"
        flop_members = [index for index in members if kinds[index] in ("scan_flop", "flop")]
        on_chain.update(flop_members)
        clocks = sorted({netlist.flop_clock(index) for index in members})
        if chain < spec["own_chains"]:
            planned = spec["chain_clocks"][chain]
            faults = []
            if end != expected_end:
                faults.append(f"ends at {end}")
            if lanes:
                faults.append(f"passes through {lanes[0]}")
            if clocks != [planned]:
                faults.append(f"clocks {', '.join(clocks) or 'none'}, plan {planned}")
            if flop_members and flop_members[-1] in first_stages:
                faults.append(f"ends on synchronizer first stage {insts[flop_members[-1]]['name']}")
            synchronizers = [index for index in flop_members if index in synchronizer]
            if synchronizers:
                faults.append(f"{len(synchronizers)} synchronizer flops on it, first {insts[synchronizers[0]]['name']}")
            lengths.setdefault(planned, {})[chain] = len(flop_members)
            detail = f"{len(flop_members)} flops on {', '.join(clocks) or 'no clock'}, to {end}"
            if faults:
                detail += "; " + "; ".join(faults)
            report.item(not faults, f"scan/chain{chain}", detail)
        else:
            lane = LANES[(chain - spec["own_chains"]) // 8]
            expected_lane = f"{lane}/scan_in[{(chain - spec['own_chains']) % 8}]"
            faults = []
            if lanes != [expected_lane]:
                faults.append(f"reaches {', '.join(lanes) or 'no lane'}, plan {expected_lane}")
            if flop_members:
                faults.append(f"{len(flop_members)} top flops on it, first {insts[flop_members[0]]['name']}")
            if end != expected_end:
                faults.append(f"ends at {end}")
            detail = f"through {', '.join(lanes) or 'no lane'} to {end}"
            if faults:
                detail += "; " + "; ".join(faults)
            report.item(not faults, f"scan/chain{chain}", detail)

    # Check the balance of the chains on each clock
    for clock, chains in sorted(lengths.items()):
        longest, shortest = max(chains.values()), min(chains.values())
        spread = (longest - shortest) / longest if longest else 1.0
        report.item(spread <= CHAIN_BALANCE, f"scan/balance/{clock}",
                    f"{len(chains)} chains of {shortest} to {longest} flops, spread {100 * spread:.1f}% of the "
                    f"longest, at most {100 * CHAIN_BALANCE:.0f}%")

    # Check that every flop but the synchronizers is on a chain
    off_chain = [index for index in scan_flops if index not in on_chain]
    report.item(not off_chain, "scan/scan_flops_on_chains",
                f"{len(off_chain)} scan flops on no chain{', first ' + insts[off_chain[0]]['name'] if off_chain else ''}")
    plain_other = [index for index in plain_flops if index not in stages]
    report.item(not plain_other, "scan/plain_flops",
                f"{len(plain_flops)} plain flops, {len(plain_other)} of them not synchronizers"
                f"{', first ' + insts[plain_other[0]]['name'] if plain_other else ''}")


def check_routing(report, level, facts, settings):
    report.section("routing layers")
    planned = LEVELS[level]["max_routing_layer"]
    levels = facts["routing_levels"]
    limit = levels.get(planned)
    flow_layer = settings.get("max_routing_layer")
    report.item(flow_layer == planned, "routing/flow_setting", f"max_routing_layer {flow_layer}, plan {planned}")
    if facts["max_routing_level"] >= 0:
        names = {value: name for name, value in levels.items()}
        stored = names.get(facts["max_routing_level"], str(facts["max_routing_level"]))
        report.item(facts["max_routing_level"] <= limit, "routing/database_setting",
                    f"the database's maximum routing layer is {stored}")
    else:
        report.note("the database stores no maximum routing layer")
    high_pins = [f"{bterm['name']} on {shape[0]}" for bterm in facts["bterms"]
                 if bterm["sig"] not in ("POWER", "GROUND") for shape in bterm["boxes"]
                 if levels.get(shape[0], 0) > limit]
    report.item(not high_pins, "routing/port_layers",
                f"{len(high_pins)} signal port shapes above {planned}{', first ' + high_pins[0] if high_pins else ''}")
    wired = [net for net in facts["nets"] if net["sig"] not in ("POWER", "GROUND")]
    high_wires = [f"{net['name']} on {layer}" for net in wired for layer in net["wire_layers"]
                  if levels.get(layer, 0) > limit]
    high_guides = [f"{net['name']} on {layer}" for net in wired for layer in net["guide_layers"]
                   if levels.get(layer, 0) > limit]
    routed = sum(1 for net in wired if net["wire_layers"])
    report.item(not high_wires, "routing/signal_wires",
                f"{routed} signal nets with wires, {len(high_wires)} shapes above {planned}"
                f"{', first ' + high_wires[0] if high_wires else ''}")
    report.item(not high_guides, "routing/signal_guides",
                f"{len(high_guides)} route guides above {planned}{', first ' + high_guides[0] if high_guides else ''}")


def check_settings(report, level, settings):
    report.section(f"flow settings in flow/{level}.cfg.tcl")
    lists = settings["_lists"]
    halo = settings.get("macro_halo")
    try:
        halo_value = float(halo)
    except (TypeError, ValueError):
        halo_value = -1.0
    report.item(halo_value >= PIN_SIDE_KEEPOUT, "settings/macro_halo",
                f"macro_halo {halo}, the pin-side keep-out is {PIN_SIDE_KEEPOUT} um")
    clocks = lists.get("chain_clocks")
    planned = LEVELS[level]["chain_clocks"]
    report.item(clocks == planned, "settings/chain_clocks", f"{clocks}, plan {planned}")
    for name in ("pin_layers_vertical", "pin_layers_horizontal"):
        layers = lists.get(name)
        report.item(bool(layers), f"settings/{name}", f"{layers}")
    if level == "rohcd":
        for name in ("central_channel", "clock_channel"):
            value = settings.get(name)
            try:
                good = float(value) <= CHANNEL_MAX
            except (TypeError, ValueError):
                good = False
            report.item(good, f"settings/{name}", f"{value} um, at most {CHANNEL_MAX:.0f}")
    report.note(f"synchronizer patterns in the flow: kept off {lists.get('scan_excluded')}, "
                f"first stages {lists.get('sync_first_stages')}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", help="rohcd_lane or rohcd")
    parser.add_argument("database", help="placed database (.odb)")
    parser.add_argument("--before-scan", action="store_true",
                        help="the database precedes scan insertion, so the chains are not judged")
    parser.add_argument("--keep", metavar="FOLDER", help="keep the layout dump in this folder")
    arguments = parser.parse_args()

    if arguments.level not in LEVELS:
        print(f"check_floorplan: FAIL unknown level {arguments.level}, expected one of {', '.join(LEVELS)}")
        return 2
    database = Path(arguments.database)
    if not database.exists():
        print(f"check_floorplan: FAIL {database} does not exist")
        return 1

    print(f"check_floorplan: {arguments.level} from {database}", flush=True)
    settings, error = read_settings(arguments.level)
    if error:
        print(f"check_floorplan: FAIL {error}")
        return 1

    # Dump the database through OpenROAD
    if arguments.keep:
        Path(arguments.keep).mkdir(parents=True, exist_ok=True)
        facts, error = dump_layout(database, arguments.keep)
    else:
        with tempfile.TemporaryDirectory() as scratch:
            facts, error = dump_layout(database, scratch)
    if error:
        print(f"check_floorplan: FAIL {error}")
        return 1
    if facts["design"] != arguments.level:
        print(f"check_floorplan: FAIL the database holds {facts['design']}, not {arguments.level}")
        return 1

    report = Report()
    try:
        check_settings(report, arguments.level, settings)
        check_utilization(report, arguments.level, facts)
        check_aspect(report, arguments.level, facts)
        check_macros(report, arguments.level, facts)
        check_keepouts(report, arguments.level, facts)
        check_pin_sides(report, arguments.level, facts)
        check_regions(report, arguments.level, facts, settings)
        check_scan(report, arguments.level, facts, arguments.before_scan)
        check_routing(report, arguments.level, facts, settings)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"check_floorplan: FAIL the check stopped on {type(error).__name__}: {error}")
        return 1

    failures = report.failures()
    print(f"check_floorplan: {len(report.results)} items, {len(failures)} failed")
    if failures:
        print(f"check_floorplan: FAIL {', '.join(failures[:12])}{' ...' if len(failures) > 12 else ''}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
