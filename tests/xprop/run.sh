#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/xprop
mkdir -p "$OUT"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
TOP=${1:-${XPROP_RTL_DIR:-$ROOT/rtl}/wharfe_rxeq.sv}

RTL_DIR=${XPROP_RTL_DIR:-$ROOT/rtl}
RTL=$(ls "$RTL_DIR"/*.sv | grep -v '/wharfe_rxeq.sv$')

# Icarus does not parse every specify block of the cell library, so only the
# clock gate cell is taken from it
awk '/^`celldefine/ { keep = "" } { keep = keep $0 "\n" } /^module sg13g2_slgcp_1 / { found = 1 } /^`endcelldefine/ { if (found) { printf "%s", keep; found = 0 } }' \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$OUT/sg13g2_slgcp_1.v"
grep -q "module sg13g2_slgcp_1 " "$OUT/sg13g2_slgcp_1.v" || { echo "XPROP FAIL: no sg13g2_slgcp_1 in the kit"; exit 1; }

MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
$OUT/sg13g2_slgcp_1.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s wharfe_rxeq_xprop_tb -o "$OUT/xprop.vvp" \
  $MODELS $RTL "$TOP" "$ROOT/tests/xprop/wharfe_rxeq_xprop_tb.sv" > "$OUT/compile.log" 2>&1 || {
  cat "$OUT/compile.log"
  echo "XPROP FAIL: compile"
  exit 1
}
vvp -n "$OUT/xprop.vvp" > "$OUT/sim.log" 2>&1 || true
grep "XPROP" "$OUT/sim.log" || true
grep -q "^XPROP PASS" "$OUT/sim.log"
