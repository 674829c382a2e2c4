#!/usr/bin/env bash
# Scan shift simulation of one level's stitched netlist under Icarus
#   scan_shift.sh LEVEL NETLIST OUTPUT_DIR [REQUIRED_CHAINS]
set -euo pipefail

level=$1
netlist=$2
out=$3
required=${4:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
model=$root/macros/fakeregfile_128x64.sv
mkdir -p "$out"

# The simulation runs on every chain that traced, even when another one did not.
rm -f "$out/scan_tb.sv"
traced=0
python3 "$root/checks/scan/scan_bench.py" --netlist "$netlist" --module "$level" --cells "$cells" \
  --model "$model" --chains "$required" --out "$out" || traced=1
[ -f "$out/scan_tb.sv" ] || exit 1

iverilog -g2012 -s scan_tb -o "$out/scan.vvp" "$out/scan_tb.sv" "$out/netlist.v" "$model" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }
vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || true
grep '^scan\|^SCAN' "$out/run.log"

if grep -qx 'SCAN SHIFT PASS' "$out/run.log" && [ $traced -eq 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
