#!/usr/bin/env python3
# Self-test of the netlist scan and BIST simulations on bad inputs

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
import scan_shift  # noqa: E402
from netlist_sim import CheckError  # noqa: E402

ROOT = netlist_sim.ROOT
SCAN = ROOT / "scripts" / "scan_shift.py"
BIST = ROOT / "scripts" / "bist_netlist.py"

# Chains and places of the faults put into the lane netlist, and of a lockup latch, which must not count
LATCHED_CHAIN, LATCHED_AT = 1, 300
DRIVEN_CHAIN, DRIVEN_AT = 2, 500
SWAPPED_CHAIN, SWAPPED_AT = 0, 40
BROKEN_CHAIN, BROKEN_AT = 3, 100
MOVED_FROM, MOVED_TO, MOVED_AT = 5, 6, 200

# Stuck read bits in the SRAM models, and the SRAMs whose BIST must then fail
TOP_SRAMS = ["top payload 0", "top payload 1", "top tag FIFO"]
LANE_SRAMS = [f"lane {lane} {name}" for lane in range(4) for name in ("static", "current", "older")]
FAULTS = [
    ("fakeram_256x64_stuck_bit=5", [f"lane {lane} older" for lane in range(4)]),
    ("fakeram_256x128_stuck_bit=100", [f"lane {lane} {name}" for lane in range(4) for name in ("static", "current")]),
    ("fakeram7_256x256_stuck_bit=200", ["top payload 0", "top payload 1"]),
    ("fakeregfile_64x64_stuck_bit=7", ["top tag FIFO"]),
]


def log(message):
    print(f"netlist_selftest: {message}", flush=True)


class Outcome:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if condition:
            log(f"seen: {message}")
        else:
            log(f"MISSED: {message}")
            self.misses.append(message)


def run_check(name, command, out, environment=None):
    # Run one check on a bad input and keep its output
    log_path = out / f"{name}.log"
    log(f"{name}: {' '.join(str(word) for word in command[1:])}, log in {log_path}")
    with open(log_path, "w") as handle:
        process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                 env=environment or os.environ, timeout=3600)
    text = log_path.read_text(errors="replace")
    lines = text.splitlines()
    for line in [line for line in lines if "SRAM fails" in line] + lines[-1:]:
        print(f"  {line.strip()}", flush=True)
    return process.returncode, text


def connection(text, instance, pin):
    # Find the span of one pin's net in an instance statement
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    found = re.compile(r"\." + pin + r"\(\s*(\\\S+\s*|[^)]*?)\s*\)").search(text, start.end(), end)
    if found is None:
        raise CheckError(f"{instance} has no pin {pin}")
    return found.start(1), found.end(1), found.group(1).strip()


def rewire(text, changes):
    # Apply pin changes given as (instance, pin, new net text), last position first
    spans = []
    for instance, pin, net in changes:
        begin, end, _ = connection(text, instance, pin)
        spans.append((begin, end, net if not net.startswith("\\") else net + " "))
    for begin, end, net in sorted(spans, reverse=True):
        text = text[:begin] + net + text[end:]
    return text


