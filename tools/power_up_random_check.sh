#!/bin/bash
# Power-up from random states in Poppy: the bench built with POWER_UP_RANDOM, with the whole design
# run in two states from a state that --two-state=random:S draws, rst_n and hresetn low, clk_w
# stopped until 0.8 ns and every neighbour offering a transfer from power-up. Each drawn state must
# pass the bench, and the states must differ, or the draw did not happen.
# Run from the project root: tools/power_up_random_check.sh [RTL_DIR]
set -u

rtl=${1:-rtl}
work=build/power_up_random/$(echo "$rtl" | tr / _)
states="1:latency 2:gaps 3:merge 4:backpressure 5:latency 6:gaps 7:merge 8:backpressure"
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

{
  echo "$rtl/itasca_seq_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/itasca_seq_pkg.sv$'
  echo sim/fakeram_256x128.v
  echo sim/fakeram_256x64.v
  echo "$work/kit_cells.sv"
  echo tb/itasca_seq_ref.sv
  echo tb/itasca_seq_tb.sv
} > "$work/files.f"

failed=0
for entry in $states; do
  IFS=: read -r draw test <<< "$entry"
  log="$work/state_$draw.log"
  timeout 120 poppy sim +define+POWER_UP_RANDOM +define+PORT_GATE_CHECK --two-state=random:$draw --two-state-module itasca_seq \
    -f "$work/files.f" --top itasca_seq_tb --seed 1 --timescale 1ns/1ps +test=$test +period_ns=0.8 > "$log" 2>&1
  status=$?

  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  state=$(grep -m 1 "^power-up state: " "$log")
  started=$(grep -m 1 "^power-up: forwarded clocks started [0-9]* clk_w edges after rst_n rose" "$log")
  echo "${state:-no power-up state}" >> "$work/states.txt"
  if [ -z "$state" ]; then
    echo "state $draw +test=$test: FAILED, the bench reported no power-up state ($log)"
    failed=1
  elif ! grep -qE "^port gate: [1-9][0-9]* changes of ports_open judged$" "$log"; then
    echo "state $draw +test=$test: FAILED, the port gate check reported no change of ports_open ($log)"
    failed=1
  elif [ $status -ne 0 ] || [ "$result" != "BENCH PASS" ] || [ -z "$started" ]; then
    { grep "^BENCH ERROR .*power-up: forwarded" "$log"; grep "^BENCH ERROR" "$log" | grep -v "power-up: forwarded"; } | head -3
    echo "state $draw +test=$test: FAILED, simulator exit $status, '${result:-no result}', $(grep -c '^BENCH ERROR' "$log") errors shown ($log)"
    failed=1
  else
    echo "state $draw +test=$test: passed, ${started#power-up: } ($log)"
  fi
done

# the draw took effect
if [ "$(sort -u "$work/states.txt" | wc -l)" -lt 2 ]; then
  echo "power-up random check FAILED: every run reported the same power-up state ($work/states.txt)"
  exit 1
fi

if [ $failed -ne 0 ]; then
  echo "power-up random check FAILED on $rtl"
  exit 1
fi
echo "power-up random check passed: 8 drawn power-up states on $rtl, no forwarded edge with rst_n low and no transfer before the ports opened"
