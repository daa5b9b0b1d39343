#!/bin/sh
# Worst setup and hold paths by mode and corner from a sign-off output folder: the three worst endpoints that
# timing/MODE/CORNER/setup.rpt and hold.rpt list, with slack, path group, start and end.
# Usage: scripts/worst_paths.sh SIGNOFF_OUT RUN_LABEL > runs/paths_runNN.txt
set -eu
out=${1:?usage: scripts/worst_paths.sh SIGNOFF_OUT RUN_LABEL}
label=${2:?usage: scripts/worst_paths.sh SIGNOFF_OUT RUN_LABEL}
echo "Worst setup and hold paths of $label by mode and corner, slack in ns, path group, start and end, from sign-off's"
echo "timing/MODE/CORNER/setup.rpt and hold.rpt (the three worst listed there for each). Written by scripts/worst_paths.sh."
found=0
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do
    for check in setup hold; do
      report=$out/timing/$mode/$corner/$check.rpt
      if [ ! -s "$report" ]; then
        echo "FAIL missing $report" >&2
        exit 1
      fi
      echo
      echo "== $mode $corner $check"
      lines=$(awk '/^Startpoint:/ { start = $2 } /^Endpoint:/ { end = $2 } /^Path Group:/ { group = $3 }
        /slack \((MET|VIOLATED)\)/ { printf "  %9s  %-9s %s -> %s\n", $1, group, start, end }' "$report" |
        sort -g -k1 | head -n 3)
      if [ -z "$lines" ]; then
        echo "FAIL no path in $report" >&2
        exit 1
      fi
      echo "$lines"
      found=$((found + 1))
    done
  done
done
[ "$found" -eq 12 ]
