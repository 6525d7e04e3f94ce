#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/protocol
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

# MODEL LIST
if [ $# -eq 0 ]; then
  set -- "$root/protocol/link.m" "$root/protocol/port_pipeline.m"
fi

variant() {
  local model=$1 name=$2 edit=$3
  sed "$edit" "$model" > "$build/$name.m"
  if cmp -s "$model" "$build/$name.m"; then
    echo "FAIL: $name: the sizes to change were not found in $model" >&2
    exit 1
  fi
  runs+=("$name")
}

runs=()
for model in "$@"; do
  if [ ! -f "$model" ]; then
    echo "FAIL: $model not found" >&2
    exit 1
  fi
  name=$(basename "$model" .m)
  cp "$model" "$build/$name.m"
  runs+=("$name")

  # The message model also runs one slot smaller, where the oldest open
  # message must be abandoned to avoid a deadlock. The pipeline model also
  # runs with two classes, which fits in the time limit only with 5 slots.
  case $name in
    link) variant "$model" link_4_slots 's/^  SLOTS: 5;/  SLOTS: 4;/' ;;
    port_pipeline) variant "$model" port_pipeline_2_classes 's/^  SLOTS: 6;/  SLOTS: 5;/; s/^  CLASSES: 1;/  CLASSES: 2;/' ;;
  esac
done

# CHECK
failed=0
for name in "${runs[@]}"; do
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
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within $time_limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    echo "FAIL: $name: exit $status, see $log"
    sed -n '/error trace for the error/{n;n;p;}' "$log"
    failed=1
  else
    echo "PASS: $name: $states states in $seconds s"
  fi
done

exit "$failed"
