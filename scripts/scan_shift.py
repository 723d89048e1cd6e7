#!/usr/bin/env python3
# Scan shift simulation of a level's netlist

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import CheckError, clean_name  # noqa: E402

ROOT = netlist_sim.ROOT
BENCH = ROOT / "tb" / "netlist" / "rohcd_scan_tb.sv"
LANE = "rohcd_lane"
TOP = "rohcd"
SCAN_PORTS = {LANE: 8, TOP: 40}

# Compare at least this many bits of every chain, and measure lengths up to that far past the longest
COMPARED_BITS = 256


def log(message):
    print(f"scan_shift: {message}", flush=True)


def read_report(path):
    # Read the chains of a scan report: own chains with their flops in order, and joined block chains
    netlist_sim.require_file(path, "scan report")
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        own = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line)
        block = re.fullmatch(r"chain (\d+) block (\S+) chain (\d+)", line)
        if own:
            current = {"clock": own.group(2), "length": int(own.group(3)), "flops": []}
            chains[int(own.group(1))] = current
        elif block:
            chains[int(block.group(1))] = {"block": block.group(2), "block_chain": int(block.group(3))}
            current = None
        elif line.startswith("  ") and line.strip() and current is not None:
            current["flops"].append(clean_name(line.strip()))
        elif line.strip():
            raise CheckError(f"{path} line {number} is not understood: {line.strip()}")
    for index, chain in chains.items():
        if "flops" in chain and len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


class Chain:
    def __init__(self):
        self.flops = []
        self.segments = []
        self.latches = 0
        self.inverted = 0
        self.length = 0
        self.end = None
        self.error = None
        self.notes = []


class Tracer:
    # Follow chains through one module's netlist, from scan_in to scan_out, through buffers,
    # inverters, lockup latches and the chains of block instances
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.connectivity = netlist_sim.Connectivity(module, library)
        self.instances = {clean_name(instance.name): instance for instance in module.instances}
        self.block_chains = {}
        self.clock_roots = {}

    def sinks(self, key):
        found = []
        stack = [(key, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.connectivity.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        found.append(("port", load[1], parity))
                    continue
                if load[0] == "assign":
                    stack.append((load[1], parity))
                    continue
                instance, pin = load[1], load[2]
                base = netlist_sim.cell_base(instance.cell)
                pins = self.connectivity.pins[instance.name]
                if base in self.library.buffers and pin == "A":
                    stack.append((pins.get("Y"), parity))
                elif base in self.library.inverters and pin == "A":
                    stack.append((pins.get("Y"), parity ^ 1))
                elif base in self.library.scan_flops and pin == "SI":
                    found.append(("flop", instance, parity))
                elif base in self.library.latches and pin == "D":
                    found.append(("latch", instance, parity))
                elif base in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, parity, int(pin[8:-1])))
        return found

    def clock_root(self, key):
        # Trace a clock net back through buffers, inverters and clock gates to its port
        start = key
        for _ in range(200):
            if key in self.clock_roots:
                break
            drivers = self.connectivity.drivers.get(key, [])
            if len(drivers) != 1:
                self.clock_roots[key] = None
                break
            driver = drivers[0]
            if driver[0] == "port":
                self.clock_roots[key] = driver[1]
                break
            if driver[0] == "assign":
                key = driver[1]
                continue
            instance = driver[1]
            pins = self.connectivity.pins[instance.name]
            base = netlist_sim.cell_base(instance.cell)
            if base in self.library.buffers or base in self.library.inverters:
                key = pins.get("A")
            elif base.startswith("ICG"):
                key = pins.get("CLK")
            else:
                self.clock_roots[key] = None
                break
        root = self.clock_roots.get(key)
        self.clock_roots[start] = root
        return root

    def note_drivers(self, chain, key):
        drivers = self.connectivity.drivers.get(key, [])
        if len(drivers) > 1:
            chain.notes.append(f"net {key} of {self.module.name} has {len(drivers)} drivers")

    def trace(self, index):
        chain = Chain()
        net = f"scan_in[{index}]"
        seen = set()
        last = f"scan_in[{index}]"
        while True:
            self.note_drivers(chain, net)
            found = self.sinks(net)
            if not found:
                chain.error = f"broken after {last}: its net reaches no scan input and no scan output"
                return chain
            if len(found) > 1:
                names = ", ".join(describe_sink(sink) for sink in found[:4])
                chain.error = f"forks after {last} into {names}"
                return chain
            sink = found[0]
            chain.inverted ^= sink[2]
            if sink[0] == "port":
                chain.end = sink[1]
                if sink[1] != f"scan_out[{index}]":
                    chain.error = f"arrives at {sink[1]}, not at scan_out[{index}]"
                self.note_drivers(chain, sink[1])
                return chain
            instance = sink[1]
            if instance.name in seen:
                chain.error = f"runs into {clean_name(instance.name)} a second time"
                return chain
            seen.add(instance.name)
            pins = self.connectivity.pins[instance.name]
            self.note_drivers(chain, pins.get({"flop": "SI", "latch": "D"}.get(sink[0], f"scan_in[{sink[-1]}]")))
            if sink[0] == "flop":
                chain.flops.append(clean_name(instance.name))
                chain.segments.append(("flop", clean_name(instance.name)))
                chain.length += 1
                chain.inverted ^= 1
                output = "QN"
            elif sink[0] == "latch":
                chain.latches += 1
                chain.segments.append(("latch", clean_name(instance.name)))
                output = "Q"
            else:
                inner = self.block_chain(instance.cell, sink[3])
                if inner.error:
                    chain.error = f"block {clean_name(instance.name)} chain {sink[3]} {inner.error}"
                    return chain
                chain.segments.append(("block", clean_name(instance.name), sink[3], inner))
                chain.length += inner.length
                chain.latches += inner.latches
                chain.inverted ^= inner.inverted
                chain.notes += [f"in {clean_name(instance.name)}, {note}" for note in inner.notes]
                output = inner.end
            net = pins.get(output)
            last = f"{clean_name(instance.name)} ({output})"
            if net is None:
                chain.error = f"broken at {last}, which is not connected"
                return chain

    def block_chain(self, cell, index):
        if (cell, index) not in self.block_chains:
            self.block_chains[(cell, index)] = self.blocks[cell].trace(index)
        return self.block_chains[(cell, index)]


