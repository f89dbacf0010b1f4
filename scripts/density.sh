#!/bin/sh
# the kit's density rules on a GDS, through the kit's own DRC runner with only its density deck; prints each
# layer's density against its window and the markers of each rule, and fails on a marker of the slice's layers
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
python3 "$(dirname "$0")/density_report.py" "$report" "$status"
