#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff-logs
source scripts/steps.sh

# BUILD
# Nothing can be judged without the layouts, so a failed build stops here.
step build make handoff || true
if [ "$failed" -ne 0 ]; then
  echo "the build failed"
  exit 1
fi

# SIGN-OFF COMMAND
# Only SIGNOFF PASS counts here. OPEN exits 0 but leaves the level unsigned.
signoff_verdict() {
  signoff run "$1" -j 8
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$(basename "$1" .toml)/report.json"
}

# The port is judged whole before the top, whose levels check reads the port's report.
step port_signoff signoff_verdict signoff/trc_port.toml
step top_signoff signoff_verdict signoff/trc_top.toml

# OWN SCRIPTS
step own_checks make own-checks

finish_steps
