#!/bin/bash
# hresetn split at a handshake start (specification, section "Resets"), in Poppy.
# Usage from the project root: tools/hreset_split_check.sh [--reset-term]
# With --reset-term the copy's command registers take the reset as a load condition again, as in
# release 1.2, and the check must fail.
set -u

work=build/hreset_split
patches=late_request.patch
if [ "${1:-}" = "--reset-term" ]; then
  work=build/hreset_split_reset_term
  patches="command_reset_term.patch late_request.patch"
fi
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

for patch_file in $patches; do
  if ! patch -s -d "$work" -p1 < "tests/hreset_split/$patch_file"; then
    echo "hreset split check FAILED: $patch_file does not apply"
    exit 1
  fi
done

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
  echo "$work/rtl/itasca_seq_pkg.sv"
  ls "$work"/rtl/*.sv | grep -v '/itasca_seq_pkg.sv$'
  echo sim/fakeram_256x128.v
  echo sim/fakeram_256x64.v
  echo "$work/kit_cells.sv"
  echo tb/itasca_seq_ref.sv
  echo tb/itasca_seq_tb.sv
} > "$work/files.f"

log="$work/bus_reset_start.log"
timeout 300 poppy sim -f "$work/files.f" --top itasca_seq_tb --seed 1 --timescale 1ns/1ps +test=bus_reset_start > "$log" 2>&1
status=$?
bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
splits=$(grep -c "^hreset split: request raised" "$log")
torn=$(grep -E "^BENCH ERROR .*(UNIT_ENABLE|GAP_TIMEOUT) read back" "$log")
grep "^hreset split: request raised" "$log"

if [ -n "$torn" ]; then
  echo "$torn" | head -4
  echo "hreset split check FAILED: the core took a configuration value that was never written ($log)"
  exit 1
fi
if [ "$splits" -lt 2 ]; then
  echo "hreset split check FAILED: the request rose at $splits split edges, both accesses need one ($log)"
  exit 1
fi
if [ $status -ne 0 ] || [ "$bench" != "BENCH PASS" ]; then
  grep "^BENCH ERROR" "$log" | head -4
  echo "hreset split check FAILED: simulator exit $status, '${bench:-no result}' ($log)"
  exit 1
fi
echo "hreset split check passed: request raised at $splits split edges, the core holds only written values"
