#!/bin/bash
# Scan shift simulation of every chain in a database or netlist
set -euo pipefail

usage() {
  cat <<'EOF'
Usage: scripts/scan_shift.sh [DATABASE.odb | NETLIST.v]

Writes the netlist of the database (without power pins) to build/scan/, traces the eight
chains from scan_in[i] to u_scan_out_gate_i, and shifts a stream through all of them at
once in Verilator, with scan_en and test_mode high and both clocks at 40 ns. It exits 0
and prints SCAN SHIFT PASS only when every chain returns its stream after exactly its
traced length.

Without an argument it takes the latest flow stage present in build/flow, in this order:
6_final.odb, 5_2_route.odb, 5_1_grt.odb, 4_cts.odb, 5_spares.odb, 5_detail_place.odb.

The trace fails on a chain that mixes clocks, that ends on a synchronizer's first stage
(stage1_q) or that breaks, and on a scan flop that is on no chain, unless it is a spare
(named spare_*) whose clock pin is tied off.

To see it fail on broken copies of the netlist (a cut SCD pin, a scan enable held low):
  make -f flow/scan.mk scan-shift-test
EOF
}

case "${1:-}" in
  -h | --help)
    usage
    exit 0
    ;;
esac

cd "$(dirname "$0")/.."
flow_dir=build/flow
scan_dir=build/scan

# Database or netlist
input=${1:-}
if [ -z "$input" ]; then
  for stage in 6_final 5_2_route 5_1_grt 4_cts 5_spares 5_detail_place; do
    if [ -f "$flow_dir/$stage.odb" ]; then
      input=$flow_dir/$stage.odb
      break
    fi
  done
fi
if [ -z "$input" ] || [ ! -f "$input" ]; then
  echo "scan_shift: no database found (${input:-none given})" >&2
  exit 2
fi

# A folder of its own for each database, so that the base's and the ECOs' 6_final can shift at
# the same time: build/flow/eco1/6_final.odb works in build/scan/eco1_6_final
name=${input%.*}
name=${name#build/flow/}
name=${name#build/scan/}
name=${name//\//_}
work=$scan_dir/$name
mkdir -p "$work"

# The flow rewrites its databases in place, so the netlist comes from a copy
case "$input" in
  *.odb)
    netlist=$scan_dir/$name.v
    cp "$input" "$work/$name.odb"
    echo "read_db $work/$name.odb" > "$work/write_netlist.tcl"
    echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
    openroad -no_init -exit -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -n 20 "$work/write_netlist.log"; echo "SCAN SHIFT FAIL: no netlist from $input"; exit 1; }
    rm "$work/$name.odb"
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    usage >&2
    exit 2
    ;;
esac
echo "netlist: $netlist"

tclsh scripts/scan_chains.tcl "$netlist" "$work" || { echo "SCAN SHIFT FAIL: the chains do not trace"; exit 1; }

# Cell models from the typical Liberty, SRAMs as black boxes
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=""
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  sram_libs="$sram_libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; read_liberty -lib $sram_libs;
  opt_clean; write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/macros.v"

# Verilator refuses an instance that shares its name with a net, as the clock tree's pad cells do
awk 'FNR == NR {
       if ($1 == "wire") {
         name = ($NF == ";") ? $(NF - 1) : $NF
         sub(/;$/, "", name)
         nets[name] = 1
       }
       next
     }
     $1 ~ /^(sg13g2_|RM_IHPSG13_)/ && ($2 in nets) {
       $2 = $2 "_cell"
     }
     { print }' "$netlist" "$netlist" > "$work/simulated.v"

# Simulation
rm -rf "$work/obj_dir"
verilator --binary --timing -j 2 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -I"$work" --Mdir "$work/obj_dir" -o scan_shift \
  tb/scan_shift_tb.sv "$work/cells.v" "$work/macros.v" "$work/simulated.v" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "SCAN SHIFT FAIL: the netlist does not build"; exit 1; }

status=0
timeout 600 "$work/obj_dir/scan_shift" > "$work/shift.log" 2>&1 || status=$?
grep -v '^- ' "$work/shift.log" | tail -n 40
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/shift.log"; then
  exit 1
fi
