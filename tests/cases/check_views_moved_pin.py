"""Copies an abstract LEF with one pin moved along its edge: check_views_moved_pin.py LEF OUT PIN MICRONS"""
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.index(f"  PIN {pin}\n")
end = text.index(f"  END {pin}\n", start)


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0 + shift:.3f} {y0:.3f} {x1 + shift:.3f} {y1:.3f} ;"


block, count = re.subn(r"RECT\s+([-0-9. ]+?)\s*;", move, text[start:end])
if count != 1:
    sys.exit(f"{pin} has {count} rectangles")
open(target, "w").write(text[:start] + block + text[end:])
