#!/bin/bash
# Reset sequencers one clk_w cycle apart (specification, section "Resets"), in Poppy.
# Usage from the project root: tools/reset_offset_check.sh [--misaligned]
set -u

work=build/reset_offset
cases="together:none:16:24 root_late:root_late.patch:16:24 root_early:root_early.patch:16:28"
if [ "${1:-}" = "--misaligned" ]; then
  work=build/reset_offset_misaligned
  cases="misaligned:release_misaligned.patch:16:24"
fi
tests="core_reset both_resets"
rm -rf "$work"
mkdir -p "$work"

cat > "$work/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module AO22x2_ASAP7_75t_SL (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELLS

failed=0
for entry in $cases; do
  IFS=: read -r name patch assert_cycles release_cycles <<< "$entry"
  copy="$work/$name"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"

  # one sequencer's level a cycle late or early
  if [ "$patch" != none ]; then
    if ! patch -s -d "$copy" -p1 < "tests/reset_offset/$patch"; then
      echo "reset offset check FAILED: $patch does not apply"
      exit 1
    fi
  fi

  {
    echo "$copy/rtl/itasca_seq_pkg.sv"
    ls "$copy"/rtl/*.sv | grep -v '/itasca_seq_pkg.sv$'
    echo sim/fakeram_256x128.v
    echo sim/fakeram_256x64.v
    echo "$work/kit_cells.sv"
    echo tests/reset_offset/itasca_seq_reset_offset_monitor.sv
    echo tb/itasca_seq_ref.sv
    echo tb/itasca_seq_tb.sv
  } > "$copy/files.f"

  for test in $tests; do
    log="$copy/$test.log"
    timeout 600 poppy sim +define+PORT_GATE_CHECK -f "$copy/files.f" --top itasca_seq_tb --seed 1 --timescale 1ns/1ps \
      +test=$test +period_ns=0.8 +assert_cycles=$assert_cycles +release_cycles=$release_cycles > "$log" 2>&1
    status=$?
    bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    summary=$(grep -E "^reset offset: [0-9]+ gate closings and [0-9]+ releases judged, [0-9]+ failures$" "$log" | tail -1)
    read -r closings releases failures <<< "$(echo "$summary" | sed -E 's/^reset offset: ([0-9]+) gate closings and ([0-9]+) releases judged, ([0-9]+) failures$/\1 \2 \3/')"
    gate=$(grep -E "^port gate: [1-9][0-9]* changes of ports_open judged$" "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$bench" != "BENCH PASS" ] || [ -z "$summary" ] || [ -z "$gate" ] \
       || [ "$closings" -eq 0 ] || [ "$releases" -eq 0 ] || [ "$failures" -ne 0 ]; then
      grep "^reset offset FAIL\|^BENCH ERROR .*ports_open" "$log" | head -3
      echo "$name $test: FAILED, simulator exit $status, '${bench:-no result}', '${summary:-no monitor summary}', '${gate:-no port gate summary}' ($log)"
      failed=1
    else
      echo "$name $test: passed, $closings gate closings at the fall, domain resets asserted $assert_cycles cycles after it, $releases releases in $release_cycles cycles, ${gate#port gate: } ($log)"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "reset offset check FAILED"
  exit 1
fi
echo "reset offset check passed: sequencers together, root a cycle late and root a cycle early"
