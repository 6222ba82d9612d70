#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -euo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST [WORK_DIR]}
work=${2:-build/own/scan}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# Build cell models from the kit's Liberty
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "scan: cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -ignore_miss_func $lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
  write_verilog -noattr $work/cells.v"

# Drop bond pads, I/O fillers, corners and other instances without function
grep -vE '^\s*(\S+\s+\S+\s*\(\s*\)|bondpad_\S+\s.*)\s*;' "$netlist" > "$work/netlist.v"
flops=$(grep -cE '^\s*sg13g2_s?df' "$work/netlist.v" || true)
echo "scan: $netlist holds $flops flops"

echo "scan: building with Verilator"
start=$SECONDS
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -DFUNCTIONAL \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
  "$here/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" \
  "$here/../../tests/cases/own/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram"/RM_IHPSG13_1P_{2048x64,64x64,256x64,512x32,512x16}_c2_bm_bist.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "scan: build failed"; exit 1; }
echo "scan: built in $((SECONDS - start)) s"

"$work/obj/scan_shift_tb" +flops="$flops" +seed=1 +verilator+rand+reset+2 +verilator+seed+7 \
  | tee "$work/run.log"
grep -q '^scan: pass$' "$work/run.log"