def faulty_lane(netlist, destination):
    # Swap two cells of one chain, break a second, move a flop between two more, drive a scan net twice
    # and add a lockup latch
    module = netlist_sim.parse_modules(netlist)[scan_shift.LANE]
    library = netlist_sim.Library()
    tracer = scan_shift.Tracer(module, library, {})
    raw = {scan_shift.clean_name(instance.name): instance.name for instance in module.instances}
    faulted = (LATCHED_CHAIN, DRIVEN_CHAIN, SWAPPED_CHAIN, BROKEN_CHAIN, MOVED_FROM, MOVED_TO)
    chains = {index: tracer.trace(index) for index in faulted}
    for index, chain in chains.items():
        if chain.error or chain.latches:
            raise CheckError(f"chain {index} of {netlist} cannot take a fault: {chain.error or 'it has latches'}")
    text = Path(netlist).read_text(errors="replace")

    def flop(index, position):
        return raw[chains[index].flops[position]]

    def net(instance, pin):
        return connection(text, instance, pin)[2]

    # Swap B and C in A, B, C, D, so that the chain runs A, C, B, D
    second, third, fourth = (flop(SWAPPED_CHAIN, SWAPPED_AT + offset) for offset in (1, 2, 3))
    changes = [(third, "SI", net(second, "SI")), (second, "SI", net(fourth, "SI")), (fourth, "SI", net(third, "SI"))]

    # Tie one scan input low
    changes.append((flop(BROKEN_CHAIN, BROKEN_AT), "SI", "1'b0"))

    # Take X out of W, X, Y and put it between P and Q
    moved, after_moved = flop(MOVED_FROM, MOVED_AT), flop(MOVED_FROM, MOVED_AT + 1)
    target = flop(MOVED_TO, MOVED_AT)
    changes += [(after_moved, "SI", net(moved, "SI")), (moved, "SI", net(target, "SI")),
                (target, "SI", net(moved, "QN"))]

    # Put a lockup latch, open while the clock is low, in front of one scan input
    latched = flop(LATCHED_CHAIN, LATCHED_AT)
    changes.append((latched, "SI", "selftest_lockup_q"))
    extra = (f" wire selftest_lockup_q;\n DLLx1_ASAP7_75t_R selftest_lockup (.D({net(latched, 'SI')} ), .CLK(clk),\n"
             f"    .Q(selftest_lockup_q));\n")

    # Give one scan input net a second driver
    driven = net(flop(DRIVEN_CHAIN, DRIVEN_AT), "SI")
    extra += f" TIEHIx1_ASAP7_75t_R selftest_tie (.H({driven} ));\n"
    text = rewire(text, changes)
    end = text.rindex("endmodule")
    Path(destination).write_text(text[:end] + extra + text[end:])
    log(f"wrote {destination}: chain {SWAPPED_CHAIN} with two flops swapped, chain {BROKEN_CHAIN} "
        f"with a scan input tied low, a flop moved from chain {MOVED_FROM} to chain {MOVED_TO}, "
        f"a second driver in chain {DRIVEN_CHAIN} and a lockup latch in chain {LATCHED_CHAIN}")
    return driven


def scan_cases(arguments, out, outcome):
    base = [sys.executable, str(SCAN), "rohcd_lane", "--threads", str(arguments.threads)]

    # A netlist with faults in five chains and a lockup latch in a sixth
    faulty = out / "rohcd_lane_faulty.v"
    driven = faulty_lane(arguments.lane_netlist, faulty)
    status, text = run_check("scan_faults", base + ["--netlist", str(faulty), "--report", arguments.lane_report,
                                                    "--out", str(out / "faults")], out)
    outcome.expect(status == 1, "the scan check fails on the faulty netlist")
    outcome.expect(re.search(rf"chain {SWAPPED_CHAIN}: order differs from the report at flop {SWAPPED_AT + 2}", text),
                   f"chain {SWAPPED_CHAIN} fails on its swapped flops")
    outcome.expect(re.search(rf"chain {BROKEN_CHAIN}:.*does not shift: FAIL", text)
                   and re.search(rf"chain {BROKEN_CHAIN}: broken after", text),
                   f"chain {BROKEN_CHAIN} fails on its broken scan input, in the trace and in the shift")
    length = scan_shift.read_report(arguments.lane_report)[LATCHED_CHAIN]["length"]
    outcome.expect(re.search(rf"chain {LATCHED_CHAIN}: report {length}, {length} flops traced, 1 lockup latch, "
                             rf"shifts {length} cycles", text),
                   f"chain {LATCHED_CHAIN} shifts through its lockup latch without a cycle more")
    outcome.expect(f"chain {DRIVEN_CHAIN}: net {driven} of rohcd_lane has 2 drivers" in text,
                   f"chain {DRIVEN_CHAIN} fails on the net with two drivers")
    for index, change in ((MOVED_FROM, -1), (MOVED_TO, 1)):
        outcome.expect(re.search(rf"chain {index}: shift length \d+ differs from the report's", text),
                       f"chain {index} fails on the length that the moved flop changed by {change:+d}")

    # Inputs that are missing or broken, and runs that cannot finish
    good = ["--netlist", arguments.lane_netlist, "--report", arguments.lane_report]
    status, text = run_check("scan_no_netlist", base + ["--netlist", str(out / "missing.v"), "--report",
                                                        arguments.lane_report, "--out", str(out / "missing")], out)
    outcome.expect(status == 1 and "netlist" in text and "is missing" in text, "a missing netlist fails")
    bad_report = out / "scan_chains_bad.txt"
    bad_report.write_text(Path(arguments.lane_report).read_text() + "chains end here\n")
    status, text = run_check("scan_bad_report", base + ["--netlist", arguments.lane_netlist, "--report",
                                                        str(bad_report), "--out", str(out / "bad_report")], out)
    outcome.expect(status == 1 and "is not understood" in text, "a report line that is not understood fails")
    broken = out / "rohcd_lane_syntax.v"
    spare = "module spare (a);\n input a;\n wire;\nendmodule\n"
    broken.write_text(Path(arguments.lane_netlist).read_text(errors="replace") + spare)
    status, text = run_check("scan_compile_error", base + ["--netlist", str(broken), "--report", arguments.lane_report,
                                                           "--out", str(out / "compile_error")], out)
    outcome.expect(status == 1 and "Verilator ended with status" in text, "a netlist that does not compile fails")
    status, text = run_check("scan_timeout", base + good + ["--out", str(out / "timeout"), "--build-timeout", "5"],
                             out)
    outcome.expect(status == 1 and "timed out" in text, "a build past its time-out fails")
    empty = out / "empty_path"
    empty.mkdir()
    environment = dict(os.environ, PATH=str(empty))
    status, text = run_check("scan_no_tool", base + good + ["--out", str(out / "no_tool")], out, environment)
    outcome.expect(status == 1 and "verilator is not on PATH" in text, "a missing simulator fails")


