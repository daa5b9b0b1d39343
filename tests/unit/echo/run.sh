#!/bin/bash
# Unit test of rxeq_echo: Icarus run, then a Verilator run with the RTL assertions.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/rtl_echo/echo_test}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES="$ROOT/tests/unit/echo/tb_rxeq_echo.sv $ROOT/rtl/rxeq_echo.sv $ROOT/rtl/rxeq_ram_2p256x32.sv
         $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
mkdir -p "$OUT"

${PYTHON_EXE:-python3} "$ROOT/tests/unit/echo/gen_echo.py" --seed "${SEED:-1}" --out "$OUT"
ARGS="+stim=$OUT/echo_stim.txt +tables=$OUT/echo_tables.txt"

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$OUT/icarus" $SOURCES
vvp -n "$OUT/icarus" $ARGS | tee "$OUT/icarus.log"
grep -q '^PASS' "$OUT/icarus.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
    --top-module tb_rxeq_echo -Mdir "$OUT/verilator" $SOURCES > "$OUT/verilator_build.log"
"$OUT/verilator/Vtb_rxeq_echo" $ARGS | tee "$OUT/verilator.log"
grep -q '^PASS' "$OUT/verilator.log"
