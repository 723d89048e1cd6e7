#!/usr/bin/env bash
# Row bus clock-gate equivalence proof
set -u -o pipefail

usage() {
  echo "usage: scripts/rowbus_gate_proof.sh [MODULE_FILE | --selftest]" >&2
  exit 2
}

mode=proof
module=rtl/top/rohcd_row_bus.sv
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  -*) usage ;;
  *) module=$1 ;;
esac
[ $# -le 1 ] || usage

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1
cases=tests/cases/rowbus_gate
out=${ROWBUS_GATE_OUT:-build/checks/rowbus_gate}
task_limit=${ROWBUS_GATE_TIMEOUT:-3600}
export TMPDIR=/tmp

fail() {
  echo "rowbus_gate: FAIL $*"
  exit 1
}

# Find the tools and the inputs
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$cases/rowbus_gate.sby" "$cases/rowbus_gate_miter.sv" "$cases/icg_latch_model.sv" \
            "$cases/rohcd_row_bus_old.sv" rtl/common/rohcd_clock_gate.sv rtl/top/rohcd_order_fifo.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Copy the proof's inputs and one module under test into a run folder
stage() {
  local run=$1
  local under_test=$2
  [ -f "$under_test" ] || fail "$under_test is missing"
  rm -rf "${out:?}/$run"
  mkdir -p "$out/$run"
  cp "$cases/rowbus_gate.sby" "$cases/rowbus_gate_miter.sv" "$cases/icg_latch_model.sv" \
     "$cases/rohcd_row_bus_old.sv" rtl/common/rohcd_clock_gate.sv rtl/top/rohcd_order_fifo.sv "$out/$run/"
  cp "$under_test" "$out/$run/module_under_test.sv"
  echo "rowbus_gate: $run compares $cases/rohcd_row_bus_old.sv with $under_test in $out/$run"
}

# Run one SBY task and set result to its status word (PASS, FAIL, UNKNOWN, ERROR or TIMEOUT)
run_task() {
  local run=$1
  local task=$2
  local started=$SECONDS
  (cd "$out/$run" && timeout "$task_limit" nice -n 10 sby -f rowbus_gate.sby "$task" > "sby_$task.log" 2>&1)
  local status=$?
  if [ $status -eq 124 ]; then
    result=TIMEOUT
  elif [ -f "$out/$run/rowbus_gate_$task/status" ]; then
    result=$(cut -d' ' -f1 "$out/$run/rowbus_gate_$task/status")
  else
    result=ERROR
  fi
  echo "rowbus_gate: $run $task: $result after $((SECONDS - started)) s, log in $out/$run/sby_$task.log"
  grep -h -E "failed assertion|unreached cover|successful proof" "$out/$run/sby_$task.log" | sed 's/^.*summary: */  /'
}

# The clock gates are modelled as the cell's latch and AND gate (icg_latch_model.sv), and the proof turns
# each gated flop into a flop on clk whose enable is the latch input before the rising edge. The proof
# therefore assumes that every gate enable meets its clock-gating setup check, which STA covers.
echo "rowbus_gate: ICGx1_ASAP7_75t_R modelled as a latch and AND gate, checked as a clock enable at the rising edge"
bmc_depth=$(sed -n 's/^bmc: depth //p' "$cases/rowbus_gate.sby")
prove_depth=$(sed -n 's/^prove: depth //p' "$cases/rowbus_gate.sby")
[ -n "$bmc_depth" ] && [ -n "$prove_depth" ] || fail "no bmc or prove depth in $cases/rowbus_gate.sby"

if [ $mode = proof ]; then

  # Reach the cases first, then prove every output equal, bounded and unbounded, then scan_en free
  stage proof "$module"
  echo "rowbus_gate: bmc depth $bmc_depth cycles from reset, k-induction depth $prove_depth cycles"
  failed=0
  for task in cover bmc prove scan; do
    run_task proof $task
    [ "$result" = PASS ] || failed=1
  done
  [ $failed -eq 0 ] || fail "the module under test is not shown equal to the row bus of 37c39be^"
  echo "rowbus_gate: PASS, every output equal after reset with scan_en low (bmc $bmc_depth cycles, k-induction), control outputs equal with scan_en free"
  exit 0
fi

# Write each faulty gate from the RTL: opening on rebuilt_ready[0] alone, and in every cycle outside reset
gate='enable(rebuilt_ready\[0\] || rebuilt_ready\[1\])'
mkdir -p "$out"
for variant in ready0 every_cycle; do
  case $variant in
    ready0) faulty='enable(rebuilt_ready[0])' ;;
    every_cycle) faulty='enable(!rst)' ;;
  esac
  sed "s/$gate/$faulty/" rtl/top/rohcd_row_bus.sv > "$out/rohcd_row_bus_$variant.sv"
  cmp -s rtl/top/rohcd_row_bus.sv "$out/rohcd_row_bus_$variant.sv" \
    && fail "the mux gate's enable was not found in rtl/top/rohcd_row_bus.sv, so no $variant copy was written"
done

# Run each faulty gate through the bounded check, which must find a difference
for variant in ready0 every_cycle; do
  stage "selftest_$variant" "$out/rohcd_row_bus_$variant.sv"
  run_task "selftest_$variant" bmc
  [ "$result" = FAIL ] || fail "the bounded check ended $result on the $variant copy, not FAIL"
  grep -q "failed assertion" "$out/selftest_$variant/sby_bmc.log" || fail "no failed assertion named for $variant"
done
echo "rowbus_gate: PASS, both faulty gates failed the bounded check"
