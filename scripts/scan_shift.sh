#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: scripts/scan_shift.sh LEVEL STITCHED.odb CHAIN_REPORT OUT_DIR [CASE]" >&2
  exit 2
fi
level=$1
database=$2
chain_report=$3
out=$4
case_file=${5:-}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

OPENROAD=${OPENROAD:-openroad}
mkdir -p "$out"
LEVEL=$level DATABASE=$database CHAIN_REPORT=$chain_report OUT=$out CASE=$case_file \
  "$OPENROAD" -python -exit -no_splash -threads 2 scripts/scan_shift_netlist.py

# The kit ships RVT models only, and other flavours have the same function. Scan flops and
# latches take the own models with an output delay.
sed -E -e 's/\b(SDFHx[1-4]|DLLx[1-3])_ASAP7_75t_(L|R|SL)\b/\1_shift/' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' \
  "$out/netlist.v" "$out/stubs.v" > "$out/netlist_rvt.v"

iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/scan_shift_tb.sv" "$out/netlist_rvt.v" \
  scripts/scan_shift_cells.v "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/scan_shift.vvp" | tee "$out/shift.log"
grep -q "^SCAN SHIFT PASS" "$out/shift.log"
