#!/bin/bash
# Power-up case of the reset handshake (design review R22) in Poppy: the both_resets run built
# with POWER_UP_ACKNOWLEDGE, whose deposits power the core's acknowledge up at 1 with rst_n low.
# Fails unless the bench reports that the case was reached and the run passes. With --without
# the define is left out, so the case is not reached and the check must fail.
# Run from the project root: tools/power_up_check.sh [--without]
set -u

work=build/power_up
define="+define+POWER_UP_ACKNOWLEDGE"
if [ "${1:-}" = "--without" ]; then
  work=build/power_up_without
  define=""
fi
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

{
  echo rtl/itasca_seq_pkg.sv
  ls rtl/*.sv | grep -v '/itasca_seq_pkg.sv$'
  echo sim/fakeram_256x128.v
  echo sim/fakeram_256x64.v
  echo "$work/kit_cells.sv"
  echo tb/itasca_seq_ref.sv
  echo tb/itasca_seq_tb.sv
} > "$work/files.f"

timeout 600 poppy sim $define -f "$work/files.f" --top itasca_seq_tb --seed 1 --timescale 1ns/1ps \
  +test=both_resets +period_ns=0.8 > "$work/run.log" 2>&1
status=$?

result=$(grep -E "^BENCH (PASS|FAIL)" "$work/run.log" | tail -1)
if ! grep -q "^power-up: first access after hresetn with the acknowledge at 1 and rst_n low" "$work/run.log"; then
  echo "power-up check FAILED: the case with the acknowledge at 1 was not reached ($work/run.log)"
  exit 1
fi
if [ $status -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
  tail -5 "$work/run.log"
  echo "power-up check FAILED: simulator exit $status, result '${result:-none}' ($work/run.log)"
  exit 1
fi
echo "power-up check passed: first accesses after hresetn with the acknowledge at 1 and rst_n low ($work/run.log)"
