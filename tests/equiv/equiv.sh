#!/bin/sh
# Proof that a unit of the RTL equals the same unit at an earlier revision, at its ports and at every register and
# wire whose name both revisions share (Yosys equiv_make, equiv_simple and equiv_induct). The SRAM wrappers and the
# clock gate cell are blackboxes (tests/equiv/blackbox.sv), cut out into ports named by instance and pin, so that
# both designs see the same values at them and must drive them alike. EQUIV_BLACKLIST names a file of registers
# and wires that are not paired (equiv_make -blacklist), for names whose meaning the change moved; every other
# shared name must still be equal. Copies of a register that the RTL keeps apart with the keep attribute are merged
# in both designs (opt_dff turns a hold multiplexer into an enable, then opt_merge joins identical cells), and
# EQUIV_RENAME names a file of lines 'gate-name gold-name' that
# give such a merged copy its old name, so that it is paired. A line of one name, 'gate-name', makes that copy's
# name private, so that the merged register cannot keep it. opt_clean names a merged register after any one of its
# copies, and equiv_make moves the gate's readers onto the paired signal only where the paired name is the one that
# opt_clean kept; readers left on another copy read a register that is not paired, which the proof must unroll.
# EQUIV_SEQ is the number of steps unrolled (5),
# EQUIV_SIMPLE_SEQ the same for the first pass, which proves one signal at a time. EQUIV_TIMEOUT bounds the proof in
# seconds (1800); a proof that runs past it fails.
# With EQUIV_STRUCT=1, cells of equal type whose inputs are already paired are paired first (equiv_struct -fwd
# -icells); each such pair is one more cell to prove, and where the two designs are built differently such a pair
# can be false although the outputs are equal. With EQUIV_MERGE=1, combinational cells of the two designs that have
# the same type, parameters and input signals are merged after the pairing (opt_merge, with no register or $equiv
# cell selected), so that the solver sees logic that both designs share once; this adds and removes no $equiv
# cell. Yosys's SAT model takes every
# register to load at every step, in both designs alike, so the proof covers the next-state and output functions
# and not which clock loads a register; a change of a register's clock is outside what it shows.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${1:?usage: tests/equiv/equiv.sh TOP REVISION FILE...}
base=${2:?usage: tests/equiv/equiv.sh TOP REVISION FILE...}
shift 2
if [ $# -eq 0 ]; then
  echo "FAIL no files given"
  exit 2
fi
gate=$(cd "${EQUIV_GATE:-$root/rtl}" && pwd)
build=${EQUIV_BUILD:-$root/build/equiv}/$top
seq=${EQUIV_SEQ:-5}
simple_seq=${EQUIV_SIMPLE_SEQ:-$seq}
struct=""
if [ "${EQUIV_STRUCT:-0}" = 1 ]; then
  struct="equiv_struct -fwd -icells"
fi
merge=""
if [ "${EQUIV_MERGE:-0}" = 1 ]; then
  merge='select -set merge equiv/c:* equiv/t:$equiv %d equiv/t:$*ff* %d equiv/t:$*dlatch* %d equiv/t:$_DLATCH* %d equiv/t:$_SR_* %d
opt_merge @merge
select -clear'
fi
renames=""
keeps=""
if [ -n "${EQUIV_RENAME:-}" ]; then
  if [ ! -f "$EQUIV_RENAME" ]; then
    echo "FAIL missing $EQUIV_RENAME"
    exit 2
  fi
  renames=$(awk 'NF == 2 { printf "rename \\%s \\%s\nsetattr -set keep 1 w:%s\n", $1, $2, $2; next } NF == 1 { printf "select -assert-count 1 w:%s\nrename -hide w:%s\n", $1, $1; next } NF { print "FAIL"; exit }' "$EQUIV_RENAME")
  keeps=$(awk 'NF == 2 { printf "setattr -set keep 1 w:%s\n", $2 }' "$EQUIV_RENAME")
  if echo "$renames" | grep -q FAIL; then
    echo "FAIL $EQUIV_RENAME: a line is neither 'gate-name gold-name' nor 'gate-name'"
    exit 2
  fi
fi
blacklist=""
if [ -n "${EQUIV_BLACKLIST:-}" ]; then
  if [ ! -f "$EQUIV_BLACKLIST" ]; then
    echo "FAIL missing $EQUIV_BLACKLIST"
    exit 2
  fi
  blacklist="-blacklist $(cd "$(dirname "$EQUIV_BLACKLIST")" && pwd)/$(basename "$EQUIV_BLACKLIST")"
fi
rm -rf "$build"
mkdir -p "$build/gold"

# OLD UNIT
gold_files=""
gate_files=""
for file in "$@"; do
  if ! git -C "$root" show "$base:rtl/$file" > "$build/gold/$file" 2> "$build/git.log"; then
    cat "$build/git.log"
    echo "FAIL no $file at $base"
    exit 2
  fi
  if [ ! -f "$gate/$file" ]; then
    echo "FAIL missing $gate/$file"
    exit 2
  fi
  gold_files="$gold_files $build/gold/$file"
  gate_files="$gate_files $gate/$file"
done

# A change made on purpose since the base is applied to the old unit as EQUIV_PATCH.
if [ -n "${EQUIV_PATCH:-}" ]; then
  if [ ! -f "$EQUIV_PATCH" ]; then
    echo "FAIL missing $EQUIV_PATCH"
    exit 2
  fi
  if ! patch -s -d "$build/gold" -p1 < "$EQUIV_PATCH" > "$build/patch.log" 2>&1; then
    cat "$build/patch.log"
    echo "FAIL $EQUIV_PATCH does not apply to $base"
    exit 2
  fi
fi

# PROOF
# Async resets become synchronous muxes, so that the SAT passes can unroll the reset like any other input.
cat > "$build/equiv.ys" <<SCRIPT
read_slang $root/tests/equiv/blackbox.sv $gold_files --top $top
hierarchy -top $top
proc
memory
flatten
expose -evert t:rxeq_ram_1p256x48 t:rxeq_ram_2p256x32 t:sg13g2_slgcp_1
setattr -unset keep
$keeps
opt_dff
opt_merge
opt_merge
opt_clean
rename $top gold
design -stash gold

read_slang $root/tests/equiv/blackbox.sv $gate_files --top $top
hierarchy -top $top
proc
memory
flatten
expose -evert t:rxeq_ram_1p256x48 t:rxeq_ram_2p256x32 t:sg13g2_slgcp_1
setattr -unset keep
cd $top
$renames
cd ..
opt_dff
opt_merge
opt_merge
opt_clean
rename $top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
opt_clean
equiv_make $blacklist gold gate equiv
hierarchy -top equiv
$merge
$struct
equiv_simple -seq $simple_seq
equiv_induct -seq $seq
equiv_status -assert
SCRIPT

if ! TMPDIR=/tmp timeout "${EQUIV_TIMEOUT:-1800}" yosys -q -l "$build/equiv.log" "$build/equiv.ys" > /dev/null 2>&1; then
  sed -n '/Executing EQUIV_STATUS/,$p' "$build/equiv.log" | head -n 20
  grep -i "error" "$build/equiv.log" | head -n 5
  echo "FAIL $top differs from $base"
  exit 1
fi
if ! grep -q "Equivalence successfully proven" "$build/equiv.log"; then
  echo "FAIL no proof in $build/equiv.log"
  exit 1
fi
grep "Found .* \$equiv cells" "$build/equiv.log" | tail -n 1
echo "PASS $top equal to $base"
