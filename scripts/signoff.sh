#!/usr/bin/env bash
# Runs the signoff command on the final database and then the project's own checks, each counted; a check that
# cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/wharfe_rxeq/base
out=build/signoff
mkdir -p $out
steps_out=$out
source scripts/steps.sh

for file in 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v; do
    [ -s $results/$file ] || { echo "FAIL no $results/$file"; exit 1; }
done

# SIGNOFF COMMAND
# SIGNOFF OPEN (every miss listed in signoff/pending) exits 0, FAIL exits 1.
step signoff signoff run signoff/wharfe_rxeq.toml --out $out/wharfe_rxeq --record
grep -E "^SIGNOFF" $out/signoff.log || true

# OWN CHECKS
# The clock and lane checks read sign-off's own extraction, scaled for each corner.
parasitics=$out/wharfe_rxeq/parasitics
final="CLOCK_STAGE=final CLOCK_ODB=$results/6_final.odb CLOCK_SDC=$results/6_final.sdc"
final="$final CLOCK_SPEF_SLOW=$parasitics/slow_1p08V_125C.spef CLOCK_SPEF_FAST=$parasitics/fast_1p32V_m40C.spef"
step clock_insertion make clock-insertion $final
step capture_clock make capture-clock $final
step scan_sim make scan-sim SCAN_STAGE=final SCAN_ODB=$results/6_final.odb
step xprop bash tests/xprop/run.sh
step floorplan make check-floorplan CHECK_ODB=$results/6_final.odb

steps_summary
