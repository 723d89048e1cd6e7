#!/usr/bin/env bash
# IR per instance against planted faults
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1
out=build/checks/ir_instances_selftest
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "ir_instances selftest: FAIL $*"
  exit 1
}

# Write both levels' outputs in signoff's formats, at 700 mV, then one copy per fault
python3 - "$out" <<'EOF' || fail "the inputs could not be written"
import json
import shutil
import sys
from pathlib import Path

out = Path(sys.argv[1])


def level(folder, name, items, voltages):
    folder.mkdir(parents=True)
    report = {"name": name, "verdict": "OPEN", "checks": {"ir": {"status": "pass", "items": [
        {"name": f"drop/{rail}", "status": "pass", "text": text} for rail, text in items.items()]}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    (folder / "ir").mkdir()
    for rail, rows in voltages.items():
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        lines += [f"{instance},{rail},M1,{x:.4f},{y:.4f},{volts:.6f}" for instance, x, y, volts in rows]
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")


def top_rows(vdd, vss):
    cells = [("u_join.high_line_n\\[252\\]_reg", 274.887, 17.55)]
    lanes = [("u_lane0", 78.468, 104.564), ("u_lane1", 78.468, 246.436), ("u_lane2", 185.364, 104.564), ("u_lane3", 185.364, 246.436)]
    return {"VDD": [(name, x, y, 0.688) for name, x, y in cells] + [(name, x, y, volts) for (name, x, y), volts in zip(lanes, vdd)],
            "VSS": [(name, x, y, 0.011) for name, x, y in cells] + [(name, x, y, volts) for (name, x, y), volts in zip(lanes, vss)]}


top_items = {"VDD": "1.7143 % (at most 1.9), 12 mV at u_join.high_line_n[252]_reg (274.887, 17.55)",
             "VSS": "1.5714 % (at most 1.9), 11 mV at u_join.high_line_n[252]_reg (274.887, 17.55)"}
lane_items = {"VDD": "0.3 % (at most 0.5), 2.1 mV at u_core (50, 60)",
              "VSS": "0.25714 % (at most 0.5), 1.8 mV at u_core (50, 60)"}
level(out / "good" / "rohcd", "rohcd", top_items, top_rows([0.690, 0.6905, 0.691, 0.6915], [0.010, 0.0095, 0.009, 0.0085]))
level(out / "good" / "rohcd_lane", "rohcd_lane", lane_items, {"VDD": [], "VSS": []})

# Plant one fault in each copy
faults = {
    "top_over_share": lambda case: level_edit(case / "rohcd" / "ir" / "VDD.voltage.csv", "u_lane2,VDD,M1,185.3640,104.5640,0.691000", "u_lane2,VDD,M1,185.3640,104.5640,0.686000"),
    "lane_over_share": lambda case: level_edit(case / "rohcd_lane" / "report.json", "0.3 % (at most 0.5), 2.1 mV", "0.6 % (at most 0.5), 4.2 mV"),
    "missing_file": lambda case: (case / "rohcd" / "ir" / "VSS.voltage.csv").unlink(),
    "missing_lane_row": lambda case: level_edit(case / "rohcd" / "ir" / "VSS.voltage.csv", "u_lane3,", "u_lane9,"),
    "unparsed_voltage": lambda case: level_edit(case / "rohcd" / "ir" / "VDD.voltage.csv", "0.690500", "n/a"),
    "other_supply": lambda case: level_edit(case / "rohcd_lane" / "report.json", "0.3 % (at most 0.5), 2.1 mV", "0.33333 % (at most 0.5), 2.1 mV"),
    "worst_row_missing": lambda case: level_edit(case / "rohcd" / "ir" / "VDD.voltage.csv", "u_join.", "u_other."),
    "short_row": lambda case: level_edit(case / "rohcd" / "ir" / "VSS.voltage.csv", "u_lane1,VSS,M1,", "u_lane1,VSS,"),
    "errored_check": lambda case: level_edit(case / "rohcd_lane" / "report.json", "0.25714 % (at most 0.5), 1.8 mV at u_core (50, 60)", "VSS has no block pin and no power.sources"),
}


def level_edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"{old!r} is not in {path}")
    path.write_text(text.replace(old, new, 1))


for name, plant in faults.items():
    shutil.copytree(out / "good", out / name)
    plant(out / name)
(out / "faults.txt").write_text("\n".join(faults) + "\n")
EOF

# Run on the good inputs, which must pass with the figures worked out by hand
echo "ir_instances selftest: good inputs, log in $out/good.log"
python3 scripts/ir_instances.py --top "$out/good/rohcd" --lane "$out/good/rohcd_lane" > "$out/good.log" 2>&1
status=$?
[ $status -eq 0 ] || { cat "$out/good.log"; fail "the good inputs ended with status $status"; }
grep -E "^u_lane0 +VDD +10\.00 +1\.43 +2\.10 +0\.30 +1\.73 +2\.16 " "$out/good.log" || fail "u_lane0 VDD is not 10.00 mV + 2.10 mV, 2.16% at 1.25 times"
grep -E "^u_lane3 +VSS +8\.50 +1\.21 +1\.80 +0\.26 +1\.47 +1\.84 " "$out/good.log" || fail "u_lane3 VSS is not 8.50 mV + 1.80 mV, 1.84% at 1.25 times"

# Run on each faulty copy, which must fail
missed=0
while read -r fault; do
  python3 scripts/ir_instances.py --top "$out/$fault/rohcd" --lane "$out/$fault/rohcd_lane" > "$out/$fault.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^ir_instances: FAIL" "$out/$fault.log"; then
    echo "  caught $fault: $(grep -m1 -E 'FAIL' "$out/$fault.log")"
  else
    echo "  missed $fault: status $status"
    missed=$((missed + 1))
  fi
done < "$out/faults.txt"
[ $missed -eq 0 ] || fail "$missed planted faults passed"
echo "ir_instances selftest: PASS, every planted fault failed the check"
