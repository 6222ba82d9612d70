#!/usr/bin/env bash
# Own checks of the chip
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/flow}
odb=${1:-${ODB:-$build/final/malambo_chip.odb}}
netlist=${2:-${NETLIST:-$build/final/malambo_chip.v}}
signoff=${3:-${SIGNOFF:-build/signoff/malambo}}
work=${OWN_WORK:-build/own}
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
mkdir -p "$work"
echo "own: database $odb, netlist $netlist, sign-off output $signoff"

checks=(
  "scan|scripts/own/scan_shift.sh $netlist $work/scan"
  "reset|scripts/own/reset_states.sh $netlist $work/reset"
  "current|openroad -python -no_init -exit scripts/own/supply_current.py $odb $signoff/ir $tech_lef"
  "slew|scripts/own/clock_slew.sh $odb $signoff/parasitics constraints/malambo.sdc $work/slew"
  "latency|scripts/own/clock_latency.sh $odb $signoff/parasitics $work/latency"
  "floorplan|openroad -python -no_init -exit scripts/check_floorplan.py $odb ${PLACED:-$build/place/malambo_chip.odb}"
  "layers|openroad -python -no_init -exit scripts/own/signal_layers.py $odb Metal5"
  "pads|openroad -python -no_init -exit scripts/own/pad_table.py $odb $work/pads.rst && diff -u doc/pads.rst $work/pads.rst"
)

# Run each check, showing its own lines without the tools' banners
passed=0
failed=0
for index in "${!checks[@]}"; do
  name=${checks[$index]%%|*}
  command=${checks[$index]#*|}
  echo "own: [$((index + 1))/${#checks[@]}] $name"
  start=$SECONDS
  bash -c "$command" 2>&1 | tee "$work/$name.log" \
    | grep --line-buffered -vE '^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO ORD-0030\]|\[WARNING STA-1010\])'
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "own: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "own: $name FAILED in $((SECONDS - start)) s, see $work/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
