"""Copies a Liberty model with every delay of one output made longer: port_slack_slow_output.py LIB OUT PIN NS"""
import re
import sys

source, target, pin, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.index(f'pin("{pin}")')
end = text.index("pin(", start + 4)


def slower(match):
    numbers = re.sub(r"[-0-9.e]+", lambda value: f"{float(value.group()) + extra:g}", match.group(2))
    return match.group(1) + numbers


block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values)(\(.*?\);)", slower, text[start:end], flags=re.S)
if count == 0:
    sys.exit(f"{pin} has no delay table")
open(target, "w").write(text[:start] + block + text[end:])
