#!/usr/bin/env bash
# Runs the signoff command and then the project's own checks, first on the base release's final database and then
# on the metal-only ECO's, each counted; a check that cannot run counts as failed. runs/signoff.csv is compared, not
# written: make signoff-record renews it once a release is decided.
set -u
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p $out
steps_out=$out
source scripts/steps.sh

own_checks() {
    local label=$1 results=$2 parasitics=$3 rtl=$4
    local final="CLOCK_STAGE=$5 CLOCK_ODB=$results/6_final.odb CLOCK_SDC=$results/6_final.sdc"
    final="$final CLOCK_SPEF_SLOW=$parasitics/slow_1p08V_125C.spef CLOCK_SPEF_FAST=$parasitics/fast_1p32V_m40C.spef"
    step ${label}clock_insertion make clock-insertion $final
    step ${label}capture_clock make capture-clock $final
    step ${label}scan_sim make scan-sim SCAN_STAGE=$5 SCAN_ODB=$results/6_final.odb
    step ${label}xprop env XPROP_RTL_DIR=$rtl bash tests/xprop/run.sh
    step ${label}floorplan make check-floorplan CHECK_ODB=$results/6_final.odb
}

# SIGN-OFF OF BOTH RELEASES
# The two sign-offs run side by side, each on its own share of the cores.
results=build/flow/results/ihp-sg13g2/wharfe_rxeq/base
eco_results=build/eco/flow/results/ihp-sg13g2/wharfe_rxeq/base
for file in $results/6_final.odb $results/6_final.gds $eco_results/6_final.odb $eco_results/6_final.gds; do
    [ -s $file ] || { echo "FAIL no $file"; exit 1; }
done
cores=${SIGNOFF_CORES:-7}
signoff run signoff/wharfe_rxeq.toml -j $cores --out $out/wharfe_rxeq > $out/wharfe_rxeq.log 2>&1 &
base_job=$!
signoff run signoff/wharfe_rxeq_eco.toml -j $cores --out $out/wharfe_rxeq_eco > $out/wharfe_rxeq_eco.log 2>&1 &
eco_job=$!
step signoff wait $base_job
grep -E "^SIGNOFF" $out/wharfe_rxeq.log || true
step eco_signoff wait $eco_job
grep -E "^SIGNOFF" $out/wharfe_rxeq_eco.log || true

# OWN CHECKS
# The ECO's clock and lane checks read its own sign-off's extraction; its four-state simulation runs on the patched
# RTL.
own_checks "" $results $out/wharfe_rxeq/parasitics rtl final
own_checks eco_ $eco_results $out/wharfe_rxeq_eco/parasitics build/eco/src/rtl eco_route

steps_summary
