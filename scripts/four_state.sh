#!/usr/bin/env bash
# Usage: scripts/four_state.sh [CASE.sv ...]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${FOUR_STATE_BUILD:-build/switch_test/four_state}
RUN_SECONDS=600

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
kit=$FLOW_HOME/platforms/asap7/verilog
cell_files=(asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
cases=("$@")
for file in design.json macros/fakeregfile_128x64.v scripts/four_state_tb.sv scripts/four_state_cells.v "${cases[@]}" \
    $kit/fakeram_256x128.v $kit/fakeram7_256x32.v "${cell_files[@]/#/$kit/stdcell/}"; do
  [ -f "$file" ] || fail "missing $file"
done
[ ${#cases[@]} -eq 0 ] || BUILD=$BUILD/case
mkdir -p $BUILD

# CLOCK PERIODS
periods=$(python3 -c '
import json
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
print(" ".join(f"+{name}_ns={clocks[name]}" for name in ("clk_dbg", "clk_aon", "clk_fab", "clk_tp", "clk_ring")))
') || fail "cannot read the clock periods from design.json"

# SRAM MODELS
# The kit's fakeram models OR the write data into the old word, so each is
# copied with a plain write, and without the specify block that Icarus rejects.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' $kit/$macro.v > $BUILD/$macro.v
  grep -q 'mem\[addr_in\] <= wd_in;' $BUILD/$macro.v || fail "the write of $kit/$macro.v has changed"
done

# BUILD
tops=(-s four_state_tb)
for file in "${cases[@]}"; do
  module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file" | head -1)
  [ -n "$module" ] || fail "no module in $file"
  tops+=(-s $module)
done
# The kit's ICGx1_ASAP7_75t_R is replaced by the model in scripts/four_state_cells.v
libraries=()
for file in "${cell_files[@]}"; do
  awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip{print} /^endmodule/{skip = 0}' $kit/stdcell/$file \
    > $BUILD/$file
  libraries+=(-l $BUILD/$file)
done
iverilog -g2012 -o $BUILD/four_state.vvp "${tops[@]}" scripts/four_state_tb.sv "${cases[@]}" rtl/*.sv \
  scripts/four_state_cells.v \
  $BUILD/fakeram_256x128.v $BUILD/fakeram7_256x32.v macros/fakeregfile_128x64.v "${libraries[@]}" \
  > $BUILD/build.log 2>&1 || { grep -i error $BUILD/build.log | head -20; fail "the build failed, see $BUILD/build.log"; }

# RUN
iverilog -V 2>&1 | head -1
start=$SECONDS
timeout $RUN_SECONDS vvp -n $BUILD/four_state.vvp $periods > $BUILD/run.log 2>&1
status=$?
grep -v '^FOUR-STATE\|^ERROR\|^ *Time:\|\$finish called' $BUILD/run.log | head -40
verdict=$(grep '^FOUR-STATE ' $BUILD/run.log | tail -1)
[ $status -eq 0 ] || fail "vvp exit $status after $((SECONDS - start)) s, see $BUILD/run.log"
[ -n "$verdict" ] || fail "the run gave no verdict, see $BUILD/run.log"
assertions=$(grep -c '^ERROR' $BUILD/run.log)
if [[ "$verdict" == "FOUR-STATE PASS"* ]] && [ "$assertions" -ne 0 ]; then
  fail "$assertions assertion messages from the RTL, see $BUILD/run.log"
fi
echo "$verdict, $assertions RTL assertion messages (Icarus, RTL, $((SECONDS - start)) s)"
[[ "$verdict" == "FOUR-STATE PASS"* ]]
