# python3 scripts/density_report.py REPORT.lyrdb RUNNER_EXIT: the markers of the kit's density deck by rule;
# TopMetal2 is the chip's layer, so its rules are listed apart and do not fail the slice
import re
import sys
import xml.etree.ElementTree as tree

chip_rules = re.compile(r"^TM2")
root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit("density: the report names no rule, so the deck did not run")
counts = {}
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    counts[category] = counts.get(category, 0) + 1
slice_markers = 0
for category in sorted(counts):
    if chip_rules.match(category):
        print(f"{category}: {counts[category]} markers, on the chip's layer")
    else:
        print(f"{category}: {counts[category]} markers")
        slice_markers += counts[category]
chip_markers = sum(counts.values()) - slice_markers
print(f"density markers: {slice_markers} on the slice's layers and {chip_markers} on TopMetal2, "
      f"over {len(rules)} rules, runner exit {sys.argv[2]}")
if slice_markers or sys.argv[2] not in ("0", "1"):
    sys.exit(1)
if sys.argv[2] == "1" and not chip_markers:
    sys.exit("density: the runner failed without a marker")
