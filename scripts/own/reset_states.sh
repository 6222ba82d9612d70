#!/usr/bin/env bash
# Four-state reset simulation of a netlist
set -euo pipefail

netlist=${1:?usage: reset_states.sh NETLIST [WORK_DIR]}
work=${2:-build/own/reset}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# Build cell models from the kit's Liberty
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "reset: cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -ignore_miss_func $lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
  write_verilog -noattr $work/cells.v"

# Drop bond pads, I/O fillers, corners and other instances without function
grep -vE '^\s*(\S+\s+\S+\s*\(\s*\)|bondpad_\S+\s.*)\s*;' "$netlist" > "$work/netlist.v"

echo "reset: building with Icarus"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s reset_states_tb -o "$work/reset_states.vvp" \
  "$here/reset_states_tb.sv" "$work/netlist.v" "$work/cells.v" \
  "$here/../../tests/cases/own/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram"/RM_IHPSG13_1P_{2048x64,64x64,256x64,512x32,512x16}_c2_bm_bist.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "reset: build failed"; exit 1; }
echo "reset: built in $((SECONDS - start)) s"

vvp -n "$work/reset_states.vvp" | tee "$work/run.log"
grep -q '^reset: pass$' "$work/run.log"
