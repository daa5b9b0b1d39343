#!/bin/bash
# Unit test of rxeq_ffe at TAPS 6, 8 and 10; exits non-zero on any failure.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ffe
out=${OUT:-$root/build/rtl_ffe/unit}
python=${PYTHON_EXE:-python3}
rtl=${RTL:-$root/rtl}
design="$rtl/rxeq_ffe.sv $rtl/rxeq_ffe_dot.sv $rtl/rxeq_clock_gate.sv"
cell=$here/sg13g2_slgcp_1.sv
bench=$here/tb_rxeq_ffe.sv
status=0
mkdir -p "$out"

fail() {
    echo "FAIL $*"
    status=1
}

# LINT
for taps in 6 8 10; do
    if verilator --lint-only -Wall -GTAPS=$taps --top-module rxeq_ffe "$here/lint.vlt" $design "$cell" \
            > "$out/lint_$taps.log" 2>&1; then
        echo "PASS lint, TAPS $taps"
    else
        fail "lint, TAPS $taps, see $out/lint_$taps.log"
    fi
done

# BUILDS
build_verilator() {
    local taps=$1
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -GTAPS=$taps \
        --top-module tb_rxeq_ffe -Mdir "$out/verilator_$taps" -o tb $design "$cell" "$bench" \
        > "$out/verilator_$taps.build.log" 2>&1
}

build_icarus() {
    local taps=$1
    iverilog -g2012 -gsupported-assertions -s tb_rxeq_ffe -Ptb_rxeq_ffe.TAPS=$taps \
        -o "$out/icarus_$taps.vvp" $design "$cell" "$bench" > "$out/icarus_$taps.build.log" 2>&1
}

# A run passes only on the bench's PASS line with no FAIL line and no assertion message.
run_vectors() {
    local simulator=$1 taps=$2 kind=$3
    local log=$out/${simulator}_${taps}_$kind.log
    if [ "$simulator" = verilator ]; then
        "$out/verilator_$taps/tb" +vectors="$out/${kind}_$taps.vec" > "$log" 2>&1
    else
        vvp -n "$out/icarus_$taps.vvp" +vectors="$out/${kind}_$taps.vec" > "$log" 2>&1
    fi
    # The quiet vectors pass only with the bench's line on the accumulators' movement.
    if [ "$kind" = quiet ] && ! grep -q "^quiet cycles:" "$log"; then
        fail "$simulator, TAPS $taps, $kind: no movement line, see $log"
    elif grep -q "^PASS tb_rxeq_ffe" "$log" && ! grep -qE "^FAIL|Assertion failed|%Error" "$log"; then
        echo "PASS $simulator, TAPS $taps, $kind: $(grep '^PASS' "$log" | cut -d: -f2)"
        grep "^quiet cycles:" "$log" || true
    else
        fail "$simulator, TAPS $taps, $kind, see $log"
        grep -E "^FAIL|Assertion failed|%Error" "$log" | head -5
    fi
}

# RUNS
# The long quiet run is simulated in Verilator alone, since Icarus takes minutes for it.
for taps in 6 8 10; do
    "$python" "$here/gen_vectors.py" --taps $taps --seed $taps --kind directed "$out/directed_$taps.vec" || fail "vectors, TAPS $taps"
    "$python" "$here/gen_vectors.py" --taps $taps --seed $taps --kind model "$out/model_$taps.vec" || fail "model vectors, TAPS $taps"
    "$python" "$here/gen_vectors.py" --taps $taps --seed $taps --kind quiet "$out/quiet_$taps.vec" || fail "quiet vectors, TAPS $taps"
    if build_verilator $taps; then
        run_vectors verilator $taps directed
        run_vectors verilator $taps model
        run_vectors verilator $taps quiet
    else
        fail "Verilator build, TAPS $taps, see $out/verilator_$taps.build.log"
    fi
    if build_icarus $taps; then
        run_vectors icarus $taps directed
        run_vectors icarus $taps model
    else
        fail "Icarus build, TAPS $taps, see $out/icarus_$taps.build.log"
    fi
done

# CHECKS SEEN TO FAIL
# A flipped expected bit must fail the bench, and adapt after a gap must fire the RTL assertion.
"$python" "$here/gen_vectors.py" --taps 8 --seed 8 --kind bad_expect "$out/bad_expect_8.vec"
"$python" "$here/gen_vectors.py" --taps 8 --seed 8 --kind bad_adapt "$out/bad_adapt_8.vec"
if [ -x "$out/verilator_8/tb" ]; then
    "$out/verilator_8/tb" +vectors="$out/bad_expect_8.vec" > "$out/bad_expect_8.log" 2>&1
    if grep -q "^FAIL tb_rxeq_ffe: 1 mismatches" "$out/bad_expect_8.log"; then
        echo "PASS flipped expected bit is reported"
    else
        fail "flipped expected bit not reported, see $out/bad_expect_8.log"
    fi
    "$out/verilator_8/tb" +vectors="$out/bad_adapt_8.vec" > "$out/bad_adapt_8.log" 2>&1
    if grep -q "adapt without four consecutive present pairs" "$out/bad_adapt_8.log"; then
        echo "PASS adapt after a gap fires the assertion"
    else
        fail "adapt after a gap did not fire the assertion, see $out/bad_adapt_8.log"
    fi
else
    fail "no Verilator bench for TAPS 8, so the failing checks did not run"
fi

if [ $status -eq 0 ]; then
    echo "PASS rxeq_ffe unit test"
else
    echo "FAIL rxeq_ffe unit test"
fi
exit $status
