#!/usr/bin/env bash
# Idle and workload standard-cell power of every level from one netlist simulation
#   idle_power.sh OUTPUT_DIR TOP_ODB TOP_SPEF LANE_ODB LANE_SPEF DECIDER_ODB DECIDER_SPEF
# An empty SPEF gives placement estimates for that level.
set -euo pipefail

out=$1
top_odb=$2
top_spef=$3
lane_odb=$4
lane_spef=$5
decider_odb=$6
decider_spef=$7
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out/report"

"$here/power_bench.sh" "$out" "$top_odb" "$lane_odb" "$decider_odb" workload idle

# activity of each instance over its run's window
for run in workload idle; do
  read -r from to < "$out/$run.window"
  "$here/vcd_activity.py" "$out/$run.vcd" "$from" "$to" "$out/activity/$run" \
    rqd_tb.dut rqd_tb.dut.u_lane0 rqd_tb.dut.u_lane1 rqd_tb.dut.u_lane2 rqd_tb.dut.u_lane3 rqd_tb.dut.u_decider
done

# $1 level, $2 database, $3 parasitics, then the instances that it stands for
level_power() {
  local level=$1 odb=$2 spef=$3
  shift 3
  local activity=""
  for instance in "$@"; do
    activity="$activity $out/activity/workload/$instance.tsv $out/activity/idle/$instance.tsv"
  done
  FIGURES_LEVEL=$level FIGURES_ODB=$odb FIGURES_SPEF=$spef FIGURES_ACTIVITY=${activity# } \
    openroad -no_init -no_splash -exit -threads 2 "$here/power.tcl" > "$out/report/$level.log" 2>&1 \
    || { grep '^power\|Error' "$out/report/$level.log" | tail -5; echo "idle_power: no power figure for $level"; exit 1; }
  grep '^power' "$out/report/$level.log"
}
level_power rqd_top "$top_odb" "$top_spef" dut
level_power rqd_lane "$lane_odb" "$lane_spef" u_lane0 u_lane1 u_lane2 u_lane3
level_power rqd_decider "$decider_odb" "$decider_spef" u_decider

"$here/idle_power.py" "$out/report/rqd_top.log" "$out/report/rqd_lane.log" "$out/report/rqd_decider.log" \
  | tee "$out/report/idle_power.txt"
