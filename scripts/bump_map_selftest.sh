#!/usr/bin/env bash
# Bump map check against planted faults
set -u -o pipefail

database=${1:-build/rohcd/pdn.odb}
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1
out=build/checks/bump_map_selftest
mkdir -p "$out"

fail() {
  echo "bump_map selftest: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "$database does not exist"
[ -f signoff/rohcd_bumps.toml ] || fail "signoff/rohcd_bumps.toml does not exist"

# Check the committed map
echo "bump_map selftest: checking signoff/rohcd_bumps.toml on $database, log in $out/built.log"
python3 scripts/bump_map.py check --odb "$database" > "$out/built.log" 2>&1
status=$?
tail -1 "$out/built.log"
[ $status -eq 0 ] || fail "the committed map fails on $database (status $status)"

# Move one VDD point onto the VSS strap 4 um east, and one VSS point off every M9 strap
python3 - "$out/faulty.toml" <<'EOF' || fail "the faults could not be planted"
import re
import sys

text = open("signoff/rohcd_bumps.toml").read()
vdd, vss = text.index("sources.VDD"), text.index("sources.VSS")
first = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]')
point = first.search(text, vdd)
moved = f'["M9", {float(point[1]) + 4:.3f}, {point[2]}]'
text = text[:point.start()] + moved + text[point.end():]
point = first.search(text, text.index("sources.VSS"))
off = f'["M9", {float(point[1]) + 2.5:.3f}, {point[2]}]'
text = text[:point.start()] + off + text[point.end():]
open(sys.argv[1], "w").write(text)
print(f"bump_map selftest: planted VDD {moved} and VSS {off}")
EOF

# Check the faulty copy, which must fail on both planted points
echo "bump_map selftest: checking the faulty copy, log in $out/faulty.log"
python3 scripts/bump_map.py check --odb "$database" --bumps "$out/faulty.toml" > "$out/faulty.log" 2>&1
status=$?
[ $status -eq 1 ] || fail "the check ended with status $status on the faulty copy, not 1"
grep -E "FAIL source/VDD/.*on VSS" "$out/faulty.log" || fail "the VDD point on a VSS strap was not shown"
grep -E "FAIL source/VSS/.*lies on no M9 wire" "$out/faulty.log" || fail "the VSS point off every strap was not shown"
echo "bump_map selftest: PASS, both planted points failed the check"
