#!/usr/bin/env bash
# Usage: scripts/bench_covers.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/.."
BUILD=${1:-build/bench_covers}
kit=$FLOW_HOME/platforms/asap7/verilog

fail() {
  echo "BENCH COVERS FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is missing"

# SRAM MODELS
# The kit's fakeram models OR the write data into the old word, so each is copied with a plain
# write, and without its specify block.
mkdir -p $BUILD/models
for macro in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' $kit/$macro.v > $BUILD/models/$macro.v
  grep -q 'mem\[addr_in\] <= wd_in;' $BUILD/models/$macro.v || fail "the write of $kit/$macro.v has changed"
done

# BUILD
# The covers reach into the ports and bank controllers, so they are bound into the bench here and
# never in the sign-off bench, which must not look inside the design.
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "cannot read the bench files from design.json"
rm -rf $BUILD/obj
verilator --binary --timing -Wno-fatal -j 3 --output-split-cfuncs 1000 --top-module trc_tb \
  -Mdir $BUILD/obj -o trc_tb rtl/*.sv $BUILD/models/fakeram_256x128.v $BUILD/models/fakeram7_256x32.v \
  macros/fakeregfile_128x64.v \
  -v $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $bench tb/trc_tb_port_cover.sv > $BUILD/build.log 2>&1 \
  || { grep -A4 '%Error' $BUILD/build.log | head -20; fail "the build failed, see $BUILD/build.log"; }

# REVIEW RUN
timeout 300 $BUILD/obj/trc_tb +test=review > $BUILD/review.log 2>&1
status=$?
grep -i "cover" $BUILD/review.log | head -20
grep -q "^BENCH PASS" $BUILD/review.log && [ $status -eq 0 ] || fail "the review run did not pass, see $BUILD/review.log"
echo "BENCH COVERS PASS"
