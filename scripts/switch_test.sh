#!/usr/bin/env bash
# Usage: scripts/switch_test.sh [rtl|netlist|all] [--top NETLIST] [--port NETLIST] [--case FILE]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${SWITCH_TEST_BUILD:-build/switch_test}
THREADS=2
RUN_SECONDS=1200

fail() {
  echo "SWITCH TEST FAIL: $*"
  exit 1
}

# ARGUMENTS
target=all
top_netlist=
port_netlist=
cases=()
while [ $# -gt 0 ]; do
  case $1 in
    rtl | netlist | all) target=$1 ;;
    --top) top_netlist=$2; shift ;;
    --port) port_netlist=$2; shift ;;
    --case) cases+=("$2"); shift ;;
    *) fail "unknown argument $1" ;;
  esac
  shift
done

# The final netlists are used once both exist, else the synthesized ones.
if [ -z "$top_netlist" ] && [ -z "$port_netlist" ]; then
  if [ -f build/trc_top/6_final.v ] && [ -f build/trc_port/6_final.v ]; then
    top_netlist=build/trc_top/6_final.v
    port_netlist=build/trc_port/6_final.v
  else
    top_netlist=build/trc_top/1_synth.v
    port_netlist=build/trc_port/1_synth.v
  fi
fi

# TOOLS AND INPUTS
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
kit=$FLOW_HOME/platforms/asap7/verilog
tb_files=(tb/trc_tb_pkg.sv tb/trc_tb_scoreboard.sv tb/trc_tb_link_partner.sv tb/trc_tb_axi_memory.sv
          tb/trc_tb_trace_receiver.sv tb/trc_tb_ring_host.sv tb/trc_tb.sv)
cell_files=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
for file in design.json macros/fakeregfile_128x64.v scripts/switch_test_monitor.sv scripts/switch_test_cells.v \
    scripts/switch_test_nets.py "${tb_files[@]}" \
    "${cases[@]}" $kit/fakeram_256x128.v $kit/fakeram7_256x32.v "${cell_files[@]/#/$kit/stdcell/}"; do
  [ -f "$file" ] || fail "missing $file"
done

