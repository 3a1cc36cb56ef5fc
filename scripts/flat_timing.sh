#!/usr/bin/env bash
# Flat timing of the routed hierarchy
#
# Usage: scripts/flat_timing.sh [OUT]
# Times the top in func and shift at SS and FF, once on the partitions'
# views and once flat, one session each, and fails when a session fails, a
# figure is missing, the flat worst slack is negative, or the views and
# flat timing differ by more than 10 ps at a partition pin
# (scripts/views_flat_table.py).
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RATLINE_BUILD:-$root/build}
out=${1:-$build/flat_timing}
threads=${NUM_CORES:-6}
mkdir -p "$out"

failed=0
summary=$out/summary.txt
: > "$summary"
for mode in func shift; do
  for corner in slow fast; do
    for view in abstract flat; do
      log=$out/${view}_${mode}_$corner.log
      echo "flat_timing: $view $mode $corner"
      if ! RATLINE_ROOT=$root RATLINE_BUILD=$build RATLINE_MODE=$mode RATLINE_CORNER=$corner RATLINE_VIEW=$view \
          RATLINE_BOUNDARY=$out/boundary_${view}_${mode}_$corner.txt RATLINE_BOUNDARY_FROM=$out/boundary_abstract_${mode}_$corner.txt \
          timeout 3600 sta -threads "$threads" -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1; then
        echo "flat_timing: FAIL, session $view $mode $corner stopped (see $log)"
        failed=1
        continue
      fi
      line=$(grep '^flat_timing: .* setup WNS' "$log" | tail -n 1)
      if [ -z "$line" ]; then
        echo "flat_timing: FAIL, no figures in $log"
        failed=1
        continue
      fi
      echo "$line" | tee -a "$summary"
    done
  done
done

# Judge the flat figures
while read -r _ view mode corner _ _ setup _ _ _ _ _ _ hold _ _ _; do
  [ "$view" = flat ] || continue
  for figure in "setup $setup" "hold $hold"; do
    set -- $figure
    if awk -v slack="$2" 'BEGIN { exit !(slack + 0 < 0) }'; then
      echo "flat_timing: FAIL, $mode $corner $1 WNS $2 ps"
      failed=1
    fi
  done
done < "$summary"

# The views against flat timing at the partition pins, within 10 ps
if ! python3 "$root/scripts/views_flat_table.py" "$out" 10 > "$out/views_flat_table.txt" 2>&1; then
  echo "flat_timing: FAIL, views and flat timing differ by more than 10 ps at a partition pin, or the table could not be made (see $out/views_flat_table.txt)"
  failed=1
fi
grep -E 'largest|views_flat_table' "$out/views_flat_table.txt"

if [ "$failed" = 0 ]; then
  echo "flat_timing: PASS"
else
  echo "flat_timing: FAIL"
fi
exit "$failed"
