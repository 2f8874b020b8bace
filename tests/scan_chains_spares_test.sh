#!/bin/bash
# Scan chain trace with spare flops: a small netlist that must pass, and broken copies that must fail
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=tests/cases/scan_spares/netlist.v
work=${1:-build/tests/scan_chains_spares}
mkdir -p "$work"
passed=0
failed=0

# Trace one netlist: expect NAME NETLIST STATUS LINE, where LINE must appear in the output as it stands
expect() {
  local name=$1 file=$2 want_status=$3 want_line=$4
  local status=0
  tclsh scripts/scan_chains.tcl "$file" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq "$want_status" ] && grep -qxF -- "$want_line" "$work/$name.log"; then
    echo "PASS $name: exit $status, $want_line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status (wanted $want_status), output:"
    sed 's/^/  /' "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# A copy with one edit, which must change the netlist
variant() {
  local name=$1
  shift
  sed "$@" "$netlist" > "$work/$name.v"
  if cmp -s "$netlist" "$work/$name.v"; then
    echo "FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    return 1
  fi
}

expect intact "$netlist" 0 "spare scan flops off the chains, clock pin tied: 1"

# A functional flop taken off chain 3: the next flop takes its scan input, and its own is tied low
if variant functional_off_chain \
  -e 's/\.SCD(\\u_col_decoder\/slot_q\[0\] )/.SCD(scan_in[3])/' \
  -e '/u_col_decoder\/slot_q\[0\]\$_DFF/,/;/s/\.SCD(scan_in\[3\])/.SCD(data_low)/'; then
  expect functional_off_chain "$work/functional_off_chain.v" 1 \
    'SCAN CHAIN ERROR: 1 scan flops are on no chain, among them u_col_decoder/slot_q[0]$_DFF_PN0_'
fi

# A flop off the chains with its clock tied, as a spare's, but not named as a spare
if variant unnamed_off_chain '/^endmodule/i\
 sg13g2_sdfrbpq_1 \\u_col_decoder/spare_count_q[0]$_DFF_PN0_  (.CLK(data_low),\
    .RESET_B(rst_high),\
    .SCD(data_low),\
    .D(data_low),\
    .SCE(data_low));'; then
  expect unnamed_off_chain "$work/unnamed_off_chain.v" 1 \
    'SCAN CHAIN ERROR: 1 scan flops are on no chain, among them u_col_decoder/spare_count_q[0]$_DFF_PN0_'
fi

# A spare flop that an ECO clocked and left off the chains
if variant spare_clocked \
  -e '/spare_grid00_sdfrbpq_1_0/s/\.CLK(spare_grid00_low_0)/.CLK(core_clk)/'; then
  expect spare_clocked "$work/spare_clocked.v" 1 \
    'SCAN CHAIN ERROR: 1 scan flops are on no chain, among them spare_grid00_sdfrbpq_1_0'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
