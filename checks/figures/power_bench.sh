#!/usr/bin/env bash
# Testbench on the netlists of every level, with a value dump over one run's window
#   power_bench.sh OUTPUT_DIR TOP_ODB LANE_ODB DECIDER_ODB RUN...
set -euo pipefail

out=$1
top_odb=$2
lane_odb=$3
decider_odb=$4
shift 4
runs=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/figures
mkdir -p "$out/netlist"

# netlists and cell models
for level in top lane decider; do
  odb_variable=${level}_odb
  FIGURES_ODB=${!odb_variable} FIGURES_NETLIST=$out/netlist/rqd_$level.v \
    openroad -no_init -no_splash -exit -threads 2 "$here/netlist.tcl" > "$out/netlist/rqd_$level.log" 2>&1 \
    || { tail -5 "$out/netlist/rqd_$level.log"; echo "power_bench: no netlist from ${!odb_variable}"; exit 1; }
done
"$here/cell_models.sh" "$out/netlist/cells.v"

# The level modules come from the netlists, so their RTL files are left out.
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/rqd_top.json")
sources=""
for file in $rtl; do
  case $(basename "$file") in
    rqd_top.sv|rqd_lane.sv|rqd_decider.sv) ;;
    *) sources="$sources $root/$file" ;;
  esac
done
sources="$sources $(ls "$root"/macros/*.sv) $out/netlist/rqd_top.v $out/netlist/rqd_lane.v $out/netlist/rqd_decider.v"
sources="$sources $out/netlist/cells.v $root/model/rqd_model_pkg.sv $root/tb/rqd_tb.sv $here/dump.sv"

# Only the nets of the testbench and the three netlists are dumped, underscore names
# included, which keeps the dump and the trace code small. An instance takes its tracing
# from the file that instantiates it, so the testbench must stay traced for the top's
# nets to appear. A level that Verilator inlines loses its nets from the dump, so no level
# is inlined.
{
  echo '`verilator_config'
  for level in rqd_top rqd_lane rqd_decider; do
    echo "no_inline -module \"$level\""
  done
  for file in $sources; do
    case $file in
      "$out"/netlist/rqd_*.v|"$root"/tb/rqd_tb.sv) ;;
      *) echo "tracing_off -file \"$file\"" ;;
    esac
  done
} > "$out/trace.vlt"

# The C++ is compiled without optimisation to keep the build to a few minutes for
# three netlists. The runs are short, so their speed matters little.
verilator --binary --timing --trace --trace-underscore -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rqd_tb -Mdir "$out/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$out/trace.vlt" $sources > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "power_bench: the testbench did not build"; exit 1; }
binary=$out/obj/Vrqd_tb

# A first run finds the window that the testbench reports. The second repeats it with
# the dump on from the window's start and must report the same window.
for run in "${runs[@]}"; do
  "$binary" +test=$run +period_ns=0.9697 > "$out/$run.log" 2>&1 || true
  if ! grep -qx 'BENCH PASS' "$out/$run.log" || grep -q 'BENCH FAIL' "$out/$run.log"; then
    grep -m5 'BENCH FAIL' "$out/$run.log" || tail -5 "$out/$run.log"
    echo "power_bench: run $run does not pass on the netlists"
    exit 1
  fi
  from=$(awk -v key="FIGURE ${run}_start_ns" 'index($0, key) == 1 { print $3 }' "$out/$run.log")
  to=$(awk -v key="FIGURE ${run}_end_ns" 'index($0, key) == 1 { print $3 }' "$out/$run.log")
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "power_bench: run $run reports no window (FIGURE ${run}_start_ns and ${run}_end_ns)"
    exit 1
  fi

  rm -f "$out/$run.vcd"
  "$binary" +test=$run +period_ns=0.9697 +figures_vcd="$out/$run.vcd" +figures_from_ns="$from" \
    > "$out/$run.dump.log" 2>&1 || true
  if ! diff <(grep '^FIGURE\|^BENCH' "$out/$run.log") <(grep '^FIGURE\|^BENCH' "$out/$run.dump.log") > /dev/null; then
    echo "power_bench: run $run differs when dumped"
    exit 1
  fi
  echo "$from $to" > "$out/$run.window"
  echo "power_bench: run $run passes, window $from to $to ns, $(du -h "$out/$run.vcd" | cut -f1) dumped"
done
