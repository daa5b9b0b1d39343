#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/crossing}
rtl=${RTL:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/flat.json"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=""
for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
done

# FLATTENED NETLIST
# Kit cells and macros are read from Liberty as black boxes. Memories are mapped to
# registers so that every register is a flop cell.
if ! yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --ignore-assertions --top wharfe_rxeq $sources
    hierarchy -top wharfe_rxeq
    proc
    flatten
    memory
    opt_clean
    write_json $out/flat.json" > /dev/null 2>&1; then
    tail -20 "$out/yosys.log"
    echo "CROSSING FAIL: Yosys"
    exit 1
fi

python3 "$root/tests/crossing/reset_assertion.py" "$out/flat.json" "$@"
