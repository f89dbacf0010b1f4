#!/bin/sh
# OUT_DIR FILES TOP SCOPE SDF min|max [PLUSARGS...]
# writes OUT_DIR/sim.log and OUT_DIR/checks.tsv; exits with the simulator's status, or 3 where the
# annotation or the check report is missing
set -u
out=$1
files=$2
top=$3
scope=$4
sdf=$5
delays=$6
shift 6

mkdir -p "$out"
rm -f "$out/sim.log" "$out/checks.tsv" "$out/tchk.tsv"
[ -f "$sdf" ] || { echo "sdf simulation: no SDF $sdf" > "$out/sim.log"; exit 3; }

status=0
timeout "${SIM_TIMEOUT:-1800}" "${POPPY:-poppy}" sim --top "$top" --seed "${SIM_SEED:-1}" --threads "${TOOL_THREADS:-4}" \
  --timescale 1ns/1ps -sdf "$delays:$scope=$sdf" -tchk_report "$out/tchk.tsv" -f "$files" "$@" \
  > "$out/sim.log" 2>&1 || status=$?

# the annotation summary in the project's words
summary=$(grep "^\[sdf\] " "$out/sim.log" | head -n 1)
if [ -z "$summary" ]; then
  echo "sdf annotation: no summary" >> "$out/sim.log"
  exit 3
fi
echo "$summary" | sed -E 's/.*cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).*INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied, ([0-9]+) unresolved\).* parse errors ([0-9]+);.*coverage: ([0-9]+) of ([0-9]+) annotatable instances fully annotated \([0-9]+ partial, ([0-9]+) not.*/sdf annotation: cells \1 of \2, not found \3, wrong type \4, unresolved wires \5, parse errors \6, fully annotated \7 of \8, not annotated \9/' \
  | grep "^sdf annotation: " >> "$out/sim.log" || { echo "sdf annotation: summary not understood" >> "$out/sim.log"; exit 3; }

# timing check violations, times in ps
[ -f "$out/tchk.tsv" ] || { echo "sdf simulation: no timing check report" >> "$out/sim.log"; exit 3; }
awk -F '\t' 'NR == 1 { print "time_ps\tinstance\tcell\tcheck\tclock_ps\tdata_ps\tlimit_ps\tshort_ps"; next }
  { sub(/^\$/, "", $4); print $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5 "\t" $6 "\t" $7 "\t" $8 }' "$out/tchk.tsv" > "$out/checks.tsv"
exit "$status"
