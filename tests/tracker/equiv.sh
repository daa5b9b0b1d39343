#!/bin/sh
# Proof that the tracker's engine equals the engine at REVISION, by the project's unit equivalence proof
# (tests/equiv/equiv.sh). TRACKER_GATE names another RTL folder to prove in place of rtl/.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:?usage: tests/tracker/equiv.sh REVISION}
EQUIV_GATE=${TRACKER_GATE:-$root/rtl} EQUIV_BUILD=${TRACKER_BUILD:-$root/build/tracker}/equiv \
  exec sh "$root/tests/equiv/equiv.sh" rxeq_tracker_engine "$base" rxeq_tracker_engine.sv rxeq_tracker_table.sv
