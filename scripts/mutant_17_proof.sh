#!/bin/bash
# Unbounded proof that mutant 17 leaves the block's outputs unchanged, with its bad-input check
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
harness=$root/tests/mutant_17
work=${MUTANT_17_WORK:-$root/build/mutant_17}
limit=${MUTANT_17_LIMIT:-1800}
proofs=${MUTANT_17_PROOFS:-proof_bit proof_top_bit}

fail() {
  echo "mutant_17_proof: FAIL ($1)"
  exit 1
}

for tool in yosys yosys-abc sby timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"

# One SBY task; prints its verdict word and its wall time in seconds.
run_task() {
  local task=$1
  local start
  local verdict
  start=$(date +%s)
  rm -rf "${work:?}/$task"
  (cd "$harness" && timeout "$limit" sby -f -d "$work/$task" mutant_17.sby "$task") > "$work/$task.log" 2>&1
  verdict=$(awk 'NR == 1 { print $1 }' "$work/$task/status" 2>/dev/null)
  echo "${verdict:-NO_VERDICT} $(( $(date +%s) - start ))"
}

# the proof itself
summary=""
for task in $proofs; do
  read -r verdict seconds < <(run_task "$task")
  summary="$summary$task $verdict ${seconds} s, "
  if [ "$verdict" != "PASS" ]; then
    fail "$task ended $verdict after ${seconds} s, see $work/$task.log"
  fi
  grep -q "engine_0 (abc pdr) returned PASS" "$work/$task.log" || fail "$task has no PDR pass line"
done

# The one-bit proofs stand for all 128 bits only while no control of the read capture,
# the banks or the checks depends on read data, so that each bit is a copy of the same
# problem. The cone of the mutant's register must reach the read data, and the control
# cone must reach rst_n, or the query itself is broken.
first=${proofs%% *}
cone=$(cd "$work/$first/model" && yosys -q -p "read_rtlil design_prep.il; flatten; splitnets -ports; opt_clean; \
  select -write $work/control_cone.txt w:push w:u_head.pop_second w:u_head.clear w:u_head.second_fill \
  w:u_head.u_second_bank.read_index w:u_head.u_second_bank.write_index w:mutant_clock w:u_window.second_clock \
  w:edge_coming w:armed %ci*; select -write $work/data_cone.txt w:mutant_second* %ci*" 2>&1) \
  || fail "cone query failed: $cone"
grep -q '/rst_n$' "$work/control_cone.txt" || fail "control cone query found no rst_n"
grep -q '/sram_data\[127\]$' "$work/data_cone.txt" || fail "data cone query found no read data"
if grep -q 'sram_data' "$work/control_cone.txt"; then
  fail "a control signal depends on read data"
fi

# The same harness with the odd-slot term stuck at 0 must give a counterexample.
read -r verdict seconds < <(run_task bad_bit)
if [ "$verdict" != "FAIL" ] || [ ! -s "$work/bad_bit/engine_0/trace.vcd" ]; then
  fail "bad input ended $verdict after ${seconds} s without a counterexample"
fi

echo "mutant_17_proof: PASS (${summary}bad_bit FAIL with counterexample ${seconds} s)"
