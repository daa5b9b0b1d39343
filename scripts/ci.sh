#!/usr/bin/env bash
# Runs every landing check in turn and counts them; a check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
steps_out=build/ci
source scripts/steps.sh

# A signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL are listed misses.
signoff_step() {
    local name=$1 config=$2
    shift 2
    step "$name" signoff run "signoff/$config.toml" "$@" --out "build/ci/$name"
    grep -E "^(PASS|OPEN|FAIL|N/A) |^SIGNOFF" "build/ci/$name.log" || true
}

# SPECIFICATION, RTL AND TESTBENCH
signoff_step signoff_function wharfe_rxeq --only lock,design,bench,coverage,mutants
signoff_step signoff_function_160 wharfe_rxeq_160 --only lock,design
step model python3 -m unittest discover -s tests/model
step unit_echo bash tests/unit/echo/run.sh
step unit_pred bash tests/unit/pred/run.sh
step unit_ffe bash tests/unit/ffe/run.sh
step unit_infra bash tests/unit/infra/run.sh
step unit_tracker bash tests/tracker/run.sh
step xprop bash tests/xprop/run.sh
step xprop_fails make xprop-fails
step crossing bash tests/crossing/run.sh
step crossing_fails make crossing-fails

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow NUM_CORES=8
step flow_fails make flow-check-fails NUM_CORES=8
signoff_step signoff_early wharfe_rxeq --early build/flow/results/ihp-sg13g2/wharfe_rxeq/base/3_3_place_gp.odb
signoff_step signoff_early_160 wharfe_rxeq_160 --early build/flow/results/ihp-sg13g2/wharfe_rxeq/base/3_3_place_gp.odb

steps_summary
