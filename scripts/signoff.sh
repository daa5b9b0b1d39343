#!/usr/bin/env bash
# Runs the signoff command of both grades on the final database side by side, and then the project's own checks on
# it, each counted; a check that cannot run counts as failed. runs/signoff.csv is compared, not written: make
# signoff-record renews it once a release is decided.
set -u
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p $out
steps_out=$out
source scripts/steps.sh

# SIGN-OFF OF BOTH GRADES
results=build/flow/results/ihp-sg13g2/wharfe_rxeq/base
for file in $results/6_final.odb $results/6_final.gds; do
    [ -s $file ] || { echo "FAIL no $file"; exit 1; }
done
cores=${SIGNOFF_CORES:-7}
signoff run signoff/wharfe_rxeq.toml -j $cores --out $out/wharfe_rxeq > $out/wharfe_rxeq.log 2>&1 &
job_150=$!
signoff run signoff/wharfe_rxeq_160.toml -j $cores --out $out/wharfe_rxeq_160 > $out/wharfe_rxeq_160.log 2>&1 &
job_160=$!
step signoff wait $job_150
grep -E "^SIGNOFF" $out/wharfe_rxeq.log || true
step signoff_160 wait $job_160
grep -E "^SIGNOFF" $out/wharfe_rxeq_160.log || true

# OWN CHECKS
# The clock and lane checks read the 150 MHz grade's extraction of the final database.
parasitics=$out/wharfe_rxeq/parasitics
final="CLOCK_STAGE=final CLOCK_ODB=$results/6_final.odb"
final="$final CLOCK_SPEF_SLOW=$parasitics/slow_1p08V_125C.spef CLOCK_SPEF_FAST=$parasitics/fast_1p32V_m40C.spef"
step clock_insertion make clock-insertion $final
step capture_clock make capture-clock $final
step scan_sim make scan-sim SCAN_STAGE=final SCAN_ODB=$results/6_final.odb
step xprop bash tests/xprop/run.sh
step floorplan make check-floorplan CHECK_ODB=$results/6_final.odb

steps_summary
