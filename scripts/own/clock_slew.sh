#!/usr/bin/env bash
# Clock tree slew against the SDC's clock-path limit, at each corner and mode
set -uo pipefail

odb=${1:?usage: clock_slew.sh ODB PARASITICS_DIR [SDC] [WORK_DIR]}
parasitics=${2:?usage: clock_slew.sh ODB PARASITICS_DIR [SDC] [WORK_DIR]}
here=$(cd "$(dirname "$0")" && pwd)
sdc=${3:-$here/../../constraints/malambo.sdc}
work=${4:-build/own/slew}
mkdir -p "$work"

# Stop where the SDC sets no limit
if ! grep -vE '^\s*#' "$sdc" | grep -q 'set_max_transition -clock_path'; then
  echo "slew: FAIL, $sdc sets no set_max_transition -clock_path, so nothing can be judged"
  exit 1
fi

# Run each corner and mode, three at a time, one thread each
runs=()
for mode in func shift; do
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    runs+=("$corner $mode")
  done
done
for index in "${!runs[@]}"; do
  read -r corner mode <<< "${runs[$index]}"
  echo "slew: $corner $mode started"
  OWN_ODB=$odb OWN_CORNER=$corner OWN_MODE=$mode OWN_SPEF=$parasitics/$corner.spef OWN_SDC=$sdc \
    openroad -no_init -exit -threads 1 "$here/clock_slew.tcl" > "$work/$corner.$mode.log" 2>&1 &
  if (( index % 3 == 2 )); then
    wait
  fi
done
wait

# Collect the results
failed=0
for run in "${runs[@]}"; do
  read -r corner mode <<< "$run"
  grep -E '^(slew|note):' "$work/$corner.$mode.log"
  if ! grep -q "^slew: $corner $mode pass$" "$work/$corner.$mode.log"; then
    grep -E '^Error' "$work/$corner.$mode.log"
    failed=1
  fi
done
exit $failed
