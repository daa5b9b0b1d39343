#!/bin/bash
# Unit test of rxeq_echo, main and drift runs, on Icarus and Verilator.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/echo
OUT=${OUT:-$ROOT/build/rtl_echo/echo_test}
RTL=${RTL:-$ROOT/rtl}
PYTHON=${PYTHON_EXE:-python3}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES="$HERE/tb_rxeq_echo.sv $RTL/rxeq_echo.sv $RTL/rxeq_ram_2p256x32.sv
         $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
status=0
mkdir -p "$OUT"

fail() {
    echo "FAIL $*"
    status=1
}

echo "RTL: $RTL"

# STIMULUS
"$PYTHON" "$HERE/gen_echo.py" --seed "${SEED:-1}" --kind main --out "$OUT" || fail "main stimulus"
"$PYTHON" "$HERE/gen_echo.py" --seed "${SEED:-1}" --kind drift --out "$OUT" || fail "drift stimulus"
ARGS_MAIN="+stim=$OUT/echo_stim.txt +tables=$OUT/echo_tables.txt"
ARGS_DRIFT="+stim=$OUT/drift_stim.txt +tables=$OUT/drift_tables.txt +drift_limit=$(cat "$OUT/drift_limit.txt" 2>/dev/null)"

# A run passes only on the bench's PASS line with no FAIL or ERROR line and no assertion message.
# The drift run shows its bound on lines of its own, apart from the comparison with the reference.
check_run() {
    local simulator=$1 kind=$2
    local log=$OUT/${simulator}_$kind.log
    if [ "$kind" = drift ]; then
        grep -E "^drift:|^(PASS|FAIL) drift bound" "$log" || fail "$simulator, drift: no bound line, see $log"
    fi
    if grep -qx "PASS" "$log" && ! grep -qE "^(FAIL|ERROR)|%Error|Assertion failed" "$log"; then
        echo "PASS $simulator, $kind: $(grep '^cycles' "$log")"
    else
        fail "$simulator, $kind, see $log"
        grep -E "^(ERROR|FAIL)|%Error|Assertion failed|^cycles" "$log" | head -5
    fi
}

# ICARUS
if iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$OUT/icarus" $SOURCES > "$OUT/icarus_build.log" 2>&1; then
    vvp -n "$OUT/icarus" $ARGS_MAIN > "$OUT/icarus_main.log" 2>&1
    check_run icarus main
    vvp -n "$OUT/icarus" $ARGS_DRIFT > "$OUT/icarus_drift.log" 2>&1
    check_run icarus drift
else
    fail "Icarus build, see $OUT/icarus_build.log"
fi

# VERILATOR
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
        --top-module tb_rxeq_echo -Mdir "$OUT/verilator" $SOURCES > "$OUT/verilator_build.log" 2>&1; then
    "$OUT/verilator/Vtb_rxeq_echo" $ARGS_MAIN > "$OUT/verilator_main.log" 2>&1
    check_run verilator main
    "$OUT/verilator/Vtb_rxeq_echo" $ARGS_DRIFT > "$OUT/verilator_drift.log" 2>&1
    check_run verilator drift
else
    fail "Verilator build, see $OUT/verilator_build.log"
fi

if [ $status -eq 0 ]; then
    echo "PASS rxeq_echo unit test"
else
    echo "FAIL rxeq_echo unit test"
fi
exit $status
