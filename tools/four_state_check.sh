#!/bin/bash
# Four-state Poppy run of the RTL with the top-level testbench. The bench flags every
# control output (ready, valid, hreadyout, hresp, forwarded clocks) that is unknown once
# the resets have acted; this script fails on any such line, on a failed run or on a
# missing result. Run from the project root: tools/four_state_check.sh [RTL_DIR]
set -u

rtl=${1:-rtl}
work=build/four_state/$(basename "$rtl")
mkdir -p "$work"

# The RTL instantiates two kit cells; these models follow their Liberty functions.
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
  echo "$rtl/itasca_seq_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/itasca_seq_pkg.sv$'
  echo sim/fakeram_256x128.v
  echo sim/fakeram_256x64.v
  echo "$work/kit_cells.sv"
  echo tb/itasca_seq_ref.sv
  echo tb/itasca_seq_tb.sv
} > "$work/files.f"

timeout 600 poppy sim -f "$work/files.f" --top itasca_seq_tb --seed 1 --timescale 1ns/1ps \
  +test=latency +period_ns=0.8 > "$work/run.log" 2>&1
status=$?

unknown=$(grep -c "unknown control output" "$work/run.log")
result=$(grep -E "^BENCH (PASS|FAIL)" "$work/run.log" | tail -1)
if [ "$unknown" -ne 0 ]; then
  grep -m 3 "unknown control output" "$work/run.log"
  echo "four-state check FAILED: $unknown unknown control outputs after reset ($work/run.log)"
  exit 1
fi
if [ $status -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
  tail -5 "$work/run.log"
  echo "four-state check FAILED: simulator exit $status, result '${result:-none}' ($work/run.log)"
  exit 1
fi
echo "four-state check passed: no unknown control output after reset ($work/run.log)"
