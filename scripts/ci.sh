#!/usr/bin/env bash
# Runs every landing check in turn and counts them; a check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
steps_out=build/ci
source scripts/steps.sh

# A signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL are listed misses.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run signoff/wharfe_rxeq.toml "$@" --out "build/ci/$name"
    grep -E "^(PASS|OPEN|FAIL|N/A) |^SIGNOFF" "build/ci/$name.log" || true
}

# SPECIFICATION, RTL AND TESTBENCH
signoff_step signoff_function --only lock,design,bench,coverage,mutants
step model python3 -m unittest discover -s tests/model
step unit_echo bash tests/unit/echo/run.sh
step unit_pred bash tests/unit/pred/run.sh
step unit_ffe bash tests/unit/ffe/run.sh
step unit_infra bash tests/unit/infra/run.sh
step unit_tracker bash tests/tracker/run.sh
step xprop bash tests/xprop/run.sh
step xprop_fails make xprop-fails

# RELEASE 1.5 CHANGE
# The patched RTL, bench and model are checked like the base's, and a patch that does not apply is seen to fail.
step eco_source make eco-source
step eco_source_fails make eco-source-fails
step eco_function signoff run signoff/wharfe_rxeq_eco.toml --only design,bench --out build/ci/eco_function
grep -E "^(PASS|OPEN|FAIL|N/A) |^SIGNOFF" build/ci/eco_function.log || true

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow NUM_CORES=8
step flow_fails make flow-check-fails NUM_CORES=8
signoff_step signoff_early --early build/flow/results/ihp-sg13g2/wharfe_rxeq/base/3_3_place_gp.odb

steps_summary
