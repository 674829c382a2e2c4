#!/usr/bin/env bash
# Zero-delay Verilog models of the kit's cells, read from their typical Liberty functions
#   cell_models.sh OUTPUT.v
set -euo pipefail

out=$1
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$(dirname "$out")"

# The kit ships behavioural Verilog for RVT only, and its cells take their inputs through
# the delayed signals of timing checks, which Verilator ignores. Yosys builds the models
# from each threshold's own Liberty instead.
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$libs"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)
    zcat -f "$file" > "$work/${group}_${vt}.lib"
  done
done
yosys -q -p "read_liberty -ignore_miss_func $work/*.lib; write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 \
  || { cat "$work/yosys.log"; exit 1; }
cp "$work/cells.v" "$out"

# Yosys skips the clock-gating cells, whose Liberty gives a state table, so they are
# written here: the enable latch is open while CLK is low.
for cell in $(grep -ohE 'cell \(ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\)' "$work"/SEQ_*.lib | sed -E 's/cell \((.*)\)/\1/' | sort -u); do
  cat >> "$out" <<EOF

module $cell(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

echo "cell_models: $(grep -c '^module ' "$out") cells in $out"