# CLOCK PERIODS
read -r dbg_ns aon_ns < <(python3 -c '
import json
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
print(clocks["clk_dbg"], clocks["clk_aon"])') || fail "cannot read the clock periods from design.json"
dbg_ps=$(python3 -c "print(round($dbg_ns * 1000))")
aon_ps=$(python3 -c "print(round($aon_ns * 1000))")
echo "clk_dbg $dbg_ps ps and clk_aon $aon_ps ps from design.json"

# SRAM MODELS
# The kit's fakeram models OR the write data into the old word, so each is
# copied with a plain write, and without its specify block.
mkdir -p $BUILD/models
for macro in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' $kit/$macro.v > $BUILD/models/$macro.v
  grep -q 'mem\[addr_in\] <= wd_in;' $BUILD/models/$macro.v || fail "the write of $kit/$macro.v has changed"
done

# CELL MODELS
# The kit has RVT models only. The LVT and SLVT cells of a netlist have the
# same function, so they are copies under their own names. The sequential
# cells of scripts/switch_test_cells.v replace the kit's.
mkdir -p $BUILD/cells
own_cells=$(sed -n 's/^module \([A-Za-z0-9]*\)_ASAP7_75t_R .*/\1/p' scripts/switch_test_cells.v | tr '\n' ' ')
cell_options=()
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" scripts/switch_test_cells.v > $BUILD/cells/own_$flavour.v
  cell_options+=(-v $BUILD/cells/own_$flavour.v)
  for file in "${cell_files[@]}"; do
    awk -v own="$own_cells" -v flavour=$flavour '
      BEGIN { split(own, names, " "); for (i in names) skip_name[names[i] "_ASAP7_75t_R"] = 1 }
      /^module / { name = $2; sub(/\(.*/, "", name); skip = name in skip_name }
      !skip { print }
      /^endmodule/ { skip = 0 }' $kit/stdcell/$file \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > $BUILD/cells/${file%.v}_$flavour.v
    cell_options+=(-v $BUILD/cells/${file%.v}_$flavour.v)
  done
done

# ONE RUN
run() {
  local label=$1
  local dir=$BUILD/$label
  [ ${#cases[@]} -eq 0 ] || dir=$BUILD/${label}_case
  local design=()
  mkdir -p $dir
  if [ $label = rtl ]; then
    design=(rtl/*.sv)
    python3 scripts/switch_test_nets.py --rtl --bind $dir/bind.sv || fail "$label: no mux nets"
  else
    for file in "$top_netlist" "$port_netlist"; do
      [ -f "$file" ] || fail "missing $file"
    done
    echo "netlists: $top_netlist and $port_netlist"
    cp "$top_netlist" $dir/trc_top.v
    cp "$port_netlist" $dir/trc_port.v
    design=($dir/trc_top.v $dir/trc_port.v)
    local unmodelled
    unmodelled=$(grep -ohE '^\s*(DFF|DHL|DLL|ICG|SDF|ASYNC)[A-Za-z0-9]*_ASAP7_75t_S?[RL]\b' $dir/trc_top.v $dir/trc_port.v \
      | sed -E 's/^\s*//; s/_ASAP7_75t_S?[RL]$//' | sort -u | grep -vxF -f <(tr ' ' '\n' <<< "$own_cells" | grep .))
    [ -z "$unmodelled" ] || fail "$label: no model for the sequential cells $(echo $unmodelled)"
    python3 scripts/switch_test_nets.py --top-netlist $dir/trc_top.v --port-netlist $dir/trc_port.v \
      --bind $dir/bind.sv || fail "$label: no mux nets"
  fi

  echo "$label: building"
  local start=$SECONDS
  rm -rf $dir/obj
  verilator --binary --timing -Wno-fatal -j $THREADS --output-split-cfuncs 1000 --top-module trc_tb \
    -Mdir $dir/obj -o trc_tb "${design[@]}" $BUILD/models/fakeram_256x128.v $BUILD/models/fakeram7_256x32.v \
    macros/fakeregfile_128x64.v "${cell_options[@]}" "${tb_files[@]}" scripts/switch_test_monitor.sv \
    "${cases[@]}" $dir/bind.sv > $dir/build.log 2>&1 \
    || { grep -A4 '%Error' $dir/build.log | head -30; fail "$label: the build failed, see $dir/build.log"; }
  local built=$((SECONDS - start))

  echo "$label: running the rate_switch run of the testbench"
  start=$SECONDS
  timeout $RUN_SECONDS $dir/obj/trc_tb +test=rate_switch +period_ns=$dbg_ns +switch_clk_dbg_ps=$dbg_ps \
    +switch_clk_aon_ps=$aon_ps > $dir/run.log 2>&1
  local status=$?
  local ran=$((SECONDS - start))
  grep '^ERROR' $dir/run.log | head -10
  grep -E '^(rate switch|run |input clocks|mux |pulse monitor|count reports)' $dir/run.log

  local bench pulses changes
  bench=$(grep -o 'BENCH [A-Z]*' $dir/run.log | tail -1)
  pulses=$(grep '^PULSES ' $dir/run.log | tail -1)
  changes=$(sed -n 's/^rate switch: \([0-9]*\) link_rate_low changes.*/\1/p' $dir/run.log | tail -1)
  local fewest
  fewest=$(sed -n 's/.*at least \([0-9]*\) rate changes at every mux.*/\1/p' <<< "$pulses")
  local verdict=PASS
  local reason=""
  [ $status -eq 0 ] || { verdict=FAIL; reason+=" run exit $status;"; }
  [ "$bench" = "BENCH PASS" ] || { verdict=FAIL; reason+=" bench ${bench:-gave no verdict};"; }
  [[ "$pulses" == "PULSES PASS"* ]] || { verdict=FAIL; reason+=" ${pulses:-no pulse verdict};"; }
  [ "${changes:-0}" -ge 20 ] || { verdict=FAIL; reason+=" ${changes:-no} rate switches;"; }
  [ "${fewest:-0}" -ge 20 ] || { verdict=FAIL; reason+=" fewer than 20 rate changes at a mux;"; }
  echo "$label: zero-delay simulation, cell delays are not modelled; build ${built} s, run ${ran} s"
  echo "SWITCH TEST $verdict $label: ${changes:-0} switches, ${bench:-no bench verdict}, ${pulses:-no pulse verdict}${reason:+ (${reason% })}"
  [ $verdict = PASS ]
}

# RUNS
result=0
if [ $target = rtl ] || [ $target = all ]; then
  run rtl || result=1
fi
if [ $target = netlist ] || [ $target = all ]; then
  run netlist || result=1
fi
exit $result
