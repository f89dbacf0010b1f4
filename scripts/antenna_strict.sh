#!/bin/sh
# stricter antenna run: the kit's deck, changed so that a diode counts only on nets that reach it
# below the checked layer, written to the output folder at run time
set -e
gds=$1
out=$2
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# the deck takes its report path from the layout's folder unless it is absolute
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
out=$(cd "$out" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell=l2t_slice -rd report="$out/antenna_strict.lyrdb" \
  > "$out/antenna_strict.log" 2>&1
python3 - "$out/antenna_strict.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext('name') for category in root.iter('category')]
if not rules:
    sys.exit("antenna: the report names no rule, so the deck did not run")
counts = {}
for item in root.iter('item'):
    category = item.findtext('category').strip("'")
    counts[category] = counts.get(category, 0) + 1
for category in sorted(counts):
    print(f"{category}: {counts[category]} markers")
print(f"antenna markers: {sum(counts.values())} over {len(rules)} rules")
PY