def describe_sink(sink):
    if sink[0] == "port":
        return f"port {sink[1]}"
    if sink[0] == "block":
        return f"{clean_name(sink[1].name)} scan_in[{sink[3]}]"
    return f"{clean_name(sink[1].name)} ({sink[0]})"


def compare_order(traced, reported):
    # Give the first place where the netlist's order differs from the report, or None
    for position, (netlist_flop, report_flop) in enumerate(zip(traced, reported)):
        if netlist_flop != report_flop:
            differing = sum(1 for a, b in zip(traced, reported) if a != b)
            return (f"order differs from the report at flop {position + 1}: netlist {netlist_flop}, "
                    f"report {report_flop} ({differing} places differ)")
    if len(traced) != len(reported):
        return f"netlist chain has {len(traced)} flops, the report lists {len(reported)}"
    return None


def expected_chains(level, report, lane_report):
    # Combine the level's report with the lane's for the chains that run through a lane
    expected = {}
    for index in range(SCAN_PORTS[level]):
        if index not in report:
            raise CheckError(f"the scan report has no chain {index}")
        entry = report[index]
        if "block" in entry:
            if lane_report is None:
                raise CheckError(f"chain {index} runs through {entry['block']}, but no lane report was given")
            if entry["block_chain"] not in lane_report:
                raise CheckError(f"the lane report has no chain {entry['block_chain']}")
            inner = lane_report[entry["block_chain"]]
            expected[index] = dict(inner, block=entry["block"], block_chain=entry["block_chain"])
        else:
            expected[index] = entry
    extra = sorted(set(report) - set(range(SCAN_PORTS[level])))
    if extra:
        raise CheckError(f"the scan report names chains {extra} beyond the {SCAN_PORTS[level]} scan ports")
    return expected


