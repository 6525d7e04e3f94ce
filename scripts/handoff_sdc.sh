#!/bin/bash
set -euo pipefail
: "${3:?usage: scripts/handoff_sdc.sh LEVEL MODE OUTPUT, run from the project root}"
level=$1
mode=$2
output=$3
sta="sta -no_init -no_splash -threads 2 -exit"
log_dir=build/$level/logs
mkdir -p "$log_dir"

# WRITE
log=$log_dir/handoff_sdc.$mode.log
rm -f "$output"
if ! LEVEL=$level MODE=$mode OUTPUT=$output $sta scripts/handoff_sdc.tcl > "$log" 2>&1 \
    || ! grep -q "^WROTE $output\$" "$log" || [ ! -s "$output" ]; then
  grep "^FAIL\|^Error" "$log" || tail -5 "$log"
  echo "FAIL hand-off SDC $level $mode: not written (see $log)"
  rm -f "$output"
  exit 1
fi
grep "mean arrival" "$log" || true

# CHECK AT SS AND FF
# The file is read alone, so a check that stops without its PASS line has failed.
for corner in SS FF; do
  log=$log_dir/handoff_sdc_check.$mode.$corner.log
  if ! LEVEL=$level MODE=$mode CORNER=$corner SDC=$output $sta scripts/handoff_sdc_check.tcl > "$log" 2>&1 \
      || ! grep -q "^PASS hand-off SDC" "$log"; then
    grep -A20 "^FAIL\|^Error" "$log" || tail -5 "$log"
    echo "FAIL hand-off SDC $level $mode $corner (see $log)"
    rm -f "$output"
    exit 1
  fi
  grep "^PASS hand-off SDC" "$log"
done
