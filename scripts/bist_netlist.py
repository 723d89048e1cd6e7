#!/usr/bin/env python3
# Memory BIST simulation of the top netlist with its lanes

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import CheckError, clean_name  # noqa: E402

ROOT = netlist_sim.ROOT
BENCH = ROOT / "tb" / "netlist" / "rohcd_bist_tb.sv"
LANE = "rohcd_lane"
TOP = "rohcd"
LANE_INSTANCES = 4

# SRAM macros of each level, as the plan places them
TOP_MACROS = {"fakeram7_256x256": 2, "fakeregfile_64x64": 1}
LANE_MACROS = {"fakeram_256x128": 2, "fakeram_256x64": 1}


def log(message):
    print(f"bist_netlist: {message}", flush=True)


def count_cells(module, names):
    counts = {name: 0 for name in names}
    for instance in module.instances:
        if instance.cell in counts:
            counts[instance.cell] += 1
    return counts


def check_structure(top, lane, library):
    # Hold the netlists to the 15 SRAMs and 4 lanes, and to one driver on every net bit
    lanes = count_cells(top, [LANE])[LANE]
    if lanes != LANE_INSTANCES:
        raise CheckError(f"the top holds {lanes} instances of {LANE}, not {LANE_INSTANCES}")
    for module, expected in ((top, TOP_MACROS), (lane, LANE_MACROS)):
        counts = count_cells(module, expected)
        for macro, count in expected.items():
            if counts[macro] != count:
                raise CheckError(f"{module.name} holds {counts[macro]} {macro}, not {count}")
    sram_count = sum(TOP_MACROS.values()) + LANE_INSTANCES * sum(LANE_MACROS.values())
    log(f"{sram_count} SRAMs in the netlists: " + ", ".join(
        clean_name(instance.name) for instance in top.instances if instance.cell in TOP_MACROS)
        + f", and {sum(LANE_MACROS.values())} in each of the {LANE_INSTANCES} lanes")
    conflicts = []
    for module in (lane, top):
        conflicts += netlist_sim.driver_conflicts(netlist_sim.Connectivity(module, library))
    for conflict in conflicts[:10]:
        log(f"FAIL {conflict}")
    if len(conflicts) > 10:
        log(f"FAIL and {len(conflicts) - 10} more net bits with more than one driver")
    return len(conflicts)


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the ring on the top netlist")
    parser.add_argument("--netlist", required=True, help="the top netlist")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "netlist_sim"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="a plusarg for the models, for example fakeram_256x64_stuck_bit=5")
    parser.add_argument("--name", default="bist", help="the run's folder under --out")
    arguments = parser.parse_args()

    out = Path(arguments.out) / arguments.name
    out.mkdir(parents=True, exist_ok=True)
    try:
        problems, lines = run(arguments, out)
    except CheckError as error:
        log(f"FAIL {error}")
        return 1
    passed = any(line.startswith("bist: PASS") for line in lines)
    failed = any(line.startswith("bist: FAIL") for line in lines)
    if not passed and not failed:
        log("FAIL the bench ended without a verdict")
        return 1
    if failed or problems:
        log(f"FAIL memory BIST on the netlists ({'the bench failed' if failed else 'the bench passed'}, "
            f"{problems} net bits with more than one driver)")
        return 1
    log("PASS memory BIST on the netlists, all 15 SRAMs pass")
    return 0


def run(arguments, out):
    netlist_sim.require_tool(os.environ.get("VERILATOR", "verilator"))
    netlist_sim.require_file(BENCH, "bench")
    netlist_sim.require_file(arguments.netlist, "top netlist")
    netlist_sim.require_file(arguments.lane_netlist, "lane netlist")

    # Read both netlists
    log(f"reading {arguments.netlist}")
    top_modules = netlist_sim.parse_modules(arguments.netlist)
    log(f"reading {arguments.lane_netlist}")
    lane_modules = netlist_sim.parse_modules(arguments.lane_netlist)
    if TOP not in top_modules:
        raise CheckError(f"{arguments.netlist} defines no module {TOP}")
    if LANE not in lane_modules:
        raise CheckError(f"{arguments.lane_netlist} defines no module {LANE}")
    library = netlist_sim.Library([lane_modules[LANE]])
    problems = check_structure(top_modules[TOP], lane_modules[LANE], library)

    # Build the bench with the lane netlist linked into the top
    build = out.parent / "bist_build"
    build.mkdir(exist_ok=True)
    prepared_top = build / f"{TOP}.v"
    prepared_lane = build / f"{LANE}.v"
    netlist_sim.prepare_netlist(arguments.netlist, prepared_top)
    netlist_sim.prepare_netlist(arguments.lane_netlist, prepared_lane)
    sources = [str(BENCH)] + netlist_sim.model_sources() + [str(prepared_top), str(prepared_lane)]
    binary = netlist_sim.verilator_build("rohcd_bist_tb", sources, build / "obj", arguments.threads,
                                         arguments.build_timeout, log, blocks=[LANE])

    # Run BIST through the ring
    plusargs = [f"+{plusarg.lstrip('+')}" for plusarg in arguments.plusarg]
    if plusargs:
        log(f"model faults: {' '.join(plusargs)}")
    lines = netlist_sim.simulate(binary, plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                                 out / "simulation.log", arguments.timeout, log, echo="bist:")
    return problems, lines


if __name__ == "__main__":
    sys.exit(main())