def structural_check(chain, entry, tracer):
    # Hold a traced chain to its report entry and its clock
    problems = list(chain.notes)
    if chain.error:
        return problems + [chain.error]
    if "block" in entry:
        blocks = [segment for segment in chain.segments if segment[0] == "block"]
        own = [segment for segment in chain.segments if segment[0] == "flop"]
        if len(blocks) != 1 or own:
            return problems + [f"should run through {entry['block']} only, but holds {len(own)} own flops "
                               f"and {len(blocks)} block chains"]
        _, name, block_index, inner = blocks[0]
        if name != entry["block"] or block_index != entry["block_chain"]:
            problems.append(f"runs through {name} chain {block_index}, the report gives "
                            f"{entry['block']} chain {entry['block_chain']}")
        flops = inner.flops
    else:
        flops = chain.flops
        clocks = set()
        for flop in flops:
            instance = tracer.instances[flop]
            clocks.add(tracer.clock_root(tracer.connectivity.pins[instance.name].get("CLK")))
        if clocks != {entry["clock"]}:
            problems.append(f"flops clocked from {sorted(str(clock) for clock in clocks)}, "
                            f"the report gives {entry['clock']}")
    if chain.length != entry["length"]:
        problems.append(f"{chain.length} flops in the netlist, {entry['length']} in the report")
    order = compare_order(flops, entry["flops"])
    if order:
        problems.append(order)
    return problems


def measure(inputs, outputs):
    # Find the delay and polarity with which scan_out repeats scan_in, comparing every bit after the delay
    flipped = inputs.translate(str.maketrans("01", "10"))
    count = len(inputs)
    for delay in range(0, count - COMPARED_BITS + 1):
        if outputs[delay:] == inputs[:count - delay]:
            return delay, 0
        if outputs[delay:] == flipped[:count - delay]:
            return delay, 1
    return None


