#!/usr/bin/env bash
# Four-state reset simulation of rqd_top under Icarus, on the RTL or on the netlists
#   [XRESET_RESET_LOW=ps] xreset.sh rtl|netlist OUTPUT_DIR [RTL_FILE_REPLACEMENT ...]
set -euo pipefail

view=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# first existing file of a list
pick() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      echo "$file"
      return
    fi
  done
}

# Icarus 13 rejects a variable index into a packed array of packed arrays in
# rqd_top, rqd_crossbar_slice and rqd_decider_evaluate, so the RTL view is a word-level
# Yosys netlist of the RTL (processes, memories and operators only, no mapping). The SRAM
# model and the clock gate stay RTL.
rtl_files() {
  echo "$root/rtl/rqd_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/rqd_pkg\.sv$' | replace
  echo "$root/macros/fakeregfile_128x64.sv"
}

word_level() {
  yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy \
    --top rqd_top $(rtl_files | tr '\n' ' '); hierarchy -top rqd_top; \
    blackbox fakeregfile_128x64* rqd_clock_gate*; proc; opt -fast; memory; opt -fast; bwmuxmap; bmuxmap; demuxmap; \
    write_verilog -noattr $out/word_level.v" > /dev/null
  sed -i -E 's/^(\s*)\\(fakeregfile_128x64|rqd_clock_gate)\$\S+ /\1\2 /' "$out/word_level.v"
}

# Each extra argument replaces the RTL file of the same name.
replace() {
  while read -r file; do
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$file")" = "$(basename "$replacement")" ]; then
        file=$replacement
      fi
    done
    echo "$file"
  done
}
replacements=("$@")

case $view in
  rtl)
    word_level
    sources="$out/word_level.v $root/rtl/rqd_clock_gate.sv $root/macros/fakeregfile_128x64.sv"
    ;;
  netlist)
    if [ -n "${XRESET_TOP_NETLIST:-}" ]; then
      top=$(pick "$XRESET_TOP_NETLIST")
    else
      top=$(pick "$root/build/rqd_top/synth.v" "$root"/build/rqd_top/results/asap7/rqd_top/base/1_2_yosys.v)
    fi
    lane=$(pick "$root/build/rqd_lane/synth.v" "$root"/build/rqd_lane/results/asap7/rqd_lane/base/1_2_yosys.v)
    decider=$(pick "$root/build/rqd_decider/synth.v" "$root"/build/rqd_decider/results/asap7/rqd_decider/base/1_2_yosys.v)
    if [ -z "$top" ] || [ -z "$lane" ]; then
      echo "xreset: no synthesised netlist of rqd_top or rqd_lane" >&2
      exit 1
    fi
    if [ -z "$decider" ]; then
      # no decider netlist yet, so its word-level netlist stands in
      decider=$out/decider_word_level.v
      yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --ignore-assertions --top rqd_decider \
        $(rtl_files | tr '\n' ' '); proc; opt -fast; memory; opt -fast; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $decider" \
        > /dev/null
    fi
    echo "xreset: netlists $top $lane $decider"

    # The kit ships behavioural models for RVT only. Other thresholds have the same
    # function, so the cells are renamed to RVT in our copy of each netlist.
    mkdir -p "$out/netlist"
    sources=""
    for level in top lane decider; do
      sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "${!level}" > "$out/netlist/$level.v"
      sources="$sources $out/netlist/$level.v"
    done
    sources="$sources $root/macros/fakeregfile_128x64.sv"
    for library in AO INVBUF OA SEQ SIMPLE; do
      sources="$sources $(ls "$cells"/asap7sc7p5t_${library}_RVT_*.v)"
    done
    ;;
  *)
    echo "usage: xreset.sh rtl|netlist OUTPUT_DIR [RTL_FILE ...]" >&2
    exit 2
    ;;
esac

# compile and run
iverilog -g2012 -s xreset_tb -o "$out/xreset.vvp" "$root/checks/xreset/xreset_tb.sv" $sources \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
vvp -n "$out/xreset.vvp" ${XRESET_RESET_LOW:++reset_low=$XRESET_RESET_LOW} > "$out/run.log" 2>&1 || true
grep '^xreset\|^XRESET' "$out/run.log"

grep -qx 'XRESET PASS' "$out/run.log" && ! grep -q 'XRESET FAIL' "$out/run.log"
