# python3 tests/cases/density_slice_marker.py REPORT.lyrdb OUT.lyrdb RULE: the report with one marker of RULE added
import sys
import xml.etree.ElementTree as tree

report, out, rule = sys.argv[1:4]
document = tree.parse(report)
items = document.getroot().find("items")
if items is None:
    sys.exit("density_slice_marker: the report has no items")
item = tree.SubElement(items, "item")
tree.SubElement(item, "category").text = f"'{rule}'"
tree.SubElement(item, "cell").text = "l2t_slice"
tree.SubElement(item, "visited").text = "false"
tree.SubElement(item, "multiplicity").text = "1"
values = tree.SubElement(item, "values")
tree.SubElement(values, "value").text = "box: (0,0;800,800)"
document.write(out)