def bist_cases(arguments, out, outcome):
    base = [sys.executable, str(BIST), "--netlist", arguments.netlist, "--lane-netlist", arguments.lane_netlist,
            "--out", str(out / "bist"), "--threads", str(arguments.threads)]

    # One stuck read bit in each kind of SRAM model
    for plusarg, failing in FAULTS:
        macro = plusarg.split("_stuck")[0]
        status, text = run_check(f"bist_{macro}", base + ["--name", macro, "--plusarg", plusarg], out)
        outcome.expect(status == 1, f"BIST fails with {plusarg}")
        failed = set(re.findall(r"bist: FAIL \[\d+\] (.*) SRAM fails", text))
        passed = set(re.findall(r"bist: (.*) SRAM passes", text))
        outcome.expect(failed == set(failing), f"with {plusarg} exactly these fail: {', '.join(failing)}")
        outcome.expect(passed == set(TOP_SRAMS + LANE_SRAMS) - set(failing), f"with {plusarg} the other SRAMs pass")

    # A missing lane and a run past its time-out
    status, text = run_check("bist_no_lane", [sys.executable, str(BIST), "--netlist", arguments.netlist,
                                              "--lane-netlist", str(out / "missing.v"), "--out", str(out / "bist")],
                             out)
    outcome.expect(status == 1 and "is missing" in text, "BIST without the lane netlist fails")
    status, text = run_check("bist_timeout", base + ["--name", "timeout", "--timeout", "1"], out)
    outcome.expect(status == 1 and "timed out" in text, "a BIST run past its time-out fails")


def main():
    parser = argparse.ArgumentParser(description="Show the netlist simulations failing on bad inputs")
    parser.add_argument("--netlist", required=True, help="the top netlist")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-report", required=True, help="the lane's scan_chains.txt")
    parser.add_argument("--out", default=str(ROOT / "build" / "netlist_sim" / "selftest"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    outcome = Outcome()
    try:
        scan_cases(arguments, out, outcome)
        bist_cases(arguments, out, outcome)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        log(f"FAIL the self-test could not run: {error}")
        return 1
    if outcome.misses:
        log(f"FAIL {len(outcome.misses)} expected failures were not seen")
        return 1
    log("PASS every bad input made its check fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
