#!/usr/bin/env bash
# Routes a level's metal-only ECO (flow/metal_eco.tcl) in the trial's folder. Where the detailed
# router stops on pins without an access point (DRT-1231), the session runs again with their nets'
# wires removed too, up to three times.
#   flow/metal_eco.sh LEVEL FOLDER OPENROAD_COMMAND...
set -u
level=$1
folder=$2
shift 2
openroad=("$@")
mkdir -p "$folder/logs"
log=$folder/logs/6_eco_route.log

session() {
  env LEVEL="$level" ECO_DIR="$folder" ECO_START="$folder/released.odb" ECO_EDITS="$folder/edits.tcl" \
    "$@" "${openroad[@]}" flow/metal_eco.tcl > "$log" 2>&1
}

session && exit 0
pins=""
for attempt in 1 2 3; do
  found=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}' | tr '\n' ' ')
  [ -n "$found" ] || break
  pins="$pins $found"
  echo "metal ECO $level: no access point at ${found% }; their nets are routed again"
  log=$folder/logs/6_eco_route.access$attempt.log
  session ECO_NO_ACCESS_PINS="$pins" && exit 0
done
tail -40 "$log"
echo "failed: see $log"
exit 1
