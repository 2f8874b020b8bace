#!/bin/bash
# Power-up runs of tb/powerup_tb.sv over random starts of the register handshake's flops without
# reset (Icarus); usage: scripts/powerup.sh [RTL folder, default rtl] [first seed] [runs]
# Passes only when every run prints POWERUP PASS.
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
first=${2:-1}
runs=${3:-400}
work=build/tb/powerup/$(echo "$rtl" | tr '/' '_')
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work/runs"
rm -f "$work"/runs/*.log

sources="$rtl/clock_gate.sv $rtl/gated_register.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/csr_bridge.sv"
# The clock gate cell, cut from the kit's cell models
{
  echo '`timescale 1ns/10ps'
  awk '$1 == "module" && $2 ~ "^sg13g2_slgcp_1[ (]*$" {found = 1} found {print} found && $1 == "endmodule" {exit}' \
    "$stdcell/sg13g2_stdcell.v"
} > "$work/cells.v"
# A bridge from before the request level had its own reset has no req_busy_q to start at random
defines=""
grep -q "req_busy_q" "$rtl/csr_bridge.sv" || defines="-DNO_REQ_BUSY"

if ! iverilog -g2012 $defines -s powerup_tb -o "$work/powerup.vvp" $sources "$work/cells.v" \
  "$stdcell/sg13g2_udp.v" tb/powerup_tb.sv > "$work/compile.log" 2>&1; then
  grep -i "error" "$work/compile.log" | head -n 20
  echo "POWERUP FAIL: the bench does not compile"
  exit 1
fi

seq "$first" $((first + runs - 1)) | xargs -P "${POWERUP_JOBS:-4}" -I{} \
  sh -c "timeout 120 vvp -n '$work/powerup.vvp' +seed={} > '$work/runs/{}.log' 2>&1 || true"

passed=$(grep -lx "POWERUP PASS" "$work"/runs/*.log | wc -l)
failed=$((runs - passed))
grep -h "^POWERUP FAIL seed" "$work"/runs/*.log | sort -t= -k2 -n | head -n 20 || true
for kind in "core_clk late" "reg_clk late"; do
  total=$(grep -l "$kind" "$work"/runs/*.log | wc -l)
  bad=$(grep -L -x "POWERUP PASS" $(grep -l "$kind" "$work"/runs/*.log) 2>/dev/null | wc -l)
  echo "$kind: $total runs, $bad failed"
done
if [ "$failed" -ne 0 ]; then
  echo "POWERUP FAIL: $failed of $runs runs failed (seeds $first to $((first + runs - 1)))"
  exit 1
fi
echo "POWERUP PASS: $runs of $runs runs (seeds $first to $((first + runs - 1)))"
