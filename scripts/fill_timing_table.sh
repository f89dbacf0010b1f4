#!/bin/sh
# sh scripts/fill_timing_table.sh FOLDER: the worst slack of each grade, mode and corner without and with the fill,
# from the routed path reports in FOLDER/nofill* and FOLDER/fill*; fails on a missing figure or a negative slack
folder=$1
status=0
printf "%-6s %-6s %-5s %10s %10s %10s\n" grade mode corner "no fill" fill change
for grade in 133 150; do
  suffix=$(test $grade = 133 || echo _$grade)
  for mode in func ring shift; do
    for corner in slow fast; do
      without=$(awk '$1 == "all" { print $2 }' "$folder/nofill$suffix/$mode.$corner.rpt" 2>/dev/null)
      with=$(awk '$1 == "all" { print $2 }' "$folder/fill$suffix/$mode.$corner.rpt" 2>/dev/null)
      if [ -z "$without" ] || [ -z "$with" ]; then
        echo "FAIL fill timing: no worst path for $grade $mode $corner"
        status=1
        continue
      fi
      awk -v g=$grade -v m=$mode -v c=$corner -v a="$without" -v b="$with" 'BEGIN {
        printf "%-6s %-6s %-5s %10.3f %10.3f %10.3f\n", g, m, c, a, b, b - a
        if (b < 0) { printf "FAIL fill timing: %s MHz %s %s misses by %.3f ns with the fill\n", g, m, c, -b; exit 1 } }' \
        || status=1
    done
  done
done
exit $status
