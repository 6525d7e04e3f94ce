#!/usr/bin/env bash
# Timing ECO of one level on its routed database: one session a mode, in the order given, each after
# an extraction session of its own. The last session routes.
#   flow/eco.sh LEVEL "MODES" OPENROAD_COMMAND...
# The OpenROAD command comes last, with its variables, as the Makefile gives it.
set -u
level=$1
sessions=$2
shift 2
openroad=("$@")
logs=build/$level/logs
mkdir -p "$logs"

# Runs eco.tcl with the given variables and its output in a log.
session() {
  local log=$1
  shift
  env "$@" "${openroad[@]}" flow/eco.tcl > "$log" 2>&1
}

stop() {
  tail -40 "$1"
  echo "failed: see $1"
  exit 1
}

# The functional sessions' setup slack at block pins, for the shift sessions after them.
rm -f build/$level/reports/eco_block_setup_*.tsv
count=$(wc -w <<< "$sessions")
index=0
input=5_3_route.odb
for mode in $sessions; do
  index=$((index + 1))
  output=5_4_eco_${index}_$mode.odb
  route=()
  if [ "$index" -eq "$count" ]; then
    output=5_4_eco.odb
    route=(ECO_ROUTE=1)
  fi
  base=(LEVEL="$level" MODE="$mode" ECO_INPUT="$input")
  # The root chains are trimmed on extracted wires in the first full session.
  if [ "$mode" = full ] && [ -z "${trimmed:-}" ]; then
    base+=(ECO_ROOT_TRIM=1)
    trimmed=1
  fi
  log=$logs/5_4_eco.$index.$mode.extract.log
  session "$log" "${base[@]}" ECO_EXTRACT=1 || stop "$log"

  log=$logs/5_4_eco.$index.$mode.log
  if ! session "$log" "${base[@]}" ECO_OUTPUT="$output" "${route[@]}"; then
    [ "${#route[@]}" -gt 0 ] || stop "$log"
    # The route among the finished wires stopped. Where it named pins without an access point
    # (DRT-1231), the session runs again with their nets' wires removed too, up to three times;
    # otherwise the whole block is routed again from its guides.
    pins=""
    routed=0
    for attempt in 1 2 3; do
      found=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}' | tr '\n' ' ')
      [ -n "$found" ] || break
      pins="$pins $found"
      echo "timing ECO $level: no access point at ${found% }; their nets are routed again"
      log=$logs/5_4_eco.$index.$mode.access$attempt.log
      if session "$log" "${base[@]}" ECO_OUTPUT="$output" "${route[@]}" ECO_NO_ACCESS_PINS="$pins"; then
        routed=1
        break
      fi
    done
    if [ "$routed" -eq 0 ]; then
      echo "timing ECO $level: the route among the finished wires stopped (see $log), routing the whole block"
      log=$logs/5_4_eco.$index.$mode.all.log
      session "$log" "${base[@]}" ECO_OUTPUT="$output" "${route[@]}" ECO_ROUTE_ALL=1 || stop "$log"
    fi
  fi
  input=$output
done
