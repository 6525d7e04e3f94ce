#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff-logs
source scripts/steps.sh

# SIGN-OFF COMMAND
# Only SIGNOFF PASS counts here. OPEN exits 0 but leaves the level unsigned. SIGNOFF_RECORD=1 renews
# runs/signoff.csv from this run.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

signoff_verdict() {
  signoff run "$1" -j "$2" "${record[@]}"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$(basename "$1" .toml)/report.json"
}

# PORT
# Nothing can be judged without the layouts, so a failed build stops here. The port is judged
# while the top is built on its views. The stages form one chain, so make's four jobs run only the
# views of each mode and corner side by side, which one at a time took 20 minutes at the port.
step port_build make -j 4 port-release
if [ "$failed" -ne 0 ]; then
  echo "the port's build failed"
  exit 1
fi
# Three jobs, beside the top's stages on 12 threads.
background_step port_signoff signoff_verdict signoff/trc_port.toml 3

# TOP
step top_build make -j 4 handoff
collect_steps
if [[ " ${failures[*]:-} " == *" top_build "* ]]; then
  echo "the top's build failed"
  finish_steps
  exit 1
fi

# The top's levels check reads the port's report, so the top is judged after the port.
background_step top_signoff signoff_verdict signoff/trc_top.toml 8
step own_checks make -k -j 3 own-checks
collect_steps

finish_steps
