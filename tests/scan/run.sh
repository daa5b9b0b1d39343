#!/bin/bash
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 placed.odb scan_chains.txt output_folder"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=$1
chains=$2
out=$3
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# NETLIST
SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v openroad -no_init -no_splash -exit "$root/tests/scan/write_netlist.tcl" \
  >"$out/netlist.log" 2>&1 || { cat "$out/netlist.log"; echo "SCAN FAIL: no netlist from $odb"; exit 1; }

# CELL MODELS
# The kit's flops switch Q with no delay, so a flop whose clock passes more cells than its neighbour's (a clock gate,
# the tree once built) can take the neighbour's new value. A run-time copy gives every flop's Q a delay of 0.1 ns.
awk '/^module sg13g2_.*df/ { flop = 1 } /^endmodule/ { flop = 0 }
     flop && /^[ \t]*buf[ \t]*\(Q(_N)?,/ { sub(/buf/, "buf #0.1") } { print }' "$cells/sg13g2_stdcell.v" >"$out/cells.v"
delayed=$(grep -c 'buf #0.1' "$out/cells.v" || true)
[ "$delayed" -ge 8 ] || { echo "SCAN FAIL: only $delayed flop outputs delayed in the cell models"; exit 1; }

# CHAIN LENGTHS
[ -s "$chains" ] || { echo "SCAN FAIL: no chain report $chains"; exit 1; }
plusargs=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $3 }' "$chains")
[ "$(wc -w <<<"$plusargs")" -eq 8 ] || { echo "SCAN FAIL: $chains does not list 8 chains"; exit 1; }

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan/scan_shift_tb.sv" "$out/netlist.v" "$out/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SCAN FAIL: compile"; exit 1; }
vvp -n "$out/scan_shift.vvp" $plusargs | tee "$out/scan_shift.log"
grep -q "SCAN FAIL" "$out/scan_shift.log" && exit 1
grep -qx "SCAN PASS" "$out/scan_shift.log" || { echo "SCAN FAIL: no verdict"; exit 1; }
