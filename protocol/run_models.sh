#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROTOCOL_BUILD:-$root/build/protocol}
threads=2
time_limit=300

# TOOLS
if ! command -v rumur >/dev/null 2>&1; then
  apt-get update
  apt-get install -y rumur
fi
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed" >&2
    exit 1
  fi
done

mkdir -p "$build"

# RUNS
# A run is a model with some lines changed. A run with an expected error takes
# one rule of the design back out, and passes only if the model finds the
# counterexample of that rule again.
names=()
expects=()

add_run() {
  local model=$1 name=$2 expect=$3 edit=${4:-}
  if [ -n "$edit" ]; then
    sed "$edit" "$model" > "$build/$name.m"
    if cmp -s "$model" "$build/$name.m"; then
      echo "FAIL: $name: the lines to change were not found in $model" >&2
      exit 1
    fi
  else
    cp "$model" "$build/$name.m"
  fi
  names+=("$name")
  expects+=("$expect")
}

if [ $# -eq 0 ]; then
  set -- "$root/protocol/link.m" "$root/protocol/port_pipeline.m"
fi

for model in "$@"; do
  if [ ! -f "$model" ]; then
    echo "FAIL: $model not found" >&2
    exit 1
  fi
  case $(basename "$model" .m) in
    link)
      add_run "$model" link ""
      add_run "$model" link_4_slots "" 's/^  SLOTS: 5;/  SLOTS: 4;/'
      add_run "$model" link_L1 'invariant "credits conserved" failed' \
        's/^\(  sequencer = SEQ_RELEASE & !request_seen & !port_reset\) & link_quiet()$/\1/'
      add_run "$model" link_L2 'cannot be needed' \
        's/^  !port_reset & !link_valid & open_slots() = SLOTS$/  !port_reset \& !link_valid \& free_slots() = 0 \& !completed_waiting()/'
      add_run "$model" link_L3 'clocks change while the core runs' \
        's/^\(  controller = CTRL_IDLE & switches_left > 0\) & !quiet_seen$/\1/'
      add_run "$model" link_L4 'clocks change while the core runs' \
        's/^  elsif !switching() then$/  elsif true then/'
      add_run "$model" link_L5 'clocks change with a discard pending' \
        's/^  SLOTS: 5;/  SLOTS: 4;/; s/^\(  sequencer = SEQ_FREEZE & !walk.active & discard.count = 0\) & open_slots() < SLOTS$/\1/'
      ;;
    port_pipeline)
      add_run "$model" port_pipeline ""
      add_run "$model" port_pipeline_2_classes "" 's/^  SLOTS: 6;/  SLOTS: 5;/; s/^  CLASSES: 1;/  CLASSES: 2;/'
      add_run "$model" port_pipeline_4_slots "" 's/^  SLOTS: 6;/  SLOTS: 4;/; s/^  CLASSES: 1;/  CLASSES: 2;/'
      add_run "$model" port_pipeline_read_stall "" 's/^  SLOTS: 6;/  SLOTS: 5;/; s/^  READ_STALL: 0;/  READ_STALL: 1;/'
      add_run "$model" port_pipeline_budget_4 "" 's/^  BUFFER: 8; /  BUFFER: 4; /'
      add_run "$model" port_pipeline_P3 'link write to a free slot' \
        's/^  append_ready := append_valid \& !pop.valid;$/  append_ready := append_valid;/'
      add_run "$model" port_pipeline_P4 'read follows a link that was never written' \
        's/^        if head_chain.tail_pending then blocked := true; end;$/        if false then blocked := true; end;/'
      add_run "$model" port_pipeline_rule_7 'deadlock' \
        's/^  SLOTS: 6;/  SLOTS: 4;/; s/^  inject := oldest_abandon() & /  inject := false \& /'
      ;;
    *)
      add_run "$model" "$(basename "$model" .m)" ""
      ;;
  esac
done

# CHECK
# rumur counts a cover that is never reached as an error, so it fails a run
# that must pass.
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  expect=${expects[$index]}
  log=$build/$name.log
  rm -f "$build/$name" "$build/$name.c" "$log"

  if ! rumur --threads "$threads" --deadlock-detection stuttering \
       --output "$build/$name.c" "$build/$name.m" > "$log" 2>&1; then
    echo "FAIL: $name: rumur could not translate the model, see $log"
    failed=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL: $name: the generated checker did not compile, see $log"
    failed=1
    continue
  fi

  start=$(date +%s)
  status=0
  timeout "$time_limit" "$build/$name" >> "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired.*/\1/p' "$log" | tail -n 1)
  found=$(sed -n '/error trace for the error/{n;n;p;}' "$log" | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within $time_limit s"
    failed=1
  elif [ -z "$states" ]; then
    echo "FAIL: $name: exit $status and no state count, see $log"
    failed=1
  elif [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name: $states states in $seconds s"
    else
      echo "FAIL: $name: exit $status, see $log"
      echo "  $found"
      failed=1
    fi
  elif [ "$status" -ne 0 ] && [ -n "$found" ] && grep -qF -- "$expect" <<< "$found"; then
    echo "PASS: $name: found \"$expect\" after $states states in $seconds s"
  else
    echo "FAIL: $name: expected \"$expect\", exit $status, see $log"
    [ -n "$found" ] && echo "  $found"
    failed=1
  fi
done

exit "$failed"
