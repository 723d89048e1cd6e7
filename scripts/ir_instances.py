#!/usr/bin/env python3
# IR drop per lane instance and rail

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RAILS = ["VDD", "VSS"]
POWER_RAILS = {"VDD"}

# The specification's limit: 3% per rail at 1.25 times the repair-storm power, in every partition instance
LIMIT_PCT = 3.0
STORM_SCALE = 1.25

# Drop item of a signoff report, for example "0.4321 % (at most 0.5), 2.72 mV at u_x (10.5, 20.3)"
DROP_TEXT = re.compile(r"^(?P<pct>[-+\d.eE]+) % \(at most [-+\d.eE]+\), (?P<mv>[-+\d.eE]+) mV at (?P<instance>\S+) \(")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Failure(Exception):
    pass


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read_share(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        with open(path, "rb") as stream:
            share = tomllib.load(stream)["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"no [limits] ir_drop_pct in {relative(path)}: {error}")
    if not isinstance(share, (int, float)) or share <= 0:
        raise Failure(f"{relative(path)} gives ir_drop_pct as {share!r}")
    return float(share)


def read_drops(folder, level):
    """Each rail's worst drop in a level's signoff report, as (percent of the supply, mV, instance)."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"{relative(path)} cannot be read: {error}")
    if report.get("name") != level:
        raise Failure(f"{relative(path)} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{relative(path)} has no ir check; it was not run or was left out")
    drops = {}
    for rail in RAILS:
        item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            raise Failure(f"{relative(path)} has no ir item drop/{rail}")
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Failure(f"{relative(path)}: drop/{rail} gives no figure: {item.get('text', '')!r}")
        drops[rail] = (float(match["pct"]), float(match["mv"]), match["instance"])
    print(f"ir_instances: {level} report {relative(path)}, ir check {check.get('status')}, verdict {report.get('verdict')}", flush=True)
    return drops


def check_supply(drops, supply, source):
    """Hold a level's worst drops, in percent and in mV, to one supply."""
    for rail, (pct, mv, _) in drops.items():
        if pct <= 0 or abs(mv / pct * 100 - supply) > 0.01 * supply:
            raise Failure(f"{source} gives {rail} a drop of {mv:g} mV as {pct:g}%, which is not against the {supply:.1f} mV supply")


def read_voltages(folder, rail):
    """Each row of the top's solver voltage file of one rail, as (instance, volts, x, y, layer)."""
    path = Path(folder) / "ir" / f"{rail}.voltage.csv"
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames is None or [name.strip() for name in reader.fieldnames] != VOLTAGE_COLUMNS:
                raise Failure(f"{relative(path)} has the columns {reader.fieldnames}, not {VOLTAGE_COLUMNS}")
            for line, row in enumerate(reader, 2):
                if None in row or None in row.values():
                    raise Failure(f"{relative(path)} line {line} does not have {len(VOLTAGE_COLUMNS)} fields")
                row = {key.strip(): value.strip() for key, value in row.items()}
                try:
                    rows.append((row["Instance"].replace("\\", ""), float(row["Voltage"]),
                                 float(row["X location"]), float(row["Y location"]), row["Layer"]))
                except ValueError:
                    raise Failure(f"{relative(path)} line {line} does not parse: {row}")
    except OSError as error:
        raise Failure(f"{relative(path)} cannot be read: {error}")
    print(f"ir_instances: {len(rows)} {rail} voltages in {relative(path)}", flush=True)
    return rows


def top_supply(voltages, drops):
    """The supply that the top's drops are measured against. The report gives the worst VDD drop to 3 digits only,
    so the supply is that instance's voltage plus the drop, which is good to about 0.05 mV."""
    _, mv, instance = drops["VDD"]
    volts = [row[1] for row in voltages if row[0] == instance]
    if not volts:
        raise Failure(f"the top's VDD voltage file has no row of {instance}, where its report puts the worst drop")
    supply = 1000 * min(volts) + mv
    check_supply(drops, supply, "the top's report")
    return supply


def pin_drops(voltages, rail, supply):
    """The top's drop at each lane instance's supply terminal on one rail, in mV, with where the solver put it."""
    worst = {}
    for instance, volts, x, y, layer in voltages:
        if instance not in LANES:
            continue
        drop = 1000 * (supply / 1000 - volts if rail in POWER_RAILS else volts)
        if instance not in worst or drop > worst[instance][0]:
            worst[instance] = (drop, (x, y, layer))
    if missing := [lane for lane in LANES if lane not in worst]:
        raise Failure(f"the top's {rail} voltage file has no row of {', '.join(missing)}")
    return worst


def verdict(value, limit):
    return "pass" if value <= limit else "FAIL"


def rst_table(rows, supply, top_share, lane_share):
    lines = [f".. list-table:: Static IR drop per lane instance and rail (supply {supply:.0f} mV)",
             "   :header-rows: 1",
             "",
             "   * - Instance",
             "     - Rail",
             f"     - Top to lane pins (share {top_share:g}%)",
             f"     - Inside the lane (share {lane_share:g}%)",
             "     - Sum at storm power",
             f"     - At {STORM_SCALE:g} x storm power (limit {LIMIT_PCT:g}%)"]
    for row in rows:
        lines += [f"   * - ``{row['lane']}``",
                  f"     - {row['rail']}",
                  f"     - {row['top_mv']:.2f} mV ({row['top_pct']:.2f}%)",
                  f"     - {row['lane_mv']:.2f} mV ({row['lane_pct']:.2f}%)",
                  f"     - {row['sum_pct']:.2f}%",
                  f"     - {row['scaled_pct']:.2f}%"]
    return "\n".join(lines) + "\n"


def measure(arguments):
    top_share = read_share("rohcd")
    lane_share = read_share("rohcd_lane")
    print(f"ir_instances: shares {top_share:g}% top and {lane_share:g}% lane at storm power, "
          f"limit {LIMIT_PCT:g}% at {STORM_SCALE:g} times it", flush=True)
    if (top_share + lane_share) * STORM_SCALE > LIMIT_PCT + 1e-9:
        raise Failure(f"the shares add up to {(top_share + lane_share) * STORM_SCALE:.3g}% at {STORM_SCALE:g} times storm power, over {LIMIT_PCT:g}%")

    # Read both levels' worst drops and the supply they are measured against
    top_drops = read_drops(arguments.top, "rohcd")
    lane_drops = read_drops(arguments.lane, "rohcd_lane")
    voltages = {rail: read_voltages(arguments.top, rail) for rail in RAILS}
    supply = top_supply(voltages["VDD"], top_drops)
    check_supply(lane_drops, supply, "the lane's report, which must be run at the top's corner,")
    print(f"ir_instances: supply {supply:.1f} mV", flush=True)

    # Add the top's drop at each lane's pins to the lane's own drop
    rows = []
    for rail in RAILS:
        pins = pin_drops(voltages[rail], rail, supply)
        lane_pct, lane_mv, _ = lane_drops[rail]
        for lane in LANES:
            top_mv, where = pins[lane]
            top_pct = 100 * top_mv / supply
            sum_pct = top_pct + lane_pct
            rows.append({"lane": lane, "rail": rail, "top_mv": top_mv, "top_pct": top_pct, "where": where,
                         "lane_mv": lane_mv, "lane_pct": lane_pct, "sum_pct": sum_pct, "scaled_pct": STORM_SCALE * sum_pct})

    # Print the table and judge every figure
    failed = 0
    header = f"{'instance':9} {'rail':4} {'top mV':>7} {'top %':>6} {'lane mV':>8} {'lane %':>6} {'sum %':>6} {'x' + format(STORM_SCALE, 'g') + ' %':>7}  result"
    print(header)
    for row in rows:
        results = [verdict(row["top_pct"], top_share), verdict(row["lane_pct"], lane_share),
                   verdict(row["scaled_pct"], LIMIT_PCT)]
        failed += results.count("FAIL")
        x, y, layer = row["where"]
        print(f"{row['lane']:9} {row['rail']:4} {row['top_mv']:7.2f} {row['top_pct']:6.2f} {row['lane_mv']:8.2f} {row['lane_pct']:6.2f} "
              f"{row['sum_pct']:6.2f} {row['scaled_pct']:7.2f}  top {results[0]}, lane {results[1]}, limit {results[2]} "
              f"(supply terminal node on {layer} at {x:g}, {y:g})")
    worst = max(rows, key=lambda row: row["scaled_pct"])
    print(f"ir_instances: worst {worst['scaled_pct']:.2f}% at {STORM_SCALE:g} times storm power, {worst['lane']} {worst['rail']}, "
          f"against {LIMIT_PCT:g}%")
    print("ir_instances: note: the SRAM power is the specification's estimate on abstract models, so every figure is an estimate")
    if arguments.rst:
        Path(arguments.rst).write_text(rst_table(rows, supply, top_share, lane_share))
        print(f"ir_instances: wrote {relative(arguments.rst)}")
    print(f"ir_instances: {len(rows) * 3} comparisons, {failed} failed")
    print("ir_instances: PASS" if not failed else "ir_instances: FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="IR drop of each lane instance, top and lane levels added, per rail")
    parser.add_argument("--top", default=str(ROOT / "build" / "signoff" / "rohcd"), help="the top's signoff output folder")
    parser.add_argument("--lane", default=str(ROOT / "build" / "signoff" / "rohcd_lane"), help="the lane's signoff output folder")
    parser.add_argument("--rst", help="also write the results as a reStructuredText table")
    arguments = parser.parse_args()
    try:
        return measure(arguments)
    except Failure as error:
        print(f"ir_instances: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