def read_response(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not all(re.fullmatch(r"[0-9a-f]+", word) for word in words):
            raise CheckError(f"{path} line {number} is not understood: {line}")
        scan_in, scan_out = int(words[0], 16), int(words[1], 16)
        for chain in range(chains):
            inputs[chain].append("1" if scan_in >> chain & 1 else "0")
            outputs[chain].append("1" if scan_out >> chain & 1 else "0")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=[LANE, TOP])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--lane-netlist", help="the lane netlist linked into the top")
    parser.add_argument("--lane-report", help="the lane's scan_chains.txt")
    parser.add_argument("--out", default=str(ROOT / "build" / "netlist_sim"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out) / f"scan_{arguments.level}"
    out.mkdir(parents=True, exist_ok=True)
    try:
        failures, netlist_problems = run(arguments, out)
    except CheckError as error:
        log(f"FAIL {arguments.level}: {error}")
        return 1
    chains = SCAN_PORTS[arguments.level]
    if failures or netlist_problems:
        failed = ", ".join(str(index) for index in failures) or "none"
        log(f"FAIL {arguments.level}: {len(failures)} of {chains} chains fail ({failed}), "
            f"{netlist_problems} net bits with more than one driver")
        return 1
    log(f"PASS {arguments.level}: all {chains} chains shift as the report gives them")
    return 0


def run(arguments, out):
    level = arguments.level
    netlist_sim.require_tool(os.environ.get("VERILATOR", "verilator"))
    netlist_sim.require_file(BENCH, "bench")
    netlist_sim.require_file(arguments.netlist, "netlist")
    report = read_report(arguments.report)
    lane_report = None
    if level == TOP:
        if not arguments.lane_netlist or not arguments.lane_report:
            raise CheckError("the top needs --lane-netlist and --lane-report")
        netlist_sim.require_file(arguments.lane_netlist, "lane netlist")
        lane_report = read_report(arguments.lane_report)
    expected = expected_chains(level, report, lane_report)

    # Read the netlists and trace every chain
    log(f"reading {arguments.netlist}")
    modules = netlist_sim.parse_modules(arguments.netlist)
    if level not in modules:
        raise CheckError(f"{arguments.netlist} defines no module {level}")
    library = netlist_sim.Library()
    blocks = {}
    problems = {}
    global_problems = []
    if level == TOP:
        log(f"reading {arguments.lane_netlist}")
        lane_modules = netlist_sim.parse_modules(arguments.lane_netlist)
        if LANE not in lane_modules:
            raise CheckError(f"{arguments.lane_netlist} defines no module {LANE}")
        library = netlist_sim.Library([lane_modules[LANE]])
        blocks[LANE] = Tracer(lane_modules[LANE], library, {})
        global_problems += netlist_sim.driver_conflicts(blocks[LANE].connectivity)
    tracer = Tracer(modules[level], library, blocks)
    global_problems += netlist_sim.driver_conflicts(tracer.connectivity)
    chains = {}
    for index in range(SCAN_PORTS[level]):
        chains[index] = tracer.trace(index)
        problems[index] = structural_check(chains[index], expected[index], tracer)

    # Shift a random pattern through all chains at once
    longest = max(entry["length"] for entry in expected.values())
    cycles = longest + 2 * COMPARED_BITS
    sources = [str(BENCH)] + netlist_sim.model_sources()
    prepared = out / f"{level}.v"
    netlist_sim.prepare_netlist(arguments.netlist, prepared)
    sources.append(str(prepared))
    if level == TOP:
        prepared_lane = out / f"{LANE}.v"
        netlist_sim.prepare_netlist(arguments.lane_netlist, prepared_lane)
        sources.append(str(prepared_lane))
    defines = ["SCAN_TOP"] if level == TOP else []
    binary = netlist_sim.verilator_build("rohcd_scan_tb", sources, out / "obj", arguments.threads,
                                         arguments.build_timeout, log, defines, [LANE] if level == TOP else [])
    response = out / "response.txt"
    if response.exists():
        response.unlink()
    lines = netlist_sim.simulate(binary, [f"+cycles={cycles}", f"+response={response}",
                                          f"+seed={arguments.seed}", "+verilator+rand+reset+2",
                                          f"+verilator+seed+{arguments.seed}"],
                                 out / "simulation.log", arguments.timeout, log)
    if "scan bench: done" not in lines:
        raise CheckError("the bench did not finish")
    inputs, outputs = read_response(response, SCAN_PORTS[level])
    if len(inputs[0]) != cycles:
        raise CheckError(f"the bench recorded {len(inputs[0])} cycles, not {cycles}")

    # Judge each chain by its shifted length and polarity, then by the report and the trace
    failures = []
    for index in range(SCAN_PORTS[level]):
        entry = expected[index]
        chain = chains[index]
        found = measure(inputs[index], outputs[index])
        where = f" through {entry['block']} chain {entry['block_chain']}" if "block" in entry else ""
        traced = f"{chain.length} flops traced" if not chain.error else "not traced"
        latches = f", {chain.latches} lockup latch{'es' if chain.latches > 1 else ''}" if chain.latches else ""
        if found is None:
            shifted = "does not shift"
            problems[index].append("scan_out does not repeat scan_in at any length or polarity")
        else:
            delay, inverted = found
            shifted = f"shifts {delay} cycles {'inverted' if inverted else 'true'}"
            if delay != entry["length"]:
                problems[index].append(f"shift length {delay} differs from the report's {entry['length']}")
            if not chain.error and inverted != chain.inverted:
                problems[index].append(f"polarity {'inverted' if inverted else 'true'} differs from the "
                                       f"{'inverting' if chain.inverted else 'true'} path traced")
        verdict = "FAIL" if problems[index] else "pass"
        log(f"chain {index}{where}: report {entry['length']}, {traced}{latches}, {shifted}: {verdict}")
        for problem in problems[index]:
            log(f"  chain {index}: {problem}")
        if problems[index]:
            failures.append(index)
    for problem in global_problems[:10]:
        log(f"FAIL {problem}")
    if len(global_problems) > 10:
        log(f"FAIL and {len(global_problems) - 10} more net bits with more than one driver")
    return failures, len(global_problems)






if __name__ == "__main__":
    sys.exit(main())
