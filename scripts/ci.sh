#!/usr/bin/env bash
# Runs every check that CI runs and ends with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
source scripts/steps.sh

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL; FAIL and ERROR exit non-zero.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 4 --out "build/signoff-ci/$name"
}

# FUNCTION
# The top's mutants take the longest, so they run beside the flow.
background_step top_function signoff run signoff/trc_top.toml --only lock,design,bench,coverage,mutants \
  -j 4 --out build/signoff-ci/top_function
signoff_step port_function signoff/trc_port.toml --only lock,design,bench,coverage
step model_cases python3 model/trc_model.py --self-test tests/cases

# FLOW THROUGH GLOBAL PLACEMENT
step port_flow make ci-flow
step top_synth make top-synth
step own_check_selftests make selftest

# CONSTRAINTS AND TAPS
signoff_step port_early signoff/trc_port.toml --early build/trc_port/4_1_global.odb
signoff_step top_early signoff/trc_top.toml --early build/trc_top/1_synth.v

collect_steps
finish_steps
