#!/usr/bin/env bash
# Self-test of area.tcl on bad copies of a passing lane database
#   area_selftest.sh LANE_ODB OUTPUT_DIR
set -uo pipefail

odb=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

area() {
  FIGURES_LEVEL=rqd_lane FIGURES_ODB=$1 openroad -no_init -no_splash -exit -threads 2 \
    "$here/area.tcl" > "$2" 2>&1
}

# the copy under test must pass before it is spoilt
if ! area "$odb" "$out/clean.log"; then
  cat "$out/clean.log"
  echo "area-selftest: $odb does not pass, so the planted faults would prove nothing"
  exit 1
fi
echo "area-selftest: $odb passes"

status=0
for fault in utilisation utilisation_low hold_buffers slvt; do
  figure=${fault%_low}
  if ! FIGURES_FAULT=${fault%_buffers} FIGURES_ODB=$odb FIGURES_OUTPUT=$out/$fault.odb \
       openroad -no_init -no_splash -exit -threads 2 "$here/plant.tcl" > "$out/plant_$fault.log" 2>&1; then
    tail -5 "$out/plant_$fault.log"
    echo "area-selftest: could not plant $fault"
    status=1
    continue
  fi
  if area "$out/$fault.odb" "$out/$fault.log"; then
    echo "area-selftest: $fault planted and the check passed"
    status=1
  elif ! grep -q "^figure $figure .*FAIL" "$out/$fault.log"; then
    echo "area-selftest: $fault planted but the check failed on something else"
    status=1
  else
    echo "area-selftest: $fault failed as expected: $(grep "^figure $figure " "$out/$fault.log")"
  fi
done

# a check that cannot read its database fails
if area "$out/missing.odb" "$out/missing.log"; then
  echo "area-selftest: a missing database passed"
  status=1
else
  echo "area-selftest: missing database failed as expected"
fi

exit $status
