#!/usr/bin/env bash
# Clock latency at the port registers and SRAMs, at each corner
set -uo pipefail

odb=${1:?usage: clock_latency.sh ODB PARASITICS_DIR [WORK_DIR]}
parasitics=${2:?usage: clock_latency.sh ODB PARASITICS_DIR [WORK_DIR]}
work=${3:-build/own/latency}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# Run the corners side by side, one thread each
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
for corner in $corners; do
  echo "latency: $corner started"
  OWN_ODB=$odb OWN_CORNER=$corner OWN_MODE=func OWN_SPEF=$parasitics/$corner.spef \
    OWN_SDC=$here/../../constraints/malambo.sdc \
    openroad -no_init -exit -threads 1 "$here/clock_latency.tcl" > "$work/$corner.log" 2>&1 &
done
wait

# Collect the results
failed=0
for corner in $corners; do
  grep -E '^(latency|note):' "$work/$corner.log"
  if ! grep -q "^latency: $corner pass$" "$work/$corner.log"; then
    grep -E '^Error' "$work/$corner.log"
    failed=1
  fi
done
exit $failed
