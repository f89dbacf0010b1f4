#!/bin/sh
# the kit's density rules on a GDS, through the kit's own DRC runner with only its density deck;
# prints each layer's density against its window and the markers of each rule, and fails on any marker
# or when the runner's report cannot be read
set -e
gds=$1
out=$2
threads=${3:-4}
runner_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
mkdir -p "$out"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
out=$(cd "$out" && pwd)
rm -f "$out"/*.lyrdb
status=0
(cd "$runner_dir" && ${PYTHON_EXE:-python3} run_drc.py --path="$gds" --topcell=l2t_slice --density_only \
  --density_thr="$threads" --run_dir="$out") > "$out/density.log" 2>&1 || status=$?
sed -n 's/.*: \([A-Za-z0-9]* *Density % = .*\)$/\1/p' "$out/density.log"
report=$(ls "$out"/*_density.lyrdb 2>/dev/null | head -n 1)
[ -n "$report" ] || { echo "density: the runner wrote no report (exit $status), see $out/density.log"; exit 1; }
python3 - "$report" "$status" <<'PY'
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext('name') for category in root.iter('category')]
if not rules:
    sys.exit("density: the report names no rule, so the deck did not run")
counts = {}
for item in root.iter('item'):
    category = item.findtext('category').strip("'")
    counts[category] = counts.get(category, 0) + 1
for category in sorted(counts):
    print(f"{category}: {counts[category]} markers")
total = sum(counts.values())
print(f"density markers: {total} over {len(rules)} rules, runner exit {sys.argv[2]}")
if total or sys.argv[2] != "0":
    sys.exit(1)
PY
